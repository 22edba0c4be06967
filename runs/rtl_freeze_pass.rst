RTL freeze pass
===============

lane-16 and top-11 rebuilt both levels from the frozen RTL with the fixes
that the sign-off runs of lane-15 and top-10 called for. The lane reached
GDS and a full sign-off run. The top reached GDS too, and the sign-off
command's slack, electrical and clocks checks and the project's flat checks
ran on it. Its full sign-off run was not made in this pass.

Causes and fixes
----------------

Sign-off read the top's APB read path 0.5 ns worse than the flow's own
extraction (-0.796 against -0.29 ns on the same database). The two SPEF files
differ in one line::

    *C_UNIT 1.12 PF      (sign-off)
    *C_UNIT 1 PF         (flow)

Sign-off scales the nominal extraction rules by 1.12 for the slow corner.
The flow's SPEF and its wire estimates now carry the same factor, and a new
stage (6_3_eco) extracts the routed database, repairs slew, capacitance,
setup and hold on those parasitics, and routes again only the nets of cells
that were added, resized or moved. In the lane it changed 4 cells and
8 nets.

The APB core read mux decoded the word index and gathered about 40 sources
in one cycle. The index is now decoded into registered select bits a cycle
earlier.

The top's five SRAM clock pins arrived 1.3 ns before every register of both
levels, because the tree builder gave them a short tree of their own. They
now join the nearest leaf of the register tree after the builder. On the
tree databases the skew across the hierarchy went from 1.57 to 0.50 ns::

    core_clk  top SRAMs         5   2.870   2.964   0.094                    pass
    core_clk  all levels    19615   2.741   3.237   0.496               0.8  pass

The templates SRAM's tied BIST inputs broke their slew limit, because their
tie cell was grouped with flops far away. An SRAM's tied pins now get their
own ties along its pin edge.

In shift mode ``core_rst_n`` reaches every core flop of both levels through
the bypassed synchronizers, which one core period cannot cover (-2.26 ns
flat on the tree databases). It is now bounded to 20 ns at the top and on the
flat path, and to 8 ns in the lane, the lane's limit for a delay bound.

The top outline was recomputed from the routed areas of lane-15 and top-10
for 52% (floorplan and clocking, Top, Outline) and is 2,287.20 by 2,974.86 um.

The lane's ``rtl`` item
-----------------------

One clock gate for each correlator code copy left the figure unchanged
(124 of 4,641 registers). The cause is a naming mismatch. The flow's
synthesis maps the unpacked array ``partial_group[4][4]`` as two 96-bit
words, so the netlist holds ``partial_group[0][0..95]`` and
``partial_group[1][0..95]``, while the RTL's ``partial_group[1][k]`` is
another group's bit. Declaring the array packed aligns the names, but the
one lane run tried with it placed at -3.5 ns on the correlator's first adder
row, so it was not taken and the item stays open.

Results
-------

==========================================  ==============  ==============
figure (slow corner)                        lane-15         lane-16
==========================================  ==============  ==============
WNS at placement (ns)                       not recorded    -0.402
WNS at global route (ns)                    -0.290          -0.095
sign-off setup slack (ns)                   +0.324          +0.579
sign-off hold slack (ns)                    +0.024          +0.023
cell area (um2)                             503,402         506,406
sign-off verdict                            OPEN (rtl)      OPEN (rtl)
==========================================  ==============  ==============

==========================================  ==============  ==============
figure (slow corner)                        top-10          top-11
==========================================  ==============  ==============
WNS at placement (ns)                       -1.306          -2.121
WNS after the trees (ns)                    -0.646          -1.051
WNS at global route (ns)                    -0.887          -1.431
hold at global route (ns)                   +0.051          +0.079
cell area at global route (um2)             612,756         626,396
utilization at global route                 55.8%           51.9%
cells changed by the ECO stage              no such stage   94
sign-off setup slack (ns)                   -0.796 (92)     -0.667 (37)
sign-off hold slack, fast corner (ns)       +0.044          +0.037
sign-off slew / capacitance misses          21 / 26         6 / 5
skew across the hierarchy, routed (ns)      not run         0.740
flat setup, func slow (ns)                  not run         -0.783
==========================================  ==============  ==============

The top's misses are the fitter's own logic (the multiplier's carry-save
rows, ``log_p_file`` and the E-step ring). The placement picture shows the
fitter's cells spread along the full height of the lanes' east edges, about
2 mm, because every lane's readout pins pull on them. A region for the
fitter's EM core is the next step. The top's ECO stage took setup from
-0.938 to about -0.7 ns on the flow's own extraction and removed the APB
read path from the misses.

Full sign-off run of top-11
---------------------------

``signoff run signoff/lrx_top.toml --record`` on the routed top-11 (flow of
commit ``53e6b71``, lane views of lane-16) reads SIGNOFF OPEN: 27 checks
passed, among them drc (0 violations, 1,271 s), lvs (12 of 12 items), antenna,
routing, ir (0.148% on VDD, 0.143% on VSS), equiv, rtl, gatesim, crossings,
clocks and power (159.3 mW, of which 103.5 mW in the SRAMs and the lanes'
macros); frozen, rebuilt, faults and record have nothing to judge (record
wrote the top's first figures to ``runs/signoff.csv``). Open: slack (setup
-0.667 ns on 37 endpoints at the slow corner; hold +0.037 ns at the fast
corner), electrical (6 slew and 5 capacitance pins at the slow corner) and
levels (the lane's report reads OPEN). Wire length 2.41 m (73 mm of it on Metal5 and TopMetal1), 31,726 placed
cells.

The worst paths of that run, read from its setup report: step13_variance to
step14_v and acc_r to step1_r each pass through a chain of single-fanout
``rebuffer`` cells (35 and 37 of them, about 4 ns) between gates about 10 um
apart, which setup repair at global routing strung. Five more such chains
(13, 7, 4, 3 cells) stand elsewhere in the fitter. The flow's ECO stage,
rerun on top-11's routed database with the chains removed first, took the
flow's own final setup from -0.783 to -0.635 ns; the next worst path
(step13_variance to step14_k_seed_sq, about 30 gates) ends on a
``sg13g2_o21ai_1`` driving 70 fF to a flop far from its logic.
