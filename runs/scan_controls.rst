Scan enable left unbuffered
===========================

The first global routing of the top warned::

    [WARNING GRT-0281] Net scan_en has a large fanout of 4737 terminals.

Both modes hold ``scan_en`` and ``test_mode`` by case analysis, so the repair
steps took their nets as constants and built no tree for them. A net of
4,737 loads breaks the library's fanout limit of 8 and would fail sign-off's
electrical check, and shift-mode hold on the scan paths went unrepaired. The
flow first lifted the case analysis on both ports when it loaded a stage and
timed them as inputs of core_clk with no delay (``free_scan_controls``), as
the closing notes advise. Sign-off still reads the committed constraints with
their case analysis.

With ``test_mode`` free, the reset bypass in ``lrx_reset_sync`` opened a path
from the ``core_rst_n`` port, with its functional budget of 4.2 ns, through
the whole reset tree of the lane, which no mode times that way::

    -0.008     5  core_rst_n -> u_marker_align.pad_left

``test_mode`` has only two loads in the lane and seven at the top, so it needs
no tree. The flow now lifts the case analysis on ``scan_en`` alone.

=============================  ==========  ==========
lane                           before      after
=============================  ==========  ==========
repair buffers at placement    1,291       2,188
cells at placement (um2)       447,417     453,968
cells after the trees (um2)    488,627     495,179
density after the trees        60.0%       60.8%
WNS after the trees (ns)       +0.007      +0.007
=============================  ==========  ==========

The tree of ``scan_en`` costs the lane about 6,500 um2. At the top the
repair inserted 3,143 buffers in place of 2,050. Shift-mode hold was
then checked on the lane's database with trees, against the shift
constraints: worst hold +0.03 ns, worst setup +0.56 ns at the slow corner,
with placement parasitics.
