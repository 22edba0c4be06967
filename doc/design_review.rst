Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below has
the case that fails, its severity, the fix now in the specification (or the
reason for none), and the test or run that covers it. Runs are named as in
the verification plan (``verification.rst``). The findings B1 to B3 and O1
to L5 came from the first round on the plan. C1 to C6 came from a second
reading of the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - An echo at word 4,093 of a 4,096-word record needs samples up to
       word 4,098, which are discarded, and echoes in the first
       ``cfg_pre_words`` words need samples from before the record.
     - high
     - Marker alignment sends flagged padding words at the baseline after
       the last word, and no candidate starts in them. At release the
       capture history is filled with padding.
     - bench run ``edges``
   * - O2
     - Banks changed hands only at record ends, so the last windows of a
       burst were never offered and one saturated lane left the fitter
       idle.
     - medium
     - A non-empty write bank is handed over whenever the read side is free
       and no window is being written.
     - bench runs ``burst`` and ``workload``
   * - O3, L4
     - Configuration written over APB reached the lanes in mid-record, so a
       shorter record length could be missed by the end test.
     - medium
     - Each lane loads ``cfg_*`` on ``mark_release``. A ``presetn`` reset
       leaves the shadows, and the register file is sent again when it ends.
     - bench run ``config``
   * - O4
     - A lane 200 ppm slow sees its next marker inside the current record,
       took it as data, and the other lanes timed out.
     - medium
     - A marker inside a record ends it early, is counted as a short record
       and is held as the next shot's marker.
     - bench run ``workload`` (the slowest lane ends three records early)
   * - L1
     - A shot whose markers never arrive stayed queued and shifted every
       later record's sequence number and code. A trigger held high across
       reset queued a shot.
     - high
     - A queued shot unanswered ``cfg_marker_wait`` cycles after its
       trigger is retired and counted. The trigger edge register resets
       to 1.
     - bench run ``markers``
   * - L2
     - The lane's reset pipeline register, as a scan flip-flop, cleared the
       lane's core flops during shift.
     - high
     - The register sits in ``lrx_reset_sync`` and is bypassed in
       ``test_mode``.
     - scan shift simulation (own script, after stitching)
   * - L3
     - An rx reset of one lane in mid-record renumbered the following words
       and ran the record past the next marker.
     - high
     - The core copy of the rx reset ends the open record, discards the
       partial window, counts the abort and returns marker alignment to
       discarding.
     - bench run ``resets``
   * - L5
     - A core-side APB access during a core reset was never acknowledged,
       so ``pready`` stayed low.
     - medium
     - During a core reset such accesses complete at once with ``pslverr``.
       The pclk copy of the core reset is taken from the core's released
       reset.
     - bench run ``resets_core``
   * - B1
     - The lanes were packed to 72% while the top column was 28% full.
     - high
     - Lanes are sized from their contents at about 60% cell density after
       repairs, and the outline follows.
     - floorplan check in CI, placement runs
   * - B2
     - With two-cycle multiplies an EM iteration took about 175 cycles.
     - medium
     - The E-step updates exponents incrementally, carries weight and width
       in the exponent and uses one exponential table with no multiply
       before normalization. Reciprocals use a table and one Newton step.
     - bench run ``workload`` (``em_iteration_cycles``)
   * - B3
     - In shift mode a pclk register feeding a core shadow register needed
       about 2.3 ns of hold across the tree insertion difference.
     - medium
     - Every crossing keeps its maximum delay and hold false path in the
       shift constraints.
     - ``signoff --early`` in both modes
   * - C1
     - Padding words at the baseline entered the threshold's 64-sample sums,
       so the MAD collapsed at each record start (2.5 instead of 8 with
       sigma 10) and noise opened windows.
     - high
     - Padding words update neither the histories nor the running sums. The
       mean and MAD hold until the next real word.
     - bench run ``edges``
   * - C2
     - With ``cfg_pre_words`` 2 an echo peaking 6 words after a candidate
       fell in the blind end of the window being written and was lost
       without a count.
     - medium
     - A candidate beyond the current window's last word opens the next
       window right after it, with its true start in the header, and the
       end-of-record padding grows by ``cfg_pre_words`` words.
     - bench run ``edges``
   * - C3
     - After a core reset alone the shadows returned to their defaults while
       the register file kept the programmed values, and nothing reloaded
       them.
     - high
     - The pclk side sends its whole register file whenever its copy of the
       core reset releases, and triggers and marker release wait until that
       transfer completes.
     - bench run ``resets_core``
   * - C4
     - The asynchronous assertion of a reset copy could disturb registers in
       the other domain that keep running and sample the cleared bits.
     - medium
     - Copies into a running domain are asserted through a two-flop
       synchronizer and act as a synchronous clear.
     - bench run ``resets``, crossings check
   * - C5
     - Nothing tied the template address to the code that the laser sends,
       so a core reset alone or an overflowed trigger offset every later
       code.
     - high
     - The template address counts every trigger edge, overflows included.
       An APB register sets it for the next trigger, and triggers after a
       core reset are ignored until it is written.
     - bench runs ``markers`` and ``resets_core``
   * - C6
     - A legal 8-word skew right after one lane's aborted record was taken
       as a skew fault, because that lane first sends its padding. The
       buffer budget left the padding out.
     - medium
     - A lane raises ``mark_ready`` as soon as its marker reaches the buffer
       head, even while it still sends padding, and starts its record once
       the padding is out. The 16-cycle skew limit then needs no padding
       term, and the buffer depth budget includes the padding. Both are
       derived in the unit specifications.
     - bench run ``resets``

Later change: single fitter store
---------------------------------

During the fitter's area work, a single 32-sample store refilled word by
word during the last EM iteration was proposed in place of the planned
double-buffered store. The proposal was reviewed the same way before it was
adopted, and it was not taken.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A word freed once the E-step has issued its last responsibility is
       still read at the M-step accumulate about 12 cycles later, so the
       next window's samples would enter the last iteration's sums.
     - high
     - Double-buffered store kept as planned.
     - fitter unit bench, bench run ``workload``
   * - R2
     - One header register would carry the next window's lane, shot and
       baseline into the current fit's reports.
     - high
     - Each half of the store has its own header, and the fit copies the
       fields it needs when it starts.
     - bench run ``workload``
   * - R3, R4
     - Start-component search and empty-window retries squeezed into the
       end of the last iteration would push a fit past 965 cycles.
     - medium
     - Double buffer kept, so the next window is ready 44 to 47 cycles
       after the current fit starts.
     - bench run ``workload`` (``fit_cycles``)
   * - R5
     - A fetch in flight when the report FIFO fills would lose words.
     - medium
     - Double buffer kept. A fetch always completes into the idle half.
     - bench run ``backpressure``
   * - R6, R7
     - Each lane's read bank would be held about 940 cycles longer, and the
       saving was about 700 to 970 cells (under 1%) with no change to the
       outline.
     - low
     - Not taken.
     - none needed

Later changes after RTL freeze
------------------------------

Six RTL changes were made after the freeze (F1 to F6). Release 1.2 then
made the block ready for a metal-only fix and its views usable without this
project's tools (R1 to R8), with one more RTL change, the ``ID`` register.
Release 1.3 cut the block's power on the sustained workload (P1 to P7),
with clock gates in the lane as its one RTL change. Release 1.4 measures
power at the operating point and reworks the clock network for it (Q1 to
Q7), with no RTL change. Release 1.5 meets the power goal by keeping the
lanes' delay lines in place (S1 to S7), with the threshold and capture as
its RTL change. Release 1.6 mends the deskew control's pairing of markers
with shots and the channels between the lanes, and its build found a fault of the scan stitching (T1 to T4). The pairing rule
refines the plan's deskew control without changing its interfaces, and it
was reviewed in the same way as the plan, by working concrete cases
through it on a bench of the deskew control alone (T2). None of the others
changes the architecture, and each is kept here with the case that called
for it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``MARKERS_NO_SHOT`` counted cycles. Four lanes whose markers met no
       shot on the same cycle counted 1, and the same four markers a cycle
       apart counted 4, so the count followed the lane skew and not the
       markers.
     - low
     - The deskew control sends the number of enabled lanes whose markers
       it drops for lack of a shot (0 to 4) to the counter, which adds it.
       Every such marker counts 1, and the interrupt bit is set when any is
       counted.
     - bench run ``markers``
   * - F2
     - The window header's ``peak_corr`` and ``peak_pos`` (bits 60:40)
       were written by every lane but read by nothing, because the fitter
       finds its own start points. Their logic cost cells in every lane,
       and its mutants could not be seen at the ports.
     - low
     - The correlator's per-word peak and the capture's peak tracking are
       removed, and header bits 63:37 are written as 0. The reports do not
       change.
     - every bench run of both levels, with the test cases regenerated
       unchanged
   * - F3
     - The top's sign-off missed setup by 0.657 ns (run top-12, 78
       endpoints) on the fitter's M-step: ``step13_variance`` through the
       leading-one search, the normalising shift and a log table shared
       with offset 1 to ``log_p_file`` and ``step14_*``, about 40 gates in
       one cycle. Three flows missed it.
     - high
     - The variance's leading one and shift get a register of their own,
       and the log lookup a table of its own; the cycle is made up after q
       within the 160-cycle iteration. The E-step sum, the P normalisation,
       ``issue``, the keep level and the deskew age lose their slowest
       logic too. Results stay bit-exact.
     - every bench run (160 cycles an iteration, 960 a fit), sign-off of
       top-14
   * - F4
     - The project's flat timing check missed setup by 0.062 ns (routed
       lane-18 and top-14, func at the slow corner) from the report
       stream's ``rpt_ready`` input to the report FIFO's ``wr_ready`` and
       ``level[8]``. Synthesis had folded the pop into the carry chain of
       ``level + 1`` and ``level - 1``, so ten gates followed the port. The
       top's own sign-off met the path by 0.172 ns, and the flat check
       times inputs against a later clock reference.
     - medium
     - The FIFO keeps ``level + 1`` and ``level - 1`` in registers of their
       own, so ``rpt_ready`` only drives the final selects. The ports do
       not change, and the new module was proven sequentially equivalent
       to the old one.
     - every bench run of the top, flat timing and sign-off of top-16 and
       top-17
   * - F5
     - The project's flat timing check missed setup by 0.116 ns (routed
       lane-18 and top-17, func at the slow corner) from the registered
       operand selects ``select_10`` and ``select_6`` through their fanout
       buffers and the operand AND-OR into both multipliers' carry-save
       trees. Each select drove 64 operand gates. The top's sign-off met the
       same paths by 0.070 ns with an older standard-cell Liberty revision.
     - medium
     - Each multiplier operand is a register of its own, loaded with the
       AND-OR of the selects' next values and the values that the stage
       registers of the old schedule would load, so the partial products
       start from a register. Products keep their cycles; the model and the
       cases do not change. The module was proven equivalent to the old one
       with the reset released.
     - every bench run of the top, the proof ``tb/lrx_fit_operands.tcl``,
       flat timing and sign-off of top-20 (top-19 had this change alone)
   * - F6
     - Run top-19 missed setup by 0.216 ns in the flow's final timing (and
       -0.48 ns at global route) from ``rpt_ready`` to the report FIFO's
       ``level_down[8]``. Synthesis had folded the pop into the borrow chain
       of ``level_down - 1``, seven AND gates in a row, although F4 had made
       ``level - 1`` a register: wherever the pop selects an adder's result,
       synthesis, which does not know that the port arrives late, may fold
       it into the carry chain.
     - medium
     - The FIFO keeps a count that takes each pop a cycle late, and the last
       pop in a register, so the count's adder sees only registers and the
       accept. ``level`` is the count less that pop, and ``wr_ready`` follows
       bit 8 of the level after the cycle, formed from registers with and
       without a pop and selected by the pop. The ports and their timing
       do not change; the new FIFO was proven equal to the one before F4,
       and release 1.0's to that one.
     - every bench run of the top, the proof
       ``tb/lrx_report_fifo_count.tcl``, flat timing and sign-off of top-20
   * - R1
     - The hand-off SDCs sourced the sign-off tool's ``sdc.tcl`` for
       ``at_mean_arrival``, so a parent without that file could not read
       the constraints as delivered.
     - medium
     - ``make views`` reads each committed SDC on the final database at
       each corner and writes it out with OpenSTA's ``write_sdc``, the
       reference pins of the port budgets included, so the delivered SDCs
       read no other file.
     - ``make views-check`` (``check_setup`` clean on every SDC, fails on
       an SDC that sources a file)
   * - R2
     - Sign-off read the flow platform's copy of the standard-cell Liberty
       (revision 0.1.3), while the flow, the views and the flat check read
       the PDK's revision 0.1.4, about 3% slower on long paths.
     - medium
     - Both sign-off configurations name the PDK's Liberty at the slow,
       typical and fast corners.
     - sign-off of lane-19 and top-21
   * - R3
     - The top's abstract LEF obstructed every layer over the whole
       outline, the keep-out included, so the parent could not place the
       temperature sensor and process monitor in the square kept for them.
     - medium
     - The top's abstract leaves the keep-out open on every layer and
       carries an L-shaped ``OVERLAP`` outline.
     - ``make views-check`` (a 400 um block placed in the square of a
       scratch parent, fails on the old LEF)
   * - R4
     - The block had no spare cells and no readable revision, so a
       metal-only fix had nothing to connect and software could not tell a
       metal revision from the base.
     - medium
     - A read-only ``ID`` register at 0x1FC holds the block identifier and
       an 8-bit revision, each bit from its own pair of tie cells. Both
       levels carry clusters of spare cells on a grid (lane 24, top 39).
     - bench run ``config``, own check ``spares`` (fails on a level with
       none), scan shift check with the spare flops apart
   * - R5
     - The top's global-route stage strung ``rebuffer`` chains (38 long in
       top-20) and left them, so it read -0.734 ns where the trees read
       -0.026 ns.
     - low
     - The stage removes the chains after its setup repair, routes every
       net again and repairs without buffering.
     - ``runs/groute_chains.rst`` (top-21: -0.248 ns at global route)
   * - R6
     - ``core_rst_n`` and ``presetn`` (and the lane's ``rx_rst_n``) had a
       ``set_max_delay`` but no input delay, so OpenSTA's ``check_setup``
       warned on them.
     - low
     - Each gets an input delay of 0 on its clock.
     - ``make views-check`` (``check_setup`` clean), sign-off's ``sdc``
       and ``exceptions`` checks
   * - R7
     - The README gave the outline as 2,287.20 um wide and the integration
       notes as 2,287.68 um.
     - low
     - 2,287.68 um is the die area in the database and the LEF's
       ``SIZE``; the floorplan script rounds the planned 2,287.20 um up to
       whole sites. The documents give that one figure.
     - the die area and the LEF's ``SIZE`` of top-21, read from its final
       database and its abstract
   * - R8
     - The lane's abstract has no antenna areas, so sign-off does not check
       the top's nets into the lanes, and the PDK's own antenna deck passes
       most such nets. No run showed that the diodes at the lane pins are
       enough.
     - medium
     - ``make antenna-strict`` runs a stricter copy of the PDK's deck on
       the top's GDS and lists the worst ratios on nets into and out of the
       lanes.
     - ``runs/antenna_strict.rst`` (fails on the top without its lane-edge
       diodes)
   * - P1
     - No run said where the block's power goes. Sign-off gave one figure,
       156.76 mW on the workload at the typical corner, and the
       integration notes gave the parent no power figure at all.
     - medium
     - ``scripts/power_breakdown.py`` breaks sign-off's power run down by
       unit, clock domain and kind, with the activity of each unit's
       registers. The integration notes give each level's power, its
       leakage at the three corners (``make leakage``) and the workload.
     - ``runs/power_1_2.rst``, ``runs/power_1_3.rst`` (the script exits 1
       on a truncated or inconsistent input)
   * - P2
     - The ECO stage wrote its runs-table row from placement estimates,
       so top-21's last row read -0.373 ns where sign-off read +0.226 ns
       on the same layout.
     - low
     - The route stage and the ECO rounds extract the routed layout and
       write their rows from that extraction, corner by corner.
     - runs table rows of lane-22t, top-22t and later (top-22t: 6_3_eco
       +0.185 ns, as sign-off)
   * - P3
     - Hold repair estimated wire capacitance at the slow corner's factor
       (1.12) for the fast corner too, where sign-off extracts at 0.88, so
       hold buffers were sized for a corner that nobody judges.
     - low
     - The wire estimates are set for each corner (slow 1.12, typical 1,
       fast 0.88).
     - ``runs/power_1_3.rst`` (hold buffers of each level before and after)
   * - P4
     - The tree stage's chain removal took out both buffers of a
       two-buffer chain and repaired without buffering. In top-21 this
       left an 870 um fitter wire bare after the trees (-0.554 ns, 2.34 ns
       of slew) until global routing buffered it again.
     - medium
     - Two-buffer chains stay, longer ones go as at global routing, and an
       electrical repair buffers any wire that their removal leaves bare.
     - top-22t's tree stage (-0.026 ns, the wire buffered)
   * - P5
     - The interface specification said that an APB access during a core
       reset ends within 3 pclk cycles of the assertion. ``pready`` and
       ``pslverr`` rise at the 3rd pclk edge, so the transfer completes at
       the 4th, and the sentence did not say which it counted.
     - low
     - The sentence names both edges.
     - none: the bench takes the response at whatever edge it comes and
       bounds only the number of wait states
   * - P6
     - In each lane 2,303 core registers were clocked in every cycle, and
       on the workload all but 38 changed on under 1% of their edges. The
       lanes' registers took 57.9 mW of the block's 156.76 mW.
     - medium
     - Eleven clock gates (``lrx_clock_gate``, open in scan shift) now
       clock the lane's enable-loaded groups only when they load: the
       capture history, its record and window fields, marker alignment's
       record and settings, the readout data, the elastic buffer's head
       and the threshold's sums, 613 registers.
     - ``make proofs`` (each gated unit and the lane equal release 1.2's,
       each proof failing on a wrong enable); every bench run on RTL and
       netlists; lane-20 and lane-23 in ``runs/power_1_3.rst``
   * - P7
     - The clock trees were built of ``sg13g2_buf_8`` to the leaves, with
       dummy loads, and took 62.4 mW of the block. A leaf drives eight
       clock pins, about 40 fF with its wire, which a buffer of size 2
       drives at a quarter of the internal energy.
     - medium
     - Leaves of ``sg13g2_buf_2`` under branches of ``sg13g2_buf_8``,
       without dummy loads, at both levels; the leaf that takes an SRAM's
       clock pin at the top stays of size 8.
     - lane-22t, top-22t and the release runs in ``runs/power_1_3.rst``;
       clock skew and insertion in ``make checks``
   * - Q1
     - Sign-off's power and drop ran on the ``workload`` run, in which a
       lane receives a word in 2.6% of its rx cycles, although the lanes
       run at full rate. The parent was given a near-idle figure (122.79 mW;
       194.03 mW at full rate on the same databases).
     - high
     - ``[power]`` of both levels runs ``lane_clock`` from 60 us to
       1,690 us; the goal is 92% of release 1.3's figure there.
     - ``runs/power_1_4.rst``; the release runs' power and drop checks
   * - Q2
     - The delay ahead of the top's clock root was a count of six buffers
       set by hand from lane-23's tree. A lane with another tree spread the
       core clock across the hierarchy again, and only the flat check showed
       it.
     - medium
     - The top's tree stage derives the delay from the routed lane view's
       clock-tree path and its own tree, on either side, and stops above a
       predicted 0.65 ns.
     - the stage stopped on a lane view with its clock-tree path moved
       0.5 ns later (``runs/power_1_4.rst``); ``make checks``
   * - Q3
     - The lane's hold buffers rose from 673 to 1,077 because the tree
       builder put the clock gates on a tree of their own and balanced it
       with delay chains that missed by up to 0.25 ns, so gated registers
       were clocked apart from their neighbours.
     - medium
     - The gates join the register tree where their registers meet the
       ungated mean, and the gate tree and delay chains go.
     - ``runs/lane_tree_gates.rst``, ``runs/power_1_4.rst`` (hold buffers
       and their area at each level)
   * - Q4
     - The lane's clock-pin slew was 146.9 ps against sign-off's 150 ps, so
       a metal fix that hung a spare flip-flop on a leaf of size 2 could
       break it.
     - medium
     - Leaves are sized by their slowest pin, and the spare flip-flops are
       clocked on their leaves from the start.
     - sign-off's clock slew at the typical corner (at most 135 ps);
       ``make spares`` and ``make views-check`` (each failing on a spare
       flip-flop with an open clock pin)
   * - Q5
     - The top had no clock gates. 2,415 of its registers were clocked in
       every cycle with their enable low nearly always, and the tree
       builder, given a list of nets, built no tree behind a gate.
     - medium
     - Not taken. The 45 gates of top-23t, with their outputs named to the
       builder as text and the gates balanced as in Q3, took the block to
       171.90 mW and passed sign-off (top-28), but spread the core clock
       over 0.898 ns across the hierarchy against 0.8. The power goal stays
       open.
     - ``runs/power_1_4.rst`` (top-28, with the gated modules' proofs and
       the bench then passing); ``signoff/pending``
   * - Q6
     - ``tb/lrx_report_fifo_count.tcl`` deleted the FIFO's SRAMs before
       their inputs were outputs of the proof, so what the FIFO wrote into
       them was swept away unchecked.
     - medium
     - The SRAMs' inputs are exposed first, in that proof and in the top's
       gate proof of the FIFO.
     - ``BREAK=word`` (a FIFO that writes a wrong word) fails the proof
   * - Q7
     - The README gave 29 and 31 passed checks for lane-23 and top-25 and
       the release record 30 and 32, without saying why.
     - low
     - Both name the run behind each count; the release run also counts
       ``lock`` and ``record``.
     - README and ``runs/release_1_4.rst``
   * - S1
     - The power record of release 1.4 gave the block's power by kind and
       by cause only, so no figure said which lane unit carried the
       62.6 mW of lane registers that change with the data.
     - medium
     - ``scripts/power_breakdown.py`` gives power by level, unit, clock
       domain and kind, with the activity of each register group, and the
       delay lines as groups of their own.
     - ``runs/power_1_5.rst`` (release 1.4's and release 1.5's databases)
   * - S2
     - The block's ``workload`` figure came from an uncommitted copy of each
       level's configuration, so no clone could rebuild it.
     - low
     - ``make power-workload`` with ``signoff/lrx_lane.workload.toml`` and
       ``signoff/lrx_top.workload.toml``.
     - the target on release 1.4's databases (117.77 mW, as recorded) and
       on release 1.5's
   * - S3
     - The threshold's sample and deviation lines (832 registers a lane)
       and the capture history (280) moved every entry on each word, so
       their clock pins toggled on 71% to 76% of core cycles while their
       outputs changed on about 6%: 23.5 mW and 8.6 mW of the block at
       full rate.
     - high
     - Each becomes a pointer buffer: one entry written a word through its
       own clock gate, read where the shift line put out its word. The
       threshold reads its oldest entry a write ahead into a register.
       The correlator's word history stays, because its adder trees read
       all four words on every cycle and a rotation in front of them would
       cost about as much as it saves.
     - ``make proofs`` (each line against its shift line, each unit
       against release 1.4's, each failing on an entry read off by one);
       the bench, coverage and mutants; ``runs/power_1_5.rst``
   * - S4
     - The tree stage's margin for the core clock's spread across the
       hierarchy (0.65 ns) came from ungated tops, and no record gave how
       far routing moved the spread: top-29 moved 0.169 ns against the
       0.15 ns kept.
     - medium
     - Every top's prediction stands beside its routed flat figure in
       the floorplan and clocking document (Clocking), and the margin is 0.63 ns from the largest
       measured move.
     - ``make checks`` (``clock_tree``) on each routed top
   * - S5
     - The placer's pass over the Gray groups' regions diverged on the
       lane with the pointer buffers (lane-25t2) and reverted the whole
       lane to an iteration at 68% overflow, so legalization moved cells
       up to 600 um and the tree stage read -3.66 ns.
     - high
     - Global placement runs without the regions, which are made again
       before legalization puts each group into its box.
     - lane-25, lane-26; ``make checks`` (``gray_spread``)
   * - S6
     - The lane's clock script could move a register from a branch buffer
       onto a leaf of the builder's gate tree, which is taken out and
       leaves that leaf 1.2 ns early; with 91 gates on that tree, 15
       registers moved there (lane-25t3, -0.32 ns at global route).
     - medium
     - Leaves of the gate tree take no register.
     - lane-25, lane-26 (tree stage and global route)
   * - S7
     - The builder gave the marker alignment's record gate a root buffer
       with 16 branches (lane-25), which sign-off's fanout check failed,
       and the ECO buffered weak drivers only on failing paths, so the
       elastic read ended at +0.13 ns (lane-25t4); its setup repair then
       stopped in rebuffering (RSZ-0074) on lane-26.
     - medium
     - Clock nets over eight loads are split into groups of eight; weak
       drivers are buffered below the repair's setup margin; a setup
       repair that stops in rebuffering goes on by sizing.
     - sign-off's ``electrical`` and ``slack`` on lane-26
   * - T1
     - Markers come 470 cycles after their trigger edges and edges 336
       cycles apart, so the next shot is queued whenever a shot's markers
       arrive. Lane 3 enabled 3 cycles after a release without it, lane 2
       30 words late, or the markers of an edge that was not taken before
       ``CODE_NEXT`` was written with the laser running, were taken for the
       next shot, and every later shot carried the next trigger's sequence
       number and code, with one counter step as the only trace.
     - high
     - Markers are paired with edges in order. An edge that is not taken
       queues an empty entry whose markers are dropped and counted, the
       skew limit runs on to its end after a release (closing), and a lane
       that showed no marker for a shot that faulted owes one until the
       shot's age reaches ``MARKER_WAIT``. The bounds that software keeps
       are in the specification.
     - ``make pairing`` (``pairing_enable``, ``pairing_arm``,
       ``pairing_fault``, each failing on the earlier deskew control);
       bench runs ``skew`` and ``resets_full``
   * - T2
     - Worked case by case on a bench of the deskew control alone, the
       rule's first forms still shifted every later shot within the
       bounds: a lane 34 cycles late for an empty entry; a lane late beyond
       the skew limit on two shots in a row, because a marker that paid a
       debt counted as shown; a lane enabled after closing with its late
       marker still to come; a debt that ran out while its marker was held;
       and ``LANE_ENABLE`` leaving only owing lanes, whose debts released
       the next shot. A marker lost at the reset value of ``MARKER_WAIT``
       cost the next shot too. The bounds asked only some lane's marker
       within ``MARKER_WAIT`` and left out an entry that stays past the
       edge after next.
     - high
     - Debts follow every entry that leaves after being answered, disabled
       lanes included. An owing lane's marker at a shot is held, stays a
       debt while held, and pays only if no lane that owes nothing comes
       within the skew limit (settle); a release needs a lane that owes
       nothing; a marker that paid a debt is not shown. The bounds ask
       every lane's marker within ``MARKER_WAIT``, every entry gone before
       the edge after next, and 160 words between a lane's markers, and
       the reset value's range is given.
     - ``make pairing`` (``pairing_late``, ``pairing_twice``,
       ``pairing_enable_late``), each failing on the earlier forms
   * - T3
     - The channels between the stacked lanes were 30.24 um (eight rows)
       against the specification's 30 um, and the floorplan check
       accepted up to 30.5 um, so it printed "channels at most 30 um".
     - medium
     - Seven rows (26.46 um), with the 11.34 um given to the strip below
       the lowest lane, so the outline and utilization stay. The check's
       limit is 30.0 um, and it fails on release 1.5's floorplan. The
       floorplan rounds the outline's height to whole rows with a
       tolerance, because in floating point the sum of exactly 787 rows
       rounded up to 788, over the outline's area, in top-31 and top-32.
     - ``make check-floorplan`` (in CI); sign-off's die-area goal on
       top-33
   * - T4
     - The scan stitching kept only the ``lrx_sync`` synchronizers' first
       stages ahead of their second, so a chain could end on a reset
       synchronizer's first stage. In top-31, with the deskew control's new
       registers, chain 3 ended on the core reset's first stage, and
       sign-off's crossing check failed it.
     - medium
     - The reset synchronizers' stages are paired in the stitching as
       well, and the floorplan check asks the same of them.
     - sign-off's ``crossings`` on top-32; ``make check-floorplan``
