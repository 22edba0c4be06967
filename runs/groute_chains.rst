Rebuffer chains at global route (top-20, lane-19, top-21)
=========================================================

In top-20 the global-route stage read -0.734 ns where the trees had read
-0.026 ns. Its setup repair had strung 38 ``rebuffer`` cells in series on
the E-step's ring step (``ring_d[0][0]`` to ``ring_e[3][7]``), each buffer
a few microns from the next. The first ECO round removes such chains, so
the final timing met, but the stage itself did not reach its criterion of
5% of the period (-0.36 ns) with the trees built.

Fix
---

The stage now removes every chain of three or more single-fanout
``rebuffer`` cells right after its setup repair, with the same procedure
as the ECO rounds (``remove_rebuffer_chains`` in ``flow/lib/common.tcl``),
routes every net again, and repairs setup once more without buffering.
Hold repair and the incremental bracket around the detailed placement
follow as before.

The first try removed the chains inside the router's incremental bracket,
so that only the merged nets would be routed again. On the top-20
database the OpenROAD process grew to 44 GB during the removal and was
ended by the kernel's out-of-memory killer::

    rebuffer chain of 38 after _32591_
    Out of memory: Killed process 16778 (openroad.bin) total-vm:47345560kB, anon-rss:44297040kB

Routing every net again costs about a minute at the top, so that is what
the stage does now.

Results
-------

The same top-20 database (``5_2_shift.odb``) through the new stage, then
the new runs lane-19 and top-21, which hold this change with the spare
cells and the ID register:

==========================  =========================  ================  ==================
run                         chains removed             WNS at global     worst endpoint
                                                       route (ns)
==========================  =========================  ================  ==================
top-20, old stage           none                       -0.734            ``ring_e[3][7]``
top-20, new stage           one of 38 cells            -0.364            ``wr_ready``
lane-19                     none                       -0.323            (lane)
top-21                      one of 3 cells             -0.248            ``acc_r[3][27]``
==========================  =========================  ================  ==================

On top-20's database the new stage missed the criterion by 7 ps. The path
left is the report stream's ``rpt_ready`` input through two ``or4_1``
gates into the report FIFO's ``wr_ready``, whose clock arrives 0.48 ns
before the mean that the port budget counts from. Top-21 meets the
criterion with 0.11 ns to spare, and its final timing reads +0.226 ns.

Top-21 read -0.554 ns after its trees, where top-20 had read -0.026 ns:
one wire from the fitter's ``height_delay[0][17]`` logic to its register
870 um away was left bare (0.183 pF, 2.34 ns of slew), because the tree
stage's own chain removal takes out both buffers of a two-buffer chain and
its repair after that does not buffer. The global-route stage buffered it
again. The tree stage was not changed.
