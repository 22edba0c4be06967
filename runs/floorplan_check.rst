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
