Fitter fence (top-12f)
======================

The README of top-12 said the fitter's cells spread along the lanes' east
edges, and all of top-12's worst paths were in the fitter. We drew the placed
top with the fitter's cells in colour (``make picture-fitter``) and tried an
exclusive fence for it. Run top-12f is top-12's netlist and lane views with
the fence, rerun from the floorplan to global routing in a scratch build. It
is a trial of the floorplan, not a candidate for sign-off.

Where the fitter sits
---------------------

Synthesis is flat, so only registers keep the ``u_fitter`` name. A gate was
counted as the fitter's when everything it feeds belongs to the fitter: about
21,000 cells and 423,000 um2, most of the top. The registers that take each
lane's window signals sit at that lane's pins, so the full bounding box
always spans the die (849 x 2,703 um). 90% of the fitter's cells lay in
698 x 1,255 um, at about 49% cell density, which is the design's density. The
pipeline was not stretched between the window pins and the report FIFO
(doc/top_fitter_before.png).

The fence
---------

Every ``u_fitter`` register and the gates that feed only them (18,012 cells)
went into an exclusive region east of a 40 um strip for the lane-side
registers, 30 um above the report FIFO, in 14 bands of 20 rows with 4-row
channels for repair and clock buffers, which the legalizer keeps out of a
fence (doc/top_fitter_after.png). The top's floorplan check passed on it.

.. list-table::
   :header-rows: 1

   * - stage
     - top-12 WNS / TNS (ns)
     - top-12f WNS / TNS (ns)
   * - 4_place
     - -2.663 / -195.5
     - -2.278 / -206.9
   * - 5_cts
     - -1.674 / -119.2
     - -1.468 / -120.3
   * - 6_1_groute
     - -1.343 / -98.1
     - -1.637 / -174.2

Wire of the worst paths (half-perimeter, placement estimates):

.. list-table::
   :header-rows: 1

   * - path
     - top-12, 4_place
     - top-12f, 4_place
     - top-12, 6_1_groute
     - top-12f, 6_1_groute
   * - ``step13_variance`` to ``log_p_file`` and ``step14_*``
     - 3,410 um
     - 3,268 um
     - 1,903 um
     - 2,372 um
   * - ``u_mult_2.sum_row`` to ``product``
     - 979 um
     - 1,035 um
     - 882 um
     - 1,153 um
   * - ``acc_r`` to ``acc_r``
     - 959 um
     - 766 um
     - 938 um
     - 1,021 um

Diagnosis and decision
----------------------

The fence helped at placement and lost at global routing, where repair had
to put its buffers outside the bands. The step13 path's only long wire is
the log table's output, driven by a size-1 gate to the four ``log_p_file``
copies and ``step14_log_v`` (about 460 um), and that stays long inside the
fence. The multiplier and accumulator paths are 24 gates over nets of about
40 um, so they are logic depth, not distance. The fence was therefore taken
back out, and the fitter's paths were fixed in the RTL instead (record
``fitter_path_split.rst``). A tighter first fence (12 bands, run at a
density of 0.72) reached only -2.693 ns at placement, because repair stopped
after 351 resizes.

The per-path slacks behind the wire figures were read with placement
estimates, not the global routes' parasitics.
