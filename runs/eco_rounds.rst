Two ECO rounds, element names and the runs lane-17 and top-12
=============================================================

Flow of commit ``30db176``; the frozen RTL of commit ``f1e3f7b``.

What changed
------------

- Synthesis maps every array that elaborates as a memory to registers right
  after elaboration, before the generic memory passes can merge its words. The
  lane's ``partial_group[4][4]`` had been packed into two words of 96 bits, so
  that 124 flip-flop names pointed at other elements than the RTL's and the
  sign-off ``rtl`` check failed (lane-16). With the change the ``rtl`` check
  alone passed on the lane's floorplan netlist, and then in the full run of
  lane-17. Reading the RTL with ``--no-implicit-memories`` was tried first and
  left 15 registers differing (one-bit arrays such as ``history_first[4]``
  came out with their indices reversed).
- The ECO stage removes chains of three or more single-fanout ``rebuffer``
  cells before it repairs (a last buffer that drives several loads stays).
  Top-11's two worst paths each ran through such a chain, of 35 and 37 cells,
  about 4 ns, between gates about 10 um apart. Removing them in the global
  routing stage was tried twice and dropped: outside incremental routing the
  global router crashed on the net removal, and inside it the merged net's
  route estimate read -15.3 ns on the lane.
- Electrical repair (placement, global routing, ECO) runs with ``test_mode``
  free of its case analysis. Held, its net has no slew, so neither
  ``buffer_ports`` nor ``repair_design`` buffered it; all six of top-11's
  slew misses (up to 3.39 ns against 2.51) were its eleven loads across the
  die.
- The ECO stage gives each size-1 gate on a failing path that drives 30 fF
  or more an ``sg13g2_buf_8`` for its whole net, since repair's rebuffering
  fails on extracted nets (RSZ-0075) and gates such as ``sg13g2_o21ai_1``
  have no larger size (top-11: 70 fF on one, 0.61 ns plus 0.18 ns of setup
  time from its slow edge).
- The ECO stage runs twice, the second round on the extraction of the first,
  because the first round's new buffers are repaired on estimates: top-11's
  four or five capacitance misses (up to 356 fF against 300) were buffers on
  the long nets to the lanes.
- ``make views`` writes the hand-off views of both levels, and the routed top
  gets its own abstract and timing views (``views-top``).

Trial on top-11's routed database
---------------------------------

The ECO stage was rerun on top-11's ``6_2_route`` database in a separate
checkout, then ``signoff run --only slack,electrical``:

==========================================  ==========  ===================  ===================
                                            top-11      chains removed       all of the above,
                                                                             two rounds
==========================================  ==========  ===================  ===================
sign-off setup, func slow (ns)              -0.667 (37) -0.490 (36)          -0.211 (40)
slew / capacitance misses, slow             6 / 5       6 / 4                0 / 0
==========================================  ==========  ===================  ===================

This trial is not a run of the committed flow (its netlist is the former
synthesis), and its figures are not in ``runs.csv``.

Results
-------

==========================================  ==============  ==============
figure                                      lane-17         top-12
==========================================  ==============  ==============
synthesized cells                           15,560          23,977
WNS at placement, ideal clocks (ns)         -1.026          -2.663
WNS after the trees (ns)                    -0.051          -1.674
WNS at global route (ns)                    -0.024          -1.343
rebuffer cells removed by the ECO           8               121
weak gates buffered by the ECO              0               7
flow's final setup, slow (ns)               +0.584          -0.852
sign-off verdict                            PASS (28)       OPEN (29 passed)
sign-off setup, func slow (ns)              +0.657          -0.657 (78)
sign-off hold, fast (ns)                    +0.072          +0.019
sign-off shift setup, slow (ns)             +1.19           +5.66
slew / capacitance misses                   0 / 0           0 / 0
IR drop (VDD)                               0.092%          0.124%
DRC, LVS, antennas                          clean           clean
power (mW)                                  25.86           158.97
==========================================  ==============  ==============

The sign-off figures are those of ``signoff run signoff/NAME.toml --record``
on each level (``runs/signoff.csv``). Lane-17 reads SIGNOFF PASS; the top's
check of levels therefore passes too.

Top-12's one open item is setup in the functional mode at the slow corner:
78 endpoints, 26.7 ns in all, all in the fitter's M-step. The worst path runs
from ``step13_variance`` through the leading-one search, the normalising
shift and the log lookup to ``log_p_file``: about 40 gates and 6.9 ns of
data path in one cycle, with the capture clock 0.32 ns ahead of the launch.
Top-12 was placed 0.54 ns worse than top-11 before the trees, from a netlist
that differs only in its flip-flop names and 120 cells, and the same ECO
stage that took top-11's database to -0.211 ns left top-12 at -0.657 ns: the
path has no margin for placement noise. Three flows (top-10, top-11, top-12)
have missed it; a register stage in that M-step path, inside the EM
iteration's budget of 160 cycles, is the change that the reports call for.
