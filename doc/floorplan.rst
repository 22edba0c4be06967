Floorplan and clocking
======================

The receiver is a tall rectangle. The four lane partitions are stacked along
the west edge in PHY order, lane 0 northmost, each placed in the same
orientation. The top's own logic fills a column east of them, and a 400 um
square keep-out for the temperature sensor and process monitor sits at the
northeast corner. The sizes below come from the first placement of the RTL,
with the tree and repairs estimated, and are recomputed from the placed areas
at RTL freeze.

.. code-block:: text

    north: core_clk, APB, shot_trig         +------------+
   +--------------------------+-------------+  keep-out  |
   | u_lane0                  | APB, tmpl.  |  400x400   |
   +--------------------------+-------------+------------+
   | u_lane1                  |  deskew    EM fitter     |
   +--------------------------+                          |  east:
   | u_lane2                  |  report FIFO SRAMs  -----+  report
   +--------------------------+                          |  stream
   | u_lane3                  |                          |
   +--------------------------+--------------------------+
    west: lanes 0 to 3         south: scan and test

Lane partition
--------------

Size
~~~~

We size the lane from its contents. The plan estimated 66 um2 a scan
flip-flop and 9 um2 another cell, or about 360,000 um2 for 16,000 cells with
3,800 flip-flops at 64 samples. The RTL is built with a window of 128
samples and has 15,640 cells with 5,029 flip-flops, and the placed lane is
the basis for the outline.

===============================================  ===========
lane at 128 samples                              um2
===============================================  ===========
synthesis (``sg13g2_dfrbpq_1`` flip-flops)       361,000
after scan replacement (``sg13g2_sdfrbpq_1``)    434,000
after placement repairs                          455,500
after the clock trees and hold repair            497,200
===============================================  ===========

The two window SRAMs (``RM_IHPSG13_1P_256x48_c2_bm_bist``) are 596.48 um by
118.78 um each, 141,700 um2 together, and their 10 um halos take another
14,500 um2. The cells should fill at most about 60% of the area beside the
SRAMs after repairs, because the correlator's adder trees and the SRAMs'
blocked Metal1 to Metal4 make routing the limit. At 497,200 um2 that area
should be about 829,000 um2, so the core should be about 985,000 um2.

The plan's 1,330 by 650 um reached 60.5% at placement already, before the
tree. We use a core of 1,410.24 um by 687.96 um (2,938 sites of 0.48 um and
182 rows of 3.78 um) inside an outline of 1,412.16 um by 695.52 um. The margin
of one row at the north and south edges and two sites at the east and west
edges keeps the outer supply rails inside the outline. The core holds 970,200
um2, of which 814,000 um2 lie beside the SRAMs. The cells fill them to 55.8%
at placement and to 60.8% once the clock trees are built and hold is repaired.
The height holds the two SRAMs and a corridor of 450.4 um between them for the
capture and readout logic and the hold buffers at the SRAM inputs. Global
routing of the lane with its trees leaves no overflow, with Metal2 and Metal3
about 42% used.

The plan's estimate of 1,410 by 700 um at 128 samples is what the lane needs.
A window of 64 samples would take 16 words from each of the threshold's two
sum lines, about 420 flip-flops or 31,000 um2 with their scan cost, and the
same outline would then be 57% full after repairs.

Placement
~~~~~~~~~

Data flows from west to east. The elastic buffer and its rx-domain flip-flops
sit at the west edge behind the PHY pins, the dynamic threshold and the
correlator in the middle, and the window SRAMs at the east end. Both SRAMs are
flush with the east edge. One is flush with the north edge in orientation N,
so that its pins face south, and the other is flush with the south edge in
orientation FS, so that its pins face north. Both pin rows therefore face the
corridor, where the capture and readout logic and the registers at the SRAM
read ports are placed. A 10 um placement halo surrounds each SRAM.

Each Gray-coded bus (the write pointer, the read pointer and the slip count)
is placed together with its first synchronizer stage from the first
floorplan, in a 60 um square region at the west end, so that its bit-to-bit
spread stays well under 1.0 ns. The flow finds each synchronizer by instance
name (``u_write_pointer_sync``, ``u_read_pointer_sync``,
``u_slip_count_sync``) and adds the flip-flop that drives each first stage,
so that a register merged by synthesis is still found. The three regions are
stacked behind the PHY pins, 10 um apart.

Pins
~~~~

The PHY pins are on the west edge on Metal3, in PHY order from north to south:
``rx_rst_n``, ``rx_valid``, ``rx_marker``, ``rx_data[0]`` to ``rx_data[19]``,
``rx_clk``, then ``rx_data[20]`` to ``rx_data[39]``. Putting ``rx_clk`` in the
middle of its data keeps the clock and data wires of the top alike. The pins
are 3.36 um apart and centred at mid-height. All other pins (154) are on the
east edge on Metal3, at a pitch of 1.68 um and centred at mid-height, in the
corridor between the SRAMs, from 219 um to 477 um.

Power grid
~~~~~~~~~~

The standard cells are fed by Metal1 rails along the rows. TopMetal1 straps,
2.2 um wide at a pitch of 75.6 um, run north to south over the whole lane and
are the lane's supply pins, so the top reaches them from TopMetal2. The SRAMs'
supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) run north to south on Metal4,
which the core grid does not reach. Metal5 straps, 2.0 um wide at a pitch of
20 um, cross each SRAM and connect its Metal4 pins to the TopMetal1 straps.

The static IR drop budget of 3% a rail is shared as 1.5% in the lane and 1.5%
at the top, because the two drops add. At 1.08 V the lane's share is 16 mV. If
a lane draws 20 mW, that is about 19 mA spread over 19 straps. The longest
Metal1 path from a cell to a strap is half a strap pitch, 37.8 um, and the
rails carry only the current of the cells along it. The TopMetal1 straps are
thick and meet the top's TopMetal2 straps every 75.6 um, so little of the
drop is left for them. The drop has not been analysed yet.

Port budgets
~~~~~~~~~~~~

The lane's budgets follow from the top's. The top registers every lane signal
on its own side, so a path from a lane register to a top register, or back,
takes one core period (7.143 ns) less the setup uncertainty (0.214 ns), or
6.93 ns. The lane's side of such a path is short, because the lane's registers
sit at its east pins, so we give 2.73 ns to the lane and 4.2 ns to the top.
The top's share covers up to 1.3 mm of buffered wire from a lane's pins to the
fitter at mid-height (about 1.3 ns), the 0.8 ns of core clock skew allowed
across the hierarchy, and setup.

The PHY inputs are 3.2 ns after ``rx_clkN`` at the top's pin. Between the top
pin and the lane pin each signal passes one port buffer and a short wire, at
most 0.3 ns for data and at least 0 ns for the clock, so the lane takes its
inputs at 3.5 ns after ``rx_clk`` at its own pin. The top's clock wire may be
up to 0.2 ns longer than its data wire, so the lane's minimum input delay is
-0.2 ns.

=====================================  ===========  =========  =========  =========
lane ports                             clock        max (ns)   min (ns)   against
=====================================  ===========  =========  =========  =========
``rx_data``, ``rx_marker``,            ``rx_clk``   3.5        -0.2       pin
``rx_valid``
``core_rst_n``, ``mark_*``,            core_clk     4.2        0.0        mean
``cfg_*``, ``win_*`` inputs
``mark_ready``, ``win_*`` outputs,     core_clk     4.2        0.0        mean
``stat_*``
``scan_in``, ``scan_out`` chains 0-2   core_clk     4.2        0.0        mean
``scan_in``, ``scan_out`` chains 3-4   ``rx_clk``   4.2        0.0        mean
``rx_rst_n``                           none         8.0 bound  none       none
=====================================  ===========  =========  =========  =========

Inputs are driven by ``sg13g2_buf_4`` and outputs carry 20 fF at both levels.
In scan shift every data port has 8 ns in and out against the 40 ns test
clock. The resets are asynchronous there at both levels, because the bypassed
synchronizers pass them straight to the flip-flops. ``rx_rst_n`` and
``presetn`` keep their bound of one functional period. ``core_rst_n`` drives
the reset pins of the top's and the lanes' core flip-flops as one net there,
which one core period cannot cover across the die. The tester moves it only
between test clock edges, so it is bounded to half a test clock period
(20 ns) at the top and on the whole path timed flat, and to 8 ns inside the
lane. At the top the scan pins get 1 ns in the functional
mode, where they carry nothing, so that their wires of up to 2.5 mm to the
lanes' test pins fit in the lanes' budget.

Top
---

Outline
~~~~~~~

Utilization is counted on the placed design, as the standard cells of every
level (fill and decap aside) and the SRAMs over the core less the keep-out.
The outline was set at RTL freeze from the routed areas of the first pass to
GDS, in which the lanes and the top reached these figures:

===========================================  ===============
item                                         area
===========================================  ===============
four lanes' cells                            2,013,600 um2
eight window SRAMs                           566,800 um2
top cells                                    613,400 um2
templates and report FIFO SRAMs              220,700 um2
placed total                                 3,414,400 um2
===========================================  ===============

At 52% this needs 6,566,000 um2 of core less the keep-out. We size for 51.5%,
which leaves about 1% for the last repairs, so the core less the keep-out is
6,630,000 um2 and the outline about 2,290 um by 2,975 um at 1.3:1. The
routed top's own cells were 613,400 um2 against 565,100 um2 at placement,
because the clock trees and the repairs add about 9% at both levels.

The height is the lane column: four lanes of 695.52 um and three channels of
26.46 um (seven rows, within the specification's 30 um) make 2,861.46 um,
with 7.56 um at the north and south edges and a strip of 98.28 um (26 rows)
below the lowest lane, or 2,974.86 um. The width is a strip of 20.16 um at
the west edge for the top's port buffers, the lane (1,412.16 um), a strip
of 30.24 um of the top's own rows along the lanes' east edges, and the top
column of 824.64 um, or 2,287.20 um. The floorplan script rounds the width
up to whole sites of 0.48 um, and in floating point that sum comes to just
over 4,765 sites, so the die is one site wider. The die area is therefore
2,287.68 um by 2,974.86 um, 1.30 times as tall as it is wide. The lanes' size is
set by their own contents, so the extra area goes to the top column and to
the south strip, where the scan ports enter. With the report FIFO upright, the
SRAMs no longer set the column's width, and the top's cells fill about a
third of it, which leaves room for the routes between the lanes' pins and
the fitter.

Placement
~~~~~~~~~

The lanes are placed at x = 20.16 um in orientation N, lane 0 from the north.
The keep-out is covered by a placement blockage and by obstructions on every
metal layer, and the rows stop 10 um short of it, so that no rail runs into
it.

The fitter sits at mid-height beside the lanes' east pins. The two report FIFO
SRAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.83 um by 136.97 um) are flush
with the east edge and stand upright, side by side from 300 um to 1,003 um,
the western one in R90 and the eastern one in R270, so that their pin rows
face a common channel 60 um wide that holds the FIFO logic. The report pins
are on the east edge just above them. Lying flat, as the plan first had them,
the pair spanned 703 um of the column's first 720 um and walled off Metal2 to Metal4
between the fitter and the southern lanes, so the top's global routing
overflowed (21,270 in the router's total), mostly on routes forced across the
lanes. Upright, they leave about 385 um of the column free. The APB registers
and the deskew control are north, west of the keep-out. The templates SRAM
(``RM_IHPSG13_1P_256x16_c2_bm_bist``, in N) sits just below the keep-out's
south edge and against its west side, with its pins facing south towards the
deskew control and the fitter.

Pins
~~~~

===================================  ======  =========================================
ports                                edge    place
===================================  ======  =========================================
lane N PHY ports                     west    at lane N's PHY pins, in the same order
``core_clk``, ``core_rst_n``         north   just east of the lane column
APB, ``pclk``, ``presetn``           north   between the lane column and the keep-out
``shot_trig``                        north   beside ``core_clk``
``rpt_valid``, ``rpt_ready``,        east    just above the report FIFO
``rpt_data``
``scan_*``, ``test_mode``            south   under the top column
===================================  ======  =========================================

Power grid
~~~~~~~~~~

The top's cells are fed by Metal1 rails and TopMetal1 straps in its own
region. TopMetal2 straps run east to west over the whole die and carry only
power. They join the lanes' TopMetal1 supply pins and the top's TopMetal1
straps where they cross. The templates SRAM gets Metal5 straps as in the
lane. In the upright report FIFO SRAMs the Metal4 supply pins run east to
west, so TopMetal1 straps at a pitch of 10 um cross them instead.

Layers
------

=========  ====================  ===============================  =================
level      signals               grid                             supply pins
=========  ====================  ===============================  =================
lane       Metal1 to Metal5      Metal1, Metal5 over SRAMs,       TopMetal1
                                 TopMetal1
top        Metal1 to TopMetal1   Metal1, Metal5 over SRAMs,       TopMetal2
           (own region)          TopMetal1, TopMetal2
=========  ====================  ===============================  =================

Routing
-------

Both levels go through the same routing stages. In the lane, global routing
holds back 65% of the Metal2 tracks, 50% of Metal3 and 15% above, because
Metal2 and Metal3 carry the cells' pin access and a crowded Metal2 slows the
detailed router. The top holds back 30% of Metal2 and Metal3, because with
the lane's reserves the corner between the templates SRAM and the keep-out
overflowed. The tracks lie on the cell grid, 0.48 um apart across the rows
and 0.42 um along them. Timing is repaired once more on the global-routing
parasitics, with a margin of 15% on slews and 0.1 ns on hold, which the
SRAM pins needed after extraction. Diodes (``sg13g2_antennanp``) are added
where a net breaks the antenna rule.

A partition's abstract carries no antenna areas, so the router at the top
cannot judge a net that crosses a lane's edge. Before global routing, the top
therefore places a diode beside every lane input pin and beside every gate
that a lane output drives.

Plain fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) fill the rows
before detailed routing, so that the router works around them. Decap cells
are not used, because on this kit they break the Metal1 spacing rule (M1.b).
If the routed design still breaks an antenna rule, the fill is taken out,
diodes are added and the router runs again.

The GDS is streamed by KLayout from the final DEF with the kit's layer map,
which puts each pin on the drawn metal and on the pin datatype (2), and its
name on the label datatype (25). The top's GDS takes the lane's own GDS
unchanged.

The top is placed and its trees are built against views written from the
lane's tree database, so that it need not wait for the lane's routing. It is
routed against the routed lane's views: a LEF abstract and Liberty timing
models at the slow, typical and fast corners, from extracted parasitics.
Each corner's model is written in an OpenROAD session of its own, because
with several corners loaded the fast model takes the slow corner's
clock-to-output and would hide hold misses at the top.

Clocking
--------

The core clock enters at the north edge just east of the lane column. A
top-level trunk, placed by script, runs south beside the lanes' east edges to
a tap at mid-height, and balanced branches go from there to each lane's
``core_clk`` pin and to the top's own tree. The top's own tree can be
delayed towards the lanes' internal insertion, so that skew across the
hierarchy stays within 0.8 ns, and insertion to the lanes' flip-flops must
stay within 5.1 ns.

Each ``rx_clkN`` goes from its west pin through one port buffer into its lane,
where a small tree covers only the elastic buffer's write side (insertion at
most 4.6 ns, skew 0.5 ns).

The trunk is six ``sg13g2_buf_16`` from the pin to the tap, and each branch
to a lane is five ``sg13g2_buf_8`` spread evenly along it, so that the near
and far lanes see the same number of stages. Inside the lane and below the
top's root the stock tree builder makes the trees, with clusters of eight
sinks because of the library's fanout limit. The branches are
``sg13g2_buf_8`` and the leaves ``sg13g2_buf_2``, without dummy loads. A leaf
drives about 24 fF of clock pins and 15 fF of wire, which a buffer of size 2
drives for a quarter of the internal energy of one of size 8, and the leaves
were most of the trees' power. With ``sg13g2_buf_4`` in the branches too, the
lane's skew at placement rose from 0.42 ns to 0.71 ns, so the branches keep
size 8. The leaf that takes an SRAM's clock pin at the top is an
``sg13g2_buf_8``, because of the SRAM's long wire.

In the lane the builder's own balancing of the clock gates is replaced. The
builder hangs the gates and the SRAMs on a short tree of their own and delays
that tree and the register tree against each other with chains of
``sg13g2_buf_16``, sized from its own estimate of each gated branch. In
lane-23 that estimate was up to 0.25 ns off the timer's, so the correlator's
history registers were clocked 0.24 ns ahead of their ungated neighbours,
while seven of those buffers (0.72 ns) sat at the root of the register tree.
Hold repair then buffered every scan hop from an early gated register into a
late ungated one. After the builder, the lane's clock script therefore
rebuilds that part of the core_clk tree:

- Each clock gate joins a branch of the register tree whose arrival, plus the
  delay of the gate and of its own tree, meets the mean arrival of the ungated
  registers. Three passes with the timer then move any gate whose registers
  still miss that mean by more than 0.04 ns. The gate tree and the delay
  chains are removed.
- Each SRAM gets a leaf of its own beside its clock pin, placed on the
  register tree in the same way, because its pin row lies up to 140 um from
  the nearest register leaf.
- A register that the builder left on a branch buffer, a leaf's delay ahead
  of its neighbours, joins the nearest leaf of its own tree that has room.
- Every core_clk leaf becomes the smallest buffer whose slowest clock pin
  stays under 190 ps at the slow corner. At the typical corner the slew is
  1.55 to 1.63 times less, so the leaves stay under 123 ps on the placement
  estimates, and routing added at most 6% to a clock pin's estimate in
  lane-23. That leaves about 9 ps below 135 ps, the target we keep against
  sign-off's 150 ps.

The rx_clk tree is the builder's own. On the placement estimates at the
slow corner, the lane's tree stage gives:

=====================================  ===============  ===============
figure                                 lane-23          lane-24t
=====================================  ===============  ===============
core_clk arrivals at the registers     1.862-2.384 ns   1.523-1.789 ns
core_clk mean arrival                  2.242 ns         1.677 ns
core_clk skew                          0.522 ns         0.266 ns
clock pin slew, typical corner         157.0 ps         118.4 ps
hold buffers                           538              236
clock network power, typical corner    10.8 mW          8.8 mW
=====================================  ===============  ===============

Routing moved lane-23's arrivals about 0.16 ns later and its skew from
0.522 ns to 0.480 ns.

The top's clock script would balance clock gates the same way, but the top
has none in this release. With the 45 gates of run top-28 the top's
registers spread over 0.74 ns after routing, and the core clock over
0.898 ns across the hierarchy, so the gates were taken out again
(``runs/power_1_4.rst``). Each SRAM clock pin gets an ``sg13g2_buf_4`` of
its own, joined to the register tree where its arrival meets the mean, and
the leaves are sized by slew as in the lane. A last pass moves each leaf
whose registers miss the mean by more than 0.08 ns to a branch nearer it.

The delay between the tap and the top's root is derived at the tree stage,
not set by hand. The lanes' registers sit at each lane's ``core_clk`` pin,
as the top's estimates time it, plus the clock-tree path that the routed
lane's slow view gives (``min_clock_tree_path`` and ``max_clock_tree_path``
of ``core_clk``). The script inserts ``sg13g2_buf_8`` stages, about 0.1 ns
each, between the tap and the top's root, or between the tap and the lanes'
branches when the lanes are the earlier, until the middles of the two
ranges meet, and the stage stops with an error if the two ranges together
still spread more than 0.63 ns. Around lane-24 the top needs one stage
ahead of its own root (top-27, predicted 0.454 ns, 0.587 ns flat after
routing). That margin comes from top-25. Its tree stage, timed this
way, put the top's range 0.17 ns after the lanes' middle, and the flat check
on the routed levels found it 0.07 ns after, so the levels moved 0.10 ns
against each other between the tree stage and the routed extraction. We
kept 0.15 ns of the 0.8 ns for that, a margin of 0.65 ns. Each top built
since gives the tree stage's prediction and the flat figure of the routed
levels (own script ``clock_tree``):

=======  ==========================  ===========  ========  ==========
run      lane view                   predicted    flat      difference
=======  ==========================  ===========  ========  ==========
top-27   lane-24                     0.454 ns     0.587 ns  0.133 ns
top-28   lane-24 (45 top gates)      0.553 ns     0.898 ns  0.345 ns
top-29   lane-25                     0.491 ns     0.660 ns  0.169 ns
top-30   lane-26                     0.496 ns     0.641 ns  0.145 ns
top-32   lane-26                     0.497 ns     0.606 ns  0.109 ns
top-33   lane-26                     0.497 ns     0.679 ns  0.182 ns
=======  ==========================  ===========  ========  ==========

Routing moved the ungated tops' spread by up to 0.169 ns, more than the
0.15 ns kept, so the allowance is now 0.17 ns and the margin 0.63 ns, the
margin with which top-30 was built (two stages ahead of its root).
Top-33, one stage ahead of its root, moved by 0.182 ns, 12 ps over that
allowance, and its 0.679 ns still leaves 0.121 ns below the limit. The
gated top-28, whose own registers spread over 0.53 ns at the tree stage and
0.74 ns after routing, moved by twice that, so a top with clock gates needs
its allowance derived again from runs of its own before the margin can
stand. With the latest lane register moved
0.5 ns later in a copy of lane-24's view (its ``max_clock_tree_path``), the
stage stopped at a predicted 0.952 ns::

    delay stages 0: top 2.808 to 3.371 ns, lanes 2.754 to 3.706 ns, spread 0.952 ns
    delay stages 1: top 2.932 to 3.496 ns, lanes 2.730 to 3.684 ns, spread 0.954 ns
    Error: cts.tcl, 9 core clock would spread 0.952 ns across the hierarchy with 0 delay stages, over the margin of 0.65 ns

The first trees, with placement parasitics at the slow corner, gave these
arrivals (midway between the early and late derates):

=====================================  ================  ===========
arrival                                measured (ns)     limit (ns)
=====================================  ================  ===========
lane flip-flops from the lane's pin    1.32 to 1.54      
lane rx flip-flops from ``rx_clk``     1.11 to 1.15      4.6
lanes' core_clk pins from the top pin  1.21 to 1.27      
lane flip-flops from the top pin       2.53 to 2.81      5.1
top registers from the top pin         2.63 to 2.80      
spread across the hierarchy            0.28              0.8
=====================================  ================  ===========

The delay that balances the top's registers against the lanes is not yet
inserted, because the spread is already within its limit.

Scan
----

Scan flip-flops replace every flip-flop after the floorplan, before the power
grid is built. The chains are stitched after global placement, by location,
and each chain stays inside one clock domain and one level.

=======  ======  ========  ===================================
level    chain   clock     ports
=======  ======  ========  ===================================
lane     0-2     core_clk  ``scan_in[2:0]``, ``scan_out[2:0]``
lane     3-4     rx_clk    ``scan_in[4:3]``, ``scan_out[4:3]``
top      0-3     core_clk  ``scan_in[3:0]``, ``scan_out[3:0]``
top      4       pclk      ``scan_in[4]``, ``scan_out[4]``
top      5-24    lanes     passed straight to lane N's chains
=======  ======  ========  ===================================

The flops of a domain are split into its chains by height, and each chain runs
as a serpentine through its band. A synchronizer's first stage is always
followed in its chain by its second stage, so that the first stage drives
nothing else and no chain ends on it.

In the shift mode the reset synchronizers are bypassed, so each reset runs
from its port through its whole tree within one functional period (7.14 ns
for ``core_rst_n``). The functional constraints never time that path, so a
stage after the trees reads the shift constraints and repairs it with a
margin of 0.5 ns for the routed wires. Before that stage the lane's tree
missed by 0.80 ns and the top's by 1.88 ns.

Spare cells
-----------

The block must be able to take a metal-only fix after tape-out, so both
levels carry spare cells, in clusters spread evenly over their standard-cell
rows. The placement stage adds them after global placement and scan
stitching, so the spare flip-flops stay off the chains. A cluster holds the
cells that a small logic fix needs. Every input is tied to one of the
cluster's two tie cells, except the flip-flop's clock, and every output is
left open:

==================  ==================  ==================================
cell                master              inputs
==================  ==================  ==================================
``spare_N_low``     ``sg13g2_tielo``    drives the next four cells (7 pins)
``spare_N_inv``     ``sg13g2_inv_1``    ``A`` low
``spare_N_nand2``   ``sg13g2_nand2_1``  ``A``, ``B`` low
``spare_N_nor2``    ``sg13g2_nor2_1``   ``A``, ``B`` low
``spare_N_flop``    ``sg13g2_dfrbp_1``  ``D``, ``RESET_B`` low, ``CLK`` on
                                        ``core_clk``
``spare_N_high``    ``sg13g2_tiehi``    drives the last three cells (7 pins)
``spare_N_a21oi``   ``sg13g2_a21oi_1``  ``A1``, ``A2``, ``B1`` high
``spare_N_mux2``    ``sg13g2_mux2_1``   ``A0``, ``A1``, ``S`` high
``spare_N_buf``     ``sg13g2_buf_1``    ``A`` high
==================  ==================  ==================================

Two tie cells are used because the library's fanout limit is 8. The
flip-flop is held in reset, and its clock pin is joined to the net of the
level's ``core_clk`` port before the tree is built, so the tree builder puts
it on a leaf like any other register. A metal fix that uses it then changes
no load in the tree. A cluster is 32.16 um of one row, or 121.6 um2.

Every spare cell and tie net is marked dont_touch, so that no repair sizes,
buffers or removes them. The tree builder stops on a dont_touch clock sink
(ODB-0370), so the flip-flops are marked only once the trees are built, and
the other spares and the tie nets at placement.

Size and spacing
~~~~~~~~~~~~~~~~

We size the spares from what a metal fix is expected to need, about 1% of a
level's cells. They are not there to fill area.

The lane has about 20,000 placed cells after its trees, so it needs about
200 spare cells, or 22 clusters. Its rows cover 809,700 um2, which gives one
cluster for every 36,800 um2, a pitch of about 190 um. We use a grid of
180 um by 170 um, which puts 8 columns across the core's 1,410 um and 4 rows
across its 688 um. The SRAMs and their halos take 8 of the 32 points, which
leaves 24 clusters (216 cells, 2,918 um2 or 0.6% of the lane's cell area).
After the trees, half of the lane's cells are within 74 um of a cluster's
centre, 99% within 137 um and all within 174 um.

The top has about 32,000 standard cells of its own, so it needs about 320
spare cells, or 36 clusters. Nearly all of them lie in the top column east
of the lanes (31,796 of 32,162 in the routed top-20). The rest are port
buffers in the west strip and a few cells in the channels between the lanes,
which are only a few rows deep. We use a grid of 240 um by 240 um over the
whole core. No point falls in those narrow rows, so every cluster is in the
top column, 4 across it and 12 from south to north. The report FIFO SRAMs,
the templates SRAM, their halos and the keep-out take 9 of the 48 points,
which leaves 39 clusters (351 cells, 4,740 um2). At placement, half of the
column's cells are within 97 um of a cluster's centre and 95% within 156 um.
The farthest are the report FIFO's cells in the channel between its two
SRAMs, up to 344 um away, because the grid has no point in that channel.

The grid starts half a pitch from the core's lower left corner. A point is
used only where a row under it has room for the whole cluster and no
placement blockage covers it, so that no cluster lands on an SRAM, its halo,
a lane or the keep-out. The cluster runs east along the row from the point,
and the detailed placer then makes it legal. The pitch is set in each level's
setup as ``spare_pitch``.

Revision tie pairs
~~~~~~~~~~~~~~~~~~

The revision field of the ``ID`` register comes from eight pairs of tie
cells, ``u_apb_regs.g_revision[i].u_bit.u_high`` (``sg13g2_tiehi``) and
``u_apb_regs.g_revision[i].u_bit.u_low`` (``sg13g2_tielo``) for i = 0 to 7.
Only one cell of each pair drives the register's read logic, and a metal fix
changes a bit by moving that wire to the other cell. The placement stage
groups every other tie cell of the design by its loads, but it leaves these
16 alone. It puts each pair's unused cell on the site beside the used one and
fixes both (FIRM), so that the change is a short Metal1 and Metal2 edit.
Global placement puts all pairs on about the same spot, so each pair takes
the next free sites along its row, one site apart from the one before. Both
cells and both nets are marked dont_touch and kept through every later
stage. The pattern of these instances is set in the top's setup as
``tie_pairs``.
