Fitter paths split in the RTL (top-13)
======================================

Top-12 missed setup at the slow corner by 0.657 ns at sign-off, on 78
endpoints, and read -1.343 ns at global routing. The report's worst groups
at global routing were all in the fitter:

.. list-table::
   :header-rows: 1

   * - group (top-12, 6_1_groute)
     - slack (ns)
   * - ``step13_variance`` to ``step14_log_v``, ``log_p_file``, ``step2_seed``
     - -1.113, -1.059, -1.055
   * - ``u_mult_2.sum_row`` to ``product``
     - -0.981
   * - ``acc_r`` to ``acc_r`` (the M-step accumulate)
     - -0.900
   * - ``issue`` to ``ring_e``
     - -0.819
   * - ``step13_variance`` to ``step14_k_seed_sq``, ``step14_k_seed``
     - -0.761, -0.649
   * - ``mtime`` to ``height_delay``
     - -0.526
   * - ``issue`` to ``ring_d``, ``acc_q`` to ``step1_r``, ``fill_level`` to ``u_init.keep_level``
     - -0.255, -0.239, -0.209

The worst path ran from ``step13_variance`` through the leading-one search,
the normalising shift and the log lookup to ``log_p_file`` and
``step14_*``: about 40 gates and 6.9 ns in one cycle. The log table was
shared with the normalisation of P at offset 1, so its index mux was on the
path too. Three flows had missed it, and top-11 and top-12 differed by
0.54 ns from placement alone.

Changes
-------

One RTL revision (fitter, deskew), bit-exact: the model and every case are
unchanged and all twelve bench runs pass with 160 cycles an iteration and
960 a fit.

- Offset 13 does only the leading one of v and its shift, into a register.
  Offset 14 reads the seeds and log2 v from a copy of the reciprocal table
  of its own. The cycle is made up after q: q moves to M2 at offsets 15 to
  18, where M2 was idle, a u^2 goes to M1 at 18, a u to M2 at 19 to 22, and
  the width gets its own copy of the exponential table (doc units, Fitter).
- log P is read from its file a cycle early (``mtime`` to
  ``height_delay``), the leading one of P is found at offset -1, and that of
  the E-step's sum beside its register.
- 16 P - Q is formed beside Q - 16 P, so offset 0 needs no negation.
- ``issue`` picks the stepped ring entry after the adders.
- ``u_init``'s keep level and the deskew's age increment take their
  subtractions off the path.
- The top's synthesis skips the generic ABC pass, which had left the
  fitter's prefix adders as chains of 20 gates or more (about 0.5 ns at the
  slow corner, +0.6% area).

At zero wire after ``repair_design`` the worst fitter group went from
-0.70 ns to +0.67 ns. The 32-bit accumulate stays a one-cycle loop.

Results
-------

Run top-13 is the top's whole flow on this RTL around lane-18; top-14 is
top-13 with a third ECO round (below).

.. list-table::
   :header-rows: 1

   * - stage (WNS / TNS in ns, slow corner)
     - top-12
     - top-13
     - top-14
   * - 4_place
     - -2.663 / -195.5
     - -2.302 / -167.2
     - same as top-13
   * - 5_cts
     - -1.674 / -119.2
     - -0.525 / -8.8
     - same
   * - 6_1_groute
     - -1.343 / -98.1
     - -0.653 / -19.2
     - same
   * - final (flow's extraction)
     - -0.852 / -42.7
     - -0.193 / -0.7
     - +0.056 / 0
   * - sign-off, setup
     - -0.657 (78 endpoints)
     - -0.038 (1 endpoint)
     - +0.172
   * - sign-off, hold (fast)
     - +0.019
     - +0.065
     - +0.065

The step13 groups left the report. At global routing the worst groups of
top-13 were the E-step's exponent ring (``ring_e`` to ``ring_e``, -0.598 ns)
and the multipliers' operand selects (``select_6`` to ``u_mult_2``,
-0.438 ns). The criterion set before detailed routing, -0.36 ns at global
route, was missed by 0.29 ns; the run went on to routing because the ECO
rounds had recovered 0.5 ns or more in every earlier top run.

Top-13's sign-off missed by 0.038 ns on ``select_6`` to
``u_mult_2.sum_row[18]``. Its report showed an ``sg13g2_a22oi_1`` driving
100 fF with a 1.3 ns slew (1.05 ns) on that path. The ECO stage's
weak-driver rule only looked at paths that still failed after setup repair,
on its estimates, and the second round's estimate read +0.120 ns. The top's
ECO stage now takes a third round (``flow/lib/eco_fix.tcl``) that reads the
second round's extraction, buffers such drivers first and repairs after
them: one buffer and one resize, and top-14 signs off at +0.172 ns.

Top-13's ``rtl`` check also failed: synthesis ties ``sum_seed[9]`` to 1
(every reciprocal seed lies between 514 and 1020) and recodes
``u_mult_2.sum_row[4:0]`` under other names, so 17 registers fed by them
could not be matched. They are listed under ``[[retimed]]`` in the top's
sign-off configuration, and their fan-out rests on the random runs there.

The placement record ``fitter_fence.rst`` has the fence that was tried and
taken out.
