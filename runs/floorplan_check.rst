Floorplan check on a bad input
==============================

The floorplan and scan check (``scripts/check_floorplan.tcl``) was run on a
copy of the lane's globally placed database in which the south window SRAM
was turned from FS to N, so that its pins face the lane's south edge. It
failed on that item alone and exited with status 1::

    FAIL  macros: window SRAMs         flush east, N north and FS south: north u_bank1.u_macro:R0@777.12,122.56
    check_floorplan: 1 failed

On the lane at the plan's size it failed on density
(``60.5% beside the SRAMs, at most 60%``), which led to the larger outline
in the lane's first placement record. On the unchanged databases of both
levels every item passes.

Not checked by the script: routing layers of wires (nothing is routed yet, so
only the flow's settings and the pins are held to the layer limits), and the
Gray bus spread, which is measured on the routed layout.

Channels between the lanes
--------------------------

Until release 1.6 the check let a channel of up to 30.5 um pass while it
printed "channels at most 30 um", so the top's channels of 30.24 um (eight
rows) passed against the specification's 30 um. Its limit is now exactly
30.0 um. Run on a top floorplanned with release 1.5's floorplan script
(the top as synthesized at commit 42159a3, the lane abstract of lane-26, stage
``2_floorplan``), it fails on that item::

    FAIL  macros: lanes                4 lanes, west, N, in order, channels at most 30 um {u_lane1:channel 30.240000000000236} {u_lane2:channel 30.24000000000001} {u_lane3:channel 30.24000000000001}

The chain items fail there too, because the chains are stitched only after
global placement. With the channels of seven rows (26.46 um) the item
passes on the placed tops (top-31, top-32).

Reset synchronizers in the chains
---------------------------------

From top-32 the chain item also asks each reset synchronizer's first stage
(``reset_stage_reg[0]``) to be followed by its second, as the stitching
now does. On a copy of top-32's placed database with the ``presetn``
synchronizer's two stages swapped in chain 4, so that the first stage
feeds ``u_apb_regs.irq_enable_q[5]``, it fails that item::

    FAIL  scan: chain 4                304 flops on pclk 1 synchronizer first stages not followed by their second stage

On top-32 itself every chain item passes.
