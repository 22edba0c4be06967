Lane: outline after the trees
=============================

The lane's RTL grew from 15,130 to 15,727 cells (4,969 flip-flops) while the
flow was brought up. On the outline of the first placement record (core
1,372.8 by 665.28 um) the lane then placed at 447,382 um2 and, after the
clock trees and hold repair, held 488,946 um2 of cells::

    stage 5_cts: WNS 0.001 ns, TNS 0.000 ns, hold 0.029 ns, cells 488946 um2, macros 141700 um2

That is 64.6% of the area beside the SRAMs, against about 60% after repairs.
The trees and hold repair add 9% to the placed cells, not the 5% that the
first estimate assumed. The core is now 1,410.24 by 687.96 um (outline
1,412.16 by 695.52 um), and the top's outline grew with it to 2,182.56 by
2,887.92 um.

==============================  ==============  ==============
lane                            1,373 x 665 um  1,410 x 688 um
==============================  ==============  ==============
cells at placement (um2)        447,382         447,417
density at placement            59.1%           55.0%
cells after the trees (um2)     488,946         488,627
density after the trees         64.6%           60.0%
WNS after the trees (ns)        +0.001          +0.007
hold after the trees (ns)       +0.029          +0.031
==============================  ==============  ==============

The top's utilization on the plan's definition is 50.4% at placement, and
will be about 54% once its own trees are built. Timing is with placement
parasitics and nothing was routed, so overflow and DRC were not measured.
