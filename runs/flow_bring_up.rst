Flow bring-up: floorplan, grid and constraints
==============================================

Before the RTL elaborated, the stages were run on a netlist with the lanes'
and the top's ports, the real SRAM macros and about the planned number of
cells. These runs fixed four faults in the flow, which the floorplan check or
the tools found.

Macros off the outline
----------------------

``place_macro`` snapped the window SRAMs to the track grid and moved the north
one past the lane's edge::

    [INFO MPL-0035] Macro ... placed. Bounding box (733.860um, 531.380um), (1330.340um, 650.160um).

The lane is 1,330.08 um wide. The macros are now placed with ``-exact`` at
positions on the site grid.

Supply pins on Metal1
---------------------

With the core equal to the outline, the floorplan check failed::

    FAIL  layers: supply pins          on TopMetal1 only VDD:Metal1 VSS:Metal1

``pdngen`` made a Metal1 pin at each end of every rail that met the edge, 276
in all, and the outer rails stood half outside the outline. The core now has a
margin of one row north and south and two sites east and west.

Rails into the keep-out
-----------------------

The top's grid stopped with::

    [WARNING PDN-0178] Remaining channel (1702.5600, 2328.2600) - (2101.4400, 2343.8200) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

The rows ran under the keep-out, whose obstructions kept the straps away from
their rails. The rows now stop 10 um short of the keep-out, and the check
counts no cell or row inside it.

Lane reset pins unconstrained
-----------------------------

The top's global placement stopped on its own check::

    Warning: There are 4 unconstrained endpoints.
      g_lane[0].u_lane/rx_rst_n

The lane's view shows ``rx_rst_n`` as a register input, and ``check_setup``
counts such a pin as constrained only when the port has a clock, although the
``set_max_delay`` from ``rx_rst_nN`` already timed it (slack 7.59 ns). Each
``rx_rst_nN`` now also has an input delay of 0 against its ``rx_clkN``, with
the reason written above it.

====================================  ===========  ==========
fault                                 before       after
====================================  ===========  ==========
lane SRAM east edge                   1,330.34 um  1,329.92 um
Metal1 supply pins of the lane        276          0
top grid                              PDN-0179     built
unconstrained endpoints at the top    4            0
====================================  ===========  ==========
