Integration notes
=================

These notes are for the chip team that places ``lrx_top`` in the lidar
processor. The ports and registers are in the interface specification, and
the floorplan and its derivation in ``floorplan.rst``.

Views
-----

``make views`` writes the hand-off views of both levels into
``build/handoff/``: GDS, LEF, Liberty at the slow, typical and fast corners,
the final netlist, SPEF at each corner, and the constraints of both modes.
Each Liberty view is written in an OpenROAD session of its own with one
corner loaded, because with several corners loaded the fast view takes the
slow clock-to-output and hides hold misses one level up. The views of the
lane partition are included for flat timing across the hierarchy.

Until the design is routed, ``make`` stops at placement and the views of
the lane are abstracts of the placed partition. The README says which stage
the committed figures come from.

Placement in the chip
---------------------

The block is a tall rectangle. Lane pins are on the west edge in PHY order
with lane 0 northmost, so each PHY should sit west of its lane. The core
clock, APB and ``shot_trig`` pins are on the north edge, the report stream on
the east edge, and scan and test pins on the south edge. The 400 um square
at the northeast corner is a keep-out inside the block's outline, left for
the die's temperature sensor and process monitor. Nothing of the block is
placed or routed there.

Signals of the block use Metal1 to TopMetal1. TopMetal2 carries only the
block's power straps, which are its supply pins. The static IR drop limit of
3% a rail is shared, 1.5% inside the lanes and 1.5% in the top's grid, so
the chip grid must deliver the supply at the TopMetal2 pins with no further
drop budget taken from the block.

Clocks and resets
-----------------

``core_clk`` (140 MHz), ``rx_clk0`` to ``rx_clk3`` (125 MHz, one per PHY)
and ``pclk`` (50 MHz) are asynchronous to each other, and the block needs
no phase relation between them. Each lane clock may differ from its nominal
frequency by up to 200 ppm. The clock unit should not run a lane clock
faster than 8.0 ns, because the constraints time it at that period.

All resets are active low and may be asserted at any time, in any order.
Each must stay low for its minimum length, given in the interface
specification, with its clock running. Until ``CODE_NEXT`` is written after
a core reset, shot triggers are ignored, so software must set the template
address of the next shot before it starts the laser.

Test
----

Scan shift runs at 25 MHz with every clock port driven by the test clock,
``scan_en`` and ``test_mode`` at 1. The top has 25 chains, its own five on
``scan_in[4:0]`` and five for each lane on ``scan_in[5N+9:5N+5]``. Each chain
stays inside one clock domain, so no lockup latch is needed. With
``test_mode`` at 1 the reset synchronizers are bypassed and every reset
comes straight from its pin.
