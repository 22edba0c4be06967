Parasitics of each corner (lane-18, top-13)
===========================================

The flow extracted once with the kit's rules and wrote one SPEF whose
``C_UNIT`` carried the slow corner's capacitance factor of 1.12. That SPEF was
read at every corner: by the ECO stage's hold repair, by the routed
partition's Liberty views (which the top's sign-off reads at the lane
boundary), by the project's flat timing and in the hand-off. The sign-off
command scales the same extraction by corner (slow 1.12, typ 1, fast 0.88),
so hold at the fast corner was judged on more capacitance than the corner
has, optimistic exactly where hold is thinnest.

Change
------

``write_corner_spefs`` (flow/lib/parasitics.tcl) sets the cut resistances of
the kit's technology LEF, extracts once and writes ``STAGE_slow.spef``,
``STAGE_typ.spef`` and ``STAGE_fast.spef`` with ``C_UNIT`` 1.12, 1 and 0.88.
Both ECO rounds read the slow SPEF for the slow corner and the fast one for
the fast corner, so setup is repaired on the first and hold on the second.
Each routed Liberty view is written in a session of its own on its own
corner's SPEF, from constraints without ``set_driving_cell``. ``make views``
hands over a SPEF a corner, and ``flat_timing`` fails when a corner's SPEF
is missing.

Before and after on the lane
----------------------------

On lane-17's routed database (flow's own timing, one corner a session):

.. list-table::
   :header-rows: 1

   * - database and parasitics
     - fast hold (ns)
     - slow setup (ns)
   * - lane-17, old SPEF (1.12) at the fast corner
     - +0.054
     - +0.584
   * - lane-17, sign-off's fast SPEF
     - +0.046
     - +0.584
   * - lane-17 rerun from 6_2_route with per-corner SPEF
     - +0.050
     - +0.584

The old SPEF read fast hold 8 ps better than the fast corner's own. With the
fast SPEF the first ECO round found five hold endpoints and added five
buffers; the second changed nothing. The lane's fast Liberty moved by up to
-90 ps on its output arcs (``mark_ready`` clock-to-output 0.977 to 0.951 ns),
and its clock tree's latency from 0.776/0.596 to 0.750/0.576 ns (max/min).

lane-18, the lane rebuilt from the current RTL with this flow, signs off
with setup +0.644 ns and hold +0.073 ns (sign-off run of lane-18).

The top
-------

Top-13 and top-14 were built with per-corner SPEF throughout, the lane's
views of lane-18 included. Hold at the fast corner in sign-off went from
+0.019 ns (top-12) to +0.065 ns (top-14), and in the shift mode +0.065 ns.
The project's flat check, now on each corner's own SPEF of both levels,
reads hold of at least +0.052 ns in both modes at both corners. Its setup at
the slow corner in the functional mode misses by 0.062 ns on the report
stream's ``rpt_ready`` input, which the top's own sign-off meets by
0.172 ns (listed in the pending file with its cause).

Trial top-15t took top-14's second ECO round again through the third with
the core-clock input budgets (``rpt_ready``, ``shot_trig``) 0.25 ns tighter,
so that repair would see the flat check's reference. Repair stopped at
-0.071 ns against the tighter budget (four resizes), and the flat check read
-0.059 ns: the path is ten gates of the report FIFO's level and ready logic
after ``rpt_ready``, so sizing cannot recover it. The change was not kept;
the fix is in the RTL.
