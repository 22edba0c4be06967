Lane: first placement of the RTL
================================

The lane's RTL at 64 samples (16,120 cells, 4,539 flip-flops) went through
synthesis, the floorplan at the plan's size (core 1,330.08 by 650.16 um), the
power grid, scan replacement, global placement and stitching, repair and
detailed placement. At that point ``lrx_lane`` did not elaborate, because the
abort bit was not yet declared in ``lrx_threshold`` and ``lrx_correlator``,
so this run used a copy of the RTL in the build folder with that bit added as
a plain register beside the pad flag.

Tie cells
---------

The repair step reported::

    [INFO RSZ-0042] Inserted 3999 tie sg13g2_tiehi instances.

Every ``sg13g2`` flip-flop has a reset pin, so each of the 3,999 flip-flops
without a reset ties ``RESET_B`` high. ``repair_tie_fanout`` put one tie cell
at every load, and its ``-max_fanout`` option changed nothing. That was 29,000
um2, 6.7% of the lane's cells. The place stage now removes the synthesized tie
cells and places one tie cell for each group of eight neighbouring loads
(``cluster_ties`` in the place stage), which gave 500 cells for the same
loads.

Density
-------

With the ties grouped, the floorplan check still failed::

    FAIL  utilization: cell density    60.5% beside the SRAMs, at most 60%

That is before the clock tree and hold repair, which add about 5%. We
enlarged the lane to a core of 1,372.8 by 665.28 um (outline 1,374.72 by
672.84 um), and the top's outline followed. The derivation is in the
floorplan document, Lane partition.

Timing repair at placement
--------------------------

With buffering allowed, ``repair_timing`` reached WNS +0.016 ns. Sizing and
pin swaps alone (``-skip_buffering``) reached +0.116 ns with 31 um2 less
area, so the place stage repairs by sizing only and leaves buffering to the
repair after the tree.

==========================  =========  =========  ==========  ==========  =========
run                         core (um)  WNS (ns)   hold (ns)   cells um2   density
==========================  =========  =========  ==========  ==========  =========
one tie cell a load         1,330x650  +0.044     -0.452      462,022     64.2%
ties in groups of eight     1,330x650  +0.044     -0.452      435,213     60.5%
larger outline              1,373x665  +0.016     -0.462      435,296     56.6%
sizing only at placement    1,373x665  +0.116     -0.462      435,265     56.6%
==========================  =========  =========  ==========  ==========  =========

Slack is at the slow corner with ideal clocks, scan flip-flops, clock gates,
5% derates and the setup uncertainty. Hold is not repaired before the tree,
and nothing was routed, so overflow and DRC were not measured. The worst
paths left (+0.116 ns) are the correlator's partial sums behind the fan-out
of the record's code, the capture's write data and the marker alignment's
record index behind the rx reset copy. They leave no margin for the tree.
