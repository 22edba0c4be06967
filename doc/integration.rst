Integration notes
=================

``lrx_top`` is the four-lane lidar receiver as it is placed in the lidar
processor: a hard block with four ``lrx_lane`` partitions along its west edge
and a 400 um keep-out at its northeast corner. Its die area in the final
database is 2,287.68 um by 2,974.86 um, and the LEF abstract's ``SIZE`` and
the GDS top cell have the same extent, with every pin inside it. These notes
give what the parent must meet. The figures come from the routed
runs lane-26 (``lrx_lane``) and top-33 (``lrx_top``), queried from their final
databases and timed flat with sign-off's parasitics, unless a line says
otherwise. The ports and registers are specified in the interface
specification, and the floorplan is derived in the floorplan and clocking
document.

From one commit the lane reads SIGNOFF PASS (lane-26) and the top SIGNOFF
PASS (top-33), the power goal met (see Power), with the PDK's standard-cell
Liberty (revision 0.1.4), and the project's own checks pass, flat timing of
both levels at every mode and corner among them (setup +0.164 ns, hold
+0.051 ns). The remaining notes for the parent are listed at the end.

Views
-----

``make views`` writes the hand-off views of both levels into
``build/views/LEVEL/``, and ``make views-check`` reads every one of them back
and writes ``build/views/MANIFEST.txt`` (names, sizes, cell, pin and net
counts).

========================================  =====================================================
file                                      contents
========================================  =====================================================
``LEVEL.gds``                             layout, top cell ``LEVEL``, standard cells and SRAMs
                                          included (the top includes the lane)
``LEVEL.lef``                             abstract, pins and obstructions
``LEVEL_slow.lib``, ``_typ``, ``_fast``   timing view at 1.08 V 125 C, 1.20 V 25 C and 1.32 V
                                          -40 C, each written with one corner loaded
``LEVEL.v``                               final netlist
``LEVEL_slow.spef``, ``_typ``, ``_fast``  parasitics from one extraction with the kit's rules,
                                          ``C_UNIT`` scaled 1.12, 1 and 0.88
``LEVEL_CORNER.MODE.sdc``                 constraints of the mode (``func`` or ``shift``) at the
                                          corner (``slow``, ``typ`` or ``fast``)
========================================  =====================================================

The views of the lane are included so that the parent can time across the
hierarchy, which the top's own Liberty view cannot show. Read the lane's
netlist and the SPEF of each corner under each ``u_laneN``. Every Liberty
view is written in a session of its own from its own corner's SPEF. The
views of lane-26 and top-33 were read back by ``make views-check``, which
passed; their manifest is committed as ``views/MANIFEST.txt``, and the LEF
and Liberty views themselves under ``views/LEVEL/``.

The port budgets count from the mean clock arrival at the level's registers,
which depends on the corner. The committed constraints find it with the
sign-off command's ``at_mean_arrival``, so we do not hand them over. Instead
``make views`` reads each committed SDC on the final database with the
clock trees built, one session for each mode and corner, and OpenSTA's
``write_sdc`` writes it out with the register nearest the mean at that corner
as the ``-reference_pin`` of each budget. Read the SDC of the corner that you
time, together with that corner's SPEF. The register differs from corner to
corner, but at the top the one chosen at either corner arrives within 7 ps
of the mean at the other. A clock with no register of the level's own
(``rx_clkN`` at the top) has no reference pin, and its budgets count from the
clock pin. The SDCs read no other file, and their clocks are propagated.

``make views-check`` reads every SDC in OpenSTA with the netlist and that
corner's SPEF. It fails on an SDC that holds anything other than
constraints (``source``, ``set``, ``if`` and the like) or names the sign-off
command's folder, on any warning while it is read, and on anything that
``check_setup -verbose`` prints. It also fails on a spare flip-flop whose
clock pin carries anything but ``core_clk`` (see Metal fixes). For lane-26
and top-33 every one of the twelve SDCs read back clean.

Pins
----

Every signal pin is on the block's edge. The supply pins are straps on
TopMetal2 (see Power).

=======  =======  =====  =====================================================
edge     layer    pins   ports and position
=======  =======  =====  =====================================================
west     Metal3   176    lane N's ``rx_rst_nN``, ``rx_validN``,
                         ``rx_markerN``, ``rx_dataN[0:19]``, ``rx_clkN``,
                         ``rx_dataN[20:39]``, north to south at a pitch of
                         3.36 um, lane 0 northmost. Lane 0 spans y = 2,547.3
                         to 2,691.8 um, lane 1 1,825.3 to 1,969.8, lane 2
                         1,103.3 to 1,247.8, lane 3 381.4 to 525.8.
north    Metal2   87     ``core_clk``, ``core_rst_n``, ``shot_trig``,
                         ``pclk``, ``presetn`` and the APB port, x = 1,472.6
                         to 1,637.8 um at a pitch of 1.92 um
east     Metal3   66     ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``,
                         y = 1,014.7 to 1,069.3 um at a pitch of 0.84 um
south    Metal2   52     ``scan_en``, ``test_mode``, ``scan_in[24:0]``,
                         ``scan_out[24:0]``, x = 1,472.6 to 1,570.6 um
=======  =======  =====  =====================================================

Each PHY should sit west of its lane, because the lane inputs are timed
against ``rx_clkN`` at the pin (see Port budgets).

Clocks
------

All clocks are asynchronous to each other, and the block needs no phase
relation between them. Each lane clock may be up to 200 ppm off 125 MHz in
either direction. The constraints time it at 8.0 ns, and a lane clock
200 ppm fast has a period 1.6 ps shorter, well inside the 0.24 ns of setup
uncertainty on ``rx_clkN``. The elastic buffer takes either direction,
because its core side reads faster than any lane clock in that range writes.

Insertion is counted from the block's clock pin to the clock pins of the
flip-flops and SRAMs, late arrivals. The limits are the specification's.

=========================  ======  ==================  ==================  ======
clock and sinks            period  slow, 1.08 V 125 C  fast, 1.32 V -40 C  limit
=========================  ======  ==================  ==================  ======
core_clk, lane flip-flops  7.1428  3.19 to 3.79 ns     1.37 to 1.61 ns     5.1 ns
core_clk, top flip-flops           3.12 to 3.56 ns     1.34 to 1.52 ns
core_clk, top SRAMs                3.43 to 3.45 ns     1.45 to 1.46 ns
core_clk, all levels               skew 0.679 ns       skew 0.274 ns       0.8 ns
rx_clkN                    8.0     1.40 to 1.73 ns     0.60 to 0.72 ns     4.6 ns
pclk                       20.0    0.62 ns (mean)      not measured
=========================  ======  ==================  ==================  ======

The skew within a lane is 0.404 ns at the slow corner (limit 0.6 ns) and
within each ``rx_clkN`` tree 0.334 ns (limit 0.5 ns). The core tree is 1.307
ns inside its insertion limit and 0.121 ns inside its skew limit across the
hierarchy at the slow corner. The top's registers are held back by one buffer
between the clock tap and the top's root, a count that the top's tree stage
derives from the lane's view, so that they fall inside the lanes' range. In
top-33 the earliest of them still arrives 0.074 ns before the earliest lane
register at the slow corner (0.028 ns at the fast corner). The pclk figure is
the mean at the top's tree stage. The parent's tree must deliver ``core_clk``
to the one pin, so any skew that it adds is outside the block and counts
against the parent's own budget. Port timing counts from the mean arrival at
the registers, which for ``core_clk`` lie between 3.12 and 3.56 ns at the slow
corner in top-33.

Port budgets
------------

These are the delays outside the block, as the SDC times them. Inputs are
driven by ``sg13g2_buf_4`` and outputs carry 20 fF. Minimum delays are 0 ns.

====================================================  ======================  ==========  ==========
ports                                                 clock                   functional  scan shift
====================================================  ======================  ==========  ==========
``rx_dataN``, ``rx_markerN``, ``rx_validN``           ``rx_clkN`` at the pin  3.2 ns      8.0 ns
``shot_trig``                                         ``core_clk``            3.9 ns      8.0 ns
``rpt_ready`` in, ``rpt_valid`` and ``rpt_data`` out  ``core_clk``            3.6 ns      8.0 ns
APB inputs and outputs                                ``pclk``                9.0 ns      8.0 ns
``scan_in``, ``scan_out``                             the chain's clock       1.0 ns      8.0 ns
====================================================  ======================  ==========  ==========

Except for the lane inputs, the budgets count from the mean clock arrival at
the block's registers. In scan shift every clock is 40 ns. The resets are bounded by
``set_max_delay`` to one period of their clock with no hold check (below).

Resets
------

Every reset is active low, asserted asynchronously and released through a
synchronizer on its own clock. They may be asserted and released in any
order, and the clocks must run while a reset is asserted.

================  ==========================  =================================
reset             minimum length              released by
================  ==========================  =================================
``core_rst_n``    16 ``core_clk`` cycles      two-stage synchronizer at the
                                              top, then one pipeline register
                                              at the top and one in each lane,
                                              so all leave reset on one cycle
``presetn``       4 ``pclk`` cycles           two-stage synchronizer on
                                              ``pclk``
``rx_rst_nN``     5 ``core_clk`` cycles       two-stage synchronizer in lane N
================  ==========================  =================================

The delay from each reset pin to its synchronizers is bounded to one period
of its clock (7.1428, 20 and 8.0 ns). The pclk copy of the core reset is
taken from the core's released reset, so APB never sees the core out of reset
early. What each reset does alone is given in the interface specification,
section Resets.

Power
-----

The supply pins are ``VDD`` and ``VSS``, both as horizontal TopMetal2 straps
5.0 um wide at a pitch of 75.6 um for each net, reaching the block's west
edge and, outside the keep-out, its east edge. They lie over TopMetal1 straps
2.2 um wide at a pitch of 75.6 um, and Metal1 rails along the rows. The lanes
are joined from the top's TopMetal2 straps, and their own supply pins are on
TopMetal1.

The block's operating point is all four lanes at full rate. On the
testbench's ``lane_clock`` run at the typical corner (1.20 V, 25 C),
sign-off's power run gives the block 169.94 mW: 50.12 mW in the top's own
cells and 29.96 mW in each of the four lanes. The run streams 1,025 shots
of 200 words into every lane, with the four lane clocks 0 to 200 ppm under
125 MHz, random phases, up to 8 words of skew and the fitter kept busy,
and power is counted from 60 us to 1,690 us, after the configuration. The
activity comes from the final netlist without cell delays, so glitch power
is not counted.

==================  =============  =========  =====  ======
level               clock network  registers  logic  total
==================  =============  =========  =====  ======
lane (each)         8.15           16.90      4.69   29.96
top, own cells      14.18          31.52      4.42   50.12
block               46.78          99.12      23.17  169.94
==================  =============  =========  =====  ======

The figures are in mW, and the eleven SRAMs add 0.88 mW. With the lanes
nearly idle, on the ``workload`` run, in which each lane receives a word in
about 2.6% of its rx cycles, the block draws 119.56 mW, of which 17.39 mW
in each lane. The kit's SRAM Liberty gives the SRAMs no leakage. Leakage
of the standard cells, from the routed databases (``make leakage``), in
mW:

==================  ===========  =============  ===========
level               slow, 125 C  typical, 25 C  fast, -40 C
==================  ===========  =============  ===========
lane (each)         0.0340       0.0072         0.0156
top, own cells      0.0367       0.0082         0.0182
block               0.1727       0.0370         0.0806
==================  ===========  =============  ===========

The static IR drop limit of 3% a rail is shared as 1.5% in the lane and 1.5%
at the top. Sign-off measured 0.072% in lane-26 and 0.272% in top-33 at the
operating point above, with the supply applied at every TopMetal2 pin
shape. The parent must therefore connect every strap of both nets, and its
own drop adds to these. Three of those shapes are not straps at an edge.
They lie in the channels between the lanes (VDD at y = 1,526 um, VSS at
y = 810 and 2,262 um) and stop 0.96 um (VDD) and 13.46 um (VSS) short of
the west edge, under the LEF's obstruction, so the parent cannot reach them, and the top's figure
counts them as supplies that it does not have.

The LEF obstructs Metal1 to TopMetal2 over the whole outline except the
keep-out, so the parent routes nothing over the block and joins the straps
at their ends.

Keep-out
--------

The square from (1,887.68, 2,574.86) to (2,287.68, 2,974.86) um, 400 um on a
side at the northeast corner, holds no cell and no wire of the block on any
layer, and a placement blockage covers it. It is left for the die's
temperature sensor and process monitor, and the parent may place and route
in it on every layer.

The LEF's obstructions leave the square open, and an ``OVERLAP`` obstruction
covers the L-shaped rest of the outline. OpenROAD's placer reads that layer
as the outline of a rectilinear block, so a cell placed in the square does not
overlap the block. ``SIZE`` is still the full rectangle. The flow finds the
square as the placement blockage at the database's northeast corner and cuts
the abstract's obstructions back after ``write_abstract_lef``.

``make views-check`` shows this in a scratch parent. Its die is 100 um larger
than the block on every side, the block is placed as a macro, and a 400 um
sensor block, whose LEF is written at run time, is placed on the square with
its pin at the middle under Metal4. The check fails if the two outlines
overlap, if any pin or obstruction of the block lies in the square, or if the
sensor's net does not route globally without overflow. With the LEF of
top-33 all three pass. With top-20's LEF, which obstructed the whole
outline, the outlines overlapped over 160,000 um2, each of the seven metal
layers had an obstruction in the square, and global routing ended with an
overflow of 44. OpenROAD's ``check_placement`` also runs there, but it
compares cells with blocks, not two blocks with each other.

Test
----

Scan shift runs at 25 MHz with every clock port driven by the test clock.
The test controls are two pins:

=============  =================================================================
pin            at 1
=============  =================================================================
``scan_en``    every flip-flop shifts, and every clock gate is held open
``test_mode``  every reset synchronizer and the lanes' reset pipeline register
               are bypassed, so each reset comes straight from its pin
=============  =================================================================

Both pins are 0 in the functional mode. There are 25 chains, each within one
clock domain and one level, so no lockup latch is needed. Their lengths were
traced and shifted on the routed databases of lane-26 and top-33, with the
spare flip-flops off the chains.

==================  ============  ====================================
chains              clock         length (flip-flops)
==================  ============  ====================================
0 to 3              ``core_clk``  1,267, 1,267, 1,267, 1,267 (top)
4                   ``pclk``      304 (top)
5N+5 to 5N+7        ``core_clk``  1,200, 1,200, 1,201 (lane N)
5N+8, 5N+9          ``rx_clkN``   697, 697 (lane N)
==================  ============  ====================================

In all, 25,352 flip-flops are on the chains. No test patterns are delivered.

Metal fixes
-----------

Both levels carry spare cells for a metal-only fix after tape-out. They are
placed in clusters on a regular grid over each level's standard-cell rows,
and each cluster holds one each of ``sg13g2_inv_1``, ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_1``
and ``sg13g2_dfrbp_1``, with a ``sg13g2_tielo`` and a ``sg13g2_tiehi`` that
hold their inputs. Outputs are open. The floorplan and clocking document
derives the count and the spacing (section Spare cells).

=========  ========  =====  ==================  ======================
level      clusters  cells  grid pitch          in the block
=========  ========  =====  ==================  ======================
lane       24        216    180 um by 170 um    96 clusters, 864 cells
top        39        351    240 um by 240 um    39 clusters, 351 cells
=========  ========  =====  ==================  ======================

A spare is named ``spare_N_KIND``, where N numbers the cluster and KIND is
``inv``, ``nand2``, ``nor2``, ``a21oi``, ``mux2``, ``buf``, ``flop``, ``low``
or ``high``. An ECO script finds them by query, for example
``get_cells spare_*_nand2`` in OpenROAD, and picks the cluster nearest to the
logic that it changes. ``make spares`` lists every spare of both levels with
its place and the tie on each input in ``build/ownchecks/spares/LEVEL.txt``.
Inside a lane, the cell names are those of the lane's own netlist, under
``u_laneN`` at the top.

Every spare cell and tie net is marked dont_touch, so that no repair changes
them. OpenROAD refuses to connect a pin of a dont_touch cell or net
(ODB-0369), so an ECO must first clear the mark (``unset_dont_touch``) on the
cells and nets that it uses. Each input that the fix needs is then moved from
its tie net to its new driver, and the unused spares keep their ties. The
spare flip-flop's clock pin is already on a leaf of the level's core clock
tree, so a fix that uses the flip-flop adds no load to the tree.

The revision field of the ``ID`` register (bits 7 to 0 of 0x1FC, beside the
block identifier 0x4C52 in bits 23 to 8) comes from eight pairs of tie cells,
``u_apb_regs.g_revision[i].u_bit.u_high`` (``sg13g2_tiehi``) and
``u_apb_regs.g_revision[i].u_bit.u_low`` (``sg13g2_tielo``). In each pair
only one cell drives the read logic, and the other stands on the site beside
it. A metal revision changes bit i by moving the load's wire from one cell of
the pair to the other, which is a Metal1 and Metal2 change. Both cells and
their nets are kept through every stage, so the change needs no new cell.
``make spares`` lists each pair with the cell in use and its load.

Open items
----------

- Timed flat across both levels (lane-26 and top-33) with the PDK's
  standard-cell Liberty (revision 0.1.4), every mode and corner meets:
  setup by 0.164 ns at the slow corner in the functional mode, hold by
  0.051 ns. Both levels' own sign-off reads the same Liberty.
- The IR drop figures assume the supply at every TopMetal2 pin shape,
  three of which the parent cannot reach (see Power).
