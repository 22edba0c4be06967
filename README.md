# huntite-lrx

huntite-lrx is the four-lane full-waveform lidar receiver of an automotive
lidar processor, built on IHP SG13G2 at a 140 MHz core clock. Each lane
takes four 10-bit samples a word from its own PHY at 125 MHz, moves them
into the core clock, lines the four lanes up on a common shot boundary,
finds candidate echoes with a dynamic threshold and a 16-chip code
correlator, and stores a 32-sample window around each one. A shared EM
fitter resolves up to four Gaussian echoes in each window and sends one
64-bit report per echo on a valid/ready stream. The lane partition
`lrx_lane` is hardened once and placed four times in the top `lrx_top`.

![Routed top (run top-33): four lanes on the west edge, the fitter and the top's logic in the east column, the report FIFO's two SRAMs and the template SRAM, the keep-out at the northeast corner; the top's spare-cell clusters are marked in red](doc/layout_top.png)

Release 1.6 mends two faults and adds nothing else. The deskew control
pairs each lane's markers with trigger edges in order, so that a marker
whose shot has left, or whose edge was not taken, can no longer shift
every later shot by one; and the channels between the stacked lanes are
seven rows (26.46 um), within the specification's 30 um, with the outline
of the RTL freeze kept. The lane is unchanged (lane-26), and the top was
laid out again (top-33). Both levels read **SIGNOFF PASS** with
`--release`, and every one of the project's own checks passes (`make
checks`, 7 of 7). The routed lane is in
[doc/layout_lane.png](doc/layout_lane.png).

Since the release, the bench's `skew` run also checks that lane 0 counts
exactly the 3 words that slip behind its held marker (verification,
Runs); this changes a test program and its generator, not the RTL, the
layout or any figure below.

## Targets and results

All figures come from the sign-off runs of lane-26 and top-33 (in a clean
clone built from commit `5210337`, with its views committed at `f7e253a`
and its record at `2a8ac56`: `make signoff SIGNOFF_FLAGS=--release` at
`0c2a042`)
and the project's own checks on them (`make checks`, `make views-check`,
`make antenna-strict`, `make leakage`); the record is
[runs/release_1_6.rst](runs/release_1_6.rst), and the runs are listed in
[runs/runs.csv](runs/runs.csv). Timing is at the slow corner (1.08 V,
125 C) with 5% OCV, the setup uncertainty and extracted parasitics of each
corner, with the PDK's standard-cell Liberty revision 0.1.4 at every level
and check; the top is timed with the lane's Liberty views, and the flat
check times both netlists together. Power and IR drop are sign-off's, on
the bench's `lane_clock` run from 60 to 1,690 us at the typical corner,
each lane counted at its own run's figure.

| target | limit | result | status |
|---|---|---|---|
| core_clk, lane | 140 MHz | setup +0.278 ns, hold +0.052 ns (fast corner), lane-26 | met |
| core_clk, top | 140 MHz | setup +0.214 ns, hold +0.051 ns (fast corner), top-33 | met |
| core_clk, flat across the hierarchy | 140 MHz | setup +0.164 ns, hold +0.051 ns, worst of func and shift at the slow and fast corners (own script `flat_timing`) | met |
| shift mode, 25 MHz | both levels | setup +0.918 ns (lane-26), +5.55 ns (top-33) | met |
| clock slew at registers | 150 ps (typical); 135 ps kept in the lane | 116.6 ps (lane-26), 122.8 ps (top-33), spare flip-flops on their leaves | met |
| slew, capacitance, fanout | Liberty limits | clean at both levels | met |
| core skew | 0.6 ns in a partition, 0.8 ns across the hierarchy | core insertion at most 3.793 ns, skew 0.404 ns in a lane and 0.679 ns across the hierarchy; rx insertion 1.730 ns, skew 0.334 ns; worst of both corners (own script `clock_tree`, report in [runs/clock_tree_report.txt](runs/clock_tree_report.txt)) | met |
| Gray bus spread | 1.0 ns | 0.792 ns worst of 24 bus measurements, datapath 1.018 ns (own script `gray_spread`, report in [runs/gray_spread_report.txt](runs/gray_spread_report.txt)) | met |
| static IR drop | 1.5% a level | 0.072% (lane-26), 0.272% (top-33), at the power below | met |
| DRC, LVS, antennas, routing | clean | clean at both levels; the stricter antenna deck on the top's GDS finds one net at a ratio of 200.2 against 200, within the 10% that it lets stand (`make antenna-strict`, see weaknesses) | met |
| power, block (goal) | at most 178.5 mW on `lane_clock` | 169.94 mW (release 1.5: 169.83 mW) | met |
| power, lane | | 29.96 mW: clock network 8.15, registers 16.90, logic 4.69, SRAMs 0.22 (release 1.5: the same lane) | |
| power, top's own cells | | 50.12 mW: clock network 14.18, registers 31.52, logic 4.42 (release 1.5: 50.01 mW) | |
| power, block on both runs | | see the table below | |
| leakage, block | | 0.173 mW slow, 0.037 mW typical, 0.081 mW fast (`make leakage`) | |
| hold buffers | lane within 10% of release 1.2's 673 | 796 in a lane (12,997 um2; release 1.4: 587), 215 in the top (release 1.5: 277) | **not met** (see weaknesses) |
| fit throughput | at most 965 cycles a fit | 960 (bench `workload`) | met |
| EM iteration | at most 160 cycles | 160 (bench `workload`) | met |
| lane-clock run: no slip, loss or misaligned shot | clean | clean over 1,025 shots, lanes 0 to 200 ppm apart, 41 words of drift (bench `lane_clock`, [runs/lane_clock_run.rst](runs/lane_clock_run.rst)) | met |
| cells, lane | about 16,000 | 15,569 synthesized (threshold window 128, the largest accepted; release 1.4: 14,180) | under the estimate |
| cells, top alone | about 14,000 | 24,999 synthesized | over the estimate (fitter) |
| cells, all levels | about 78,000 placed | 87,275 synthesized (the top and four lanes); 117,778 standard cells placed (32,718 in the top, 21,265 in each lane; buffers, clock cells, ties, taps and antenna diodes in, fill and decap out), of which 1,215 are spare cells (351 in the top, 216 in each lane) | over the estimate (fitter) |
| utilization | 52% | 51.99%, spare cells included (own script `utilization`, routed levels) | met |
| channels between partitions | 30 um at most | 26.46 um (seven rows) between the stacked lanes; the 30.24 um strip between the lane column and the top column is the top's own rows, not a channel between partitions (own script `check_floorplan`, limit 30.0 um) | met |
| outline | about 1.3:1 | die area 2,287.68 x 2,974.86 um (1.30:1), also the LEF's `SIZE` | met |
| die area (outline of the RTL freeze) | at most 6,810,000 um2 | 6,805,528 um2 (top-33) | met |
| global route, top | within 5% of the period (-0.36 ns) | -0.413 ns (top-33), on the fitter's multiplier operand `m1_a` (the report FIFO's `wr_ready` -0.34 ns); -0.236 ns after routing and +0.214 ns after the ECO rounds and at sign-off | **not met** |

The block's power on both of the bench's runs, at the typical corner, each
from sign-off's power check (`lane_clock`) or `make power-workload`
(`workload`, in which each lane receives a word in 2.6% of its rx cycles):

| release | `workload` | `lane_clock` | runs |
|---|---|---|---|
| 1.2 | 156.76 mW | 222.99 mW | lane-19, top-21 |
| 1.3 | 122.79 mW | 194.03 mW | lane-23, top-25 |
| 1.4 | 117.77 mW | 187.44 mW | lane-24, top-27 |
| 1.5 | 119.46 mW | 169.83 mW | lane-26, top-30 |
| 1.6 | 119.56 mW | 169.94 mW | lane-26, top-33 |

## Metal fixes

Each lane carries 24 clusters of spare cells and the top 39, on a grid of
180 by 170 um in the lane and 240 by 240 um in the top column. A cluster
holds an inverter, a NAND2, a NOR2, an `a21oi`, a `mux2`, a buffer and a
flip-flop with reset, with a tie-low and a tie-high cell on their inputs and
the flip-flop's clock on a leaf of the core clock tree.
They are named `spare_N_KIND`, kept from every repair, and left off the
scan chains; `make spares` lists each one with its place and ties. The
`ID` register's revision field (bits 7 to 0 of 0x1FC, 0 at this release)
comes from eight pairs of tie cells placed side by side, so changing a bit
moves one wire on Metal1 and Metal2. The sizing and spacing are derived in
the floorplan and clocking document (Spare cells), and the ECO use in the
integration notes (Metal fixes).

## RTL freeze and the changes after it

The RTL was frozen at commit `f1e3f7b`, with the outline that follows from
the routed areas of the first pass at 52% utilization and about 1.3:1
(floorplan and clocking, Top, Outline). Ten changes came after the freeze,
each with its reason in the review table (design review, later
changes) and its record in `runs/`:

- `MARKERS_NO_SHOT` counts each lane marker that is dropped with no shot
  queued, where it counted cycles (`runs/functional_items.rst`).
- The window header's peak fields, which nothing read, are removed; the
  lane lost 720 cells.
- The fitter's M-step variance log, E-step sum and operand paths are split
  at their causes, bit-exact and within the 160-cycle iteration, because
  three flows had missed setup on them (`runs/fitter_path_split.rst`).
- The report FIFO keeps `level + 1` and `level - 1` in registers, so that
  the stream's `rpt_ready` input only drives the final selects, because the
  flat check missed 0.062 ns on it in top-14 (`runs/top17_closure.rst`).
- The fitter's multiplier operands are registers of their own, loaded with
  the AND-OR of the selects a cycle ahead, because the flat check missed
  0.116 ns from the operand selects into the multipliers in top-17. The
  products keep their cycles; `tb/lrx_fit_operands.tcl` proves the module
  equal to release 1.0's (`runs/top20_closure.rst`).
- The report FIFO counts each pop a cycle late, so `rpt_ready` reaches no
  adder, because top-19 missed 0.216 ns where synthesis had folded the pop
  into the borrow chain of `level - 1`; `tb/lrx_report_fifo_count.tcl`
  proves it equal to the FIFO before the fourth change, and release 1.0's
  FIFO equal to that one (`runs/top20_closure.rst`).
- Release 1.2 adds the read-only `ID` register at 0x1FC (block identifier
  0x4C52, metal revision 0), whose revision bits come from tie-cell pairs
  in the wrapper `lrx_tie_bit`, so that software can tell a metal revision
  from the base (review table R4, bench run `config`).
- Release 1.3 puts the lane's enable-loaded registers behind eleven clock
  gates (review table P6); `tb/lrx_lane_gates.tcl` proves each gated unit
  and the lane equal to release 1.2's.
- Release 1.5 keeps the threshold's delay lines and the capture history in
  place, written at a pointer (review table S3); `tb/lrx_delay_line.tcl`,
  `tb/lrx_capture_history.tcl`, `tb/lrx_threshold_lines.tcl` and
  `tb/lrx_capture_unit.tcl` prove each buffer equal to the shift line that
  it replaces and each unit equal to release 1.4's.
- Release 1.6 pairs the deskew control's markers with trigger edges in
  order (review table T1, T2), so that a stray marker no longer shifts
  later shots; the pairing cases of `make pairing` failed on the deskew
  control before it.

The proofs run in `make proofs` (outside CI, since they read older
commits from the repository's history), and each was seen to fail on a
deliberately wrong copy.

## What changed in release 1.6, and why

Two faults needed the layout again, and release 1.6 mends both and adds
nothing else (review table T1 to T4):

- The deskew control gave every marker of an enabled lane to the head of
  its shot queue. With markers that come more than one trigger spacing
  after their edge, the next shot is always queued when a shot's markers
  arrive, so one stray marker (a lane enabled just after a release, a lane
  late beyond the skew limit, or the markers of an edge that was not taken
  when software armed the code pointer with the laser running) was taken
  for the next shot, and every later shot carried the next trigger's
  number and code with only one counter step to show it. The deskew
  control now pairs markers with edges in order: an edge that is not taken
  queues an empty entry whose markers are dropped and counted, the skew
  limit runs on to its end after a release, and a lane that showed no
  marker for an entry that faulted or that its other lanes answered owes
  one until the entry's age reaches `MARKER_WAIT`; an owing lane's marker
  at a shot is held, and pays the debt only if no lane that owes nothing
  comes within the skew limit. The specification (top control, Outcomes;
  interface, Shot trigger) states the rule, what each dropped marker
  counts in and the bounds that software keeps. Three review rounds worked
  cases through the rule on a bench of the deskew control alone, and its
  first two forms still shifted later shots in some of them (review table
  T2). Six pairing cases (`make pairing`) each failed on the deskew
  control before the rule; `skew` and `resets_full` were regenerated with
  their lane streams unchanged.
- The channels between the stacked lanes were 30.24 um (eight rows), over
  the specification's 30 um, and the floorplan check let up to 30.5 um
  pass. They are now seven rows (26.46 um), the 11.34 um going to the strip
  below the lowest lane, so the outline and utilization stay; the check's
  limit is exactly 30.0 um, and it failed on release 1.5's floorplan.
- Three flow faults that the new top showed are fixed at their causes: the
  global-route stage crashed the router while it removed rebuffer chains
  on routed estimates (it now removes them on placement estimates, since
  every net is routed again after), the scan stitching let a chain end on
  a reset synchronizer's first stage, which sign-off's crossing check
  failed (those stages are now paired as the other synchronizers' are),
  and the floorplan rounded the outline's height of exactly 787 rows up to
  788 in floating point, which put top-32's die area 0.06% over the
  outline's (the rounding now has a tolerance).

## What changed in release 1.5, and why

Release 1.4 left the block at 187.44 mW on `lane_clock`, 8.94 mW over the
goal. Its breakdown by unit (`runs/power_1_5.rst`, review table S1 to S7)
showed that the lanes' delay lines moved every entry on each word: the
threshold's sample and deviation lines (832 registers a lane) and the
capture history (280), clocked on 71% to 76% of core cycles while their
outputs changed on about 6%, 23.5 mW and 8.6 mW of the block.

- The threshold's two lines and the capture history keep each word in one
  entry, written at a pointer through the entry's own clock gate, and read
  where the shift line put out its word. The threshold reads its oldest
  entry a write ahead into a register, so its sums' one-cycle loop is as
  short as before. Each module is proved equal to the shift line that it
  replaces and each unit to release 1.4's (`make proofs`, 14 proofs). The
  lane drew 29.96 mW (release 1.4: 34.38 mW), with 56 more clock gates,
  1,389 more synthesized cells and its hold buffers up from 587 to 796.
- The correlator's word history stays: its adder trees read all four words
  on every cycle, so a rotation in front of them would cost about what it
  saves.
- The breakdown by level, unit, clock domain and kind is a script of its
  own (`scripts/power_breakdown.py`), and `make power-workload` rebuilds the
  `workload` figure from committed configurations.
- Three flow faults that the new netlist showed are fixed at their causes:
  the placer's pass over the Gray regions diverged (the regions now stay
  out of global placement and legalization takes them up), the lane's
  clock script moved registers onto leaves of a tree that it then takes
  out, and the tree builder hung 16 leaves on one buffer (clock nets over
  eight loads are now split). The ECO buffers weak drivers on paths below
  its setup margin, the top's last round size-2 gates too, and a setup
  repair that stops in rebuffering (RSZ-0074) runs again on placement
  estimates for the nets that it changes.
- The tree stage's margin for the core clock's spread across the hierarchy
  is 0.63 ns, derived again from the tops' predicted and routed figures
  (floorplan and clocking, Clocking).

## What changed in release 1.4, and why

Release 1.3 was signed off on power with the lanes nearly idle: the
`workload` run gives each lane a word in 2.6% of its rx cycles. Release 1.4
measures power and IR drop at the block's operating point, the
`lane_clock` run with all four lanes at full rate, and reworks the clock
network (`runs/power_1_4.rst`, review table Q1 to Q7):

- Sign-off's power and drop checks run `lane_clock` from 60 to 1,690 us,
  after the configuration. Release 1.3's databases draw 194.03 mW there
  (122.79 mW on `workload`), and the goal became 92% of that, 178.5 mW.
- The lane's clock gates and SRAMs join the register tree where their
  registers meet the ungated mean, in place of the tree builder's own gate
  tree and its delay chains, and every leaf is sized by its slowest clock
  pin (`runs/lane_tree_gates.rst`). Saving: 1.78 mW a lane, 7.1 mW for the
  block. The lane's hold buffers fell from 1,077 to 587 (release 1.2: 673),
  its clock-pin slew from 146.9 to 113.2 ps, and its skew from 0.480 to
  0.374 ns.
- The spare flip-flops are clocked on their leaves from the start, so a
  metal fix that uses one adds no load to the tree; `make spares` and
  `make views-check` accept only that.
- The delay between the clock tap and the top's root is derived at the
  tree stage from the routed lane view's clock-tree path, on either side,
  and the stage stops above a predicted spread of 0.65 ns; around lane-24
  it is one buffer ahead of the top's root, and the core clock spreads
  0.587 ns across the hierarchy.
- Each top SRAM clock pin has a buffer of its own, and the top's leaves are
  sized by slew as in the lane.
- The report FIFO's proof compares what the FIFO writes into its SRAMs
  (review Q6).
- Clock gates at the top were tried again (top-28): with the gated trees
  joined to the register tree they took the block to 171.90 mW and passed
  sign-off after an ECO of two clock pins, but the top's registers spread
  over 0.74 ns, and the core clock over 0.898 ns across the hierarchy,
  against 0.8. The top keeps release 1.3's RTL, and the power goal is open
  at 187.44 mW.

## What changed in release 1.3, and why

Release 1.2 spent 97% of the block's 156.76 mW on registers that were
clocked while their data stood still and on clock trees built of
`sg13g2_buf_8` to the leaves (`runs/power_1_2.rst`). Release 1.3 cuts it
to 122.79 mW with two changes and three smaller flow fixes
(`runs/power_1_3.rst`, review table P1 to P7):

- Eleven clock gates in the lane stop 613 enable-loaded registers (the
  capture history, its record and window fields, marker alignment's record
  and settings, the readout data, the elastic buffer's head and the
  threshold's sums) in the cycles where they do not load. Each gated unit,
  and the whole lane, is proved equal to release 1.2's (`make proofs`),
  and the gates are open in scan shift. Saving: 3.6 mW a lane at the
  registers (lane-20 against lane-19), 14.4 mW for the block.
- Clock-tree leaves of `sg13g2_buf_2` under branches of `sg13g2_buf_8`,
  without dummy loads, at both levels, because a leaf drives only eight
  clock pins. Saving: 3.2 mW in a lane's tree and 6.3 mW in the top's
  (lane-21t and top-22t against release 1.2), 19.2 mW for the block.
- Hold repair estimates each corner's wires with its own factor (0.88 at
  the fast corner, as sign-off extracts), the tree stage buffers what its
  chain removal leaves bare (top's tree stage -0.026 ns, where top-21 read
  -0.554 ns), and the runs table's rows after routing read the routed
  extraction (P2 to P4).
- Six buffers between the clock tap and the top's root delay the top's
  registers into the lanes' range, because the lanes' deeper trees had
  spread the core clock by 1.199 ns across the hierarchy (top-24); top-25
  reads 0.712 ns.
- Clock gates at the top were tried and dropped: the tree builder either
  left the gated nets unbuffered or delayed every top register by 1.25 ns
  against the lanes (top-23t).
- The interface specification names the pclk edge at which an APB access
  that meets a core reset ends (P5).

Release 1.2 added the spare cells and the `ID` register, removed `rebuffer`
chains at global routing, moved sign-off to the PDK's own Liberty, made
the hand-off SDCs stand alone and the top's LEF leave the keep-out open,
and added the stricter antenna check (review table R1 to R8,
[runs/release_1_2.rst](runs/release_1_2.rst)).

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact reference
model (`model/`), the RTL at full size, the top-level testbench with twelve
runs and six pairing cases that all pass (the lane-clock run among them),
the deskew control's random bench, coverage and mutants at both levels (in
CI), the constraints of both modes at both levels, the flow from RTL to GDS
at both levels with ECO rounds on each corner's own parasitics, spare cells
clocked on their leaves, the hand-off views (`make views`, read back by
`make views-check`), power and IR drop at the operating point with the
power goal met, channels of seven rows between the lanes inside the
outline of the RTL freeze, and every own check. Both levels pass sign-off
with `--release`, and nothing stands in a pending list.

Open: the top's global route read -0.413 ns in top-33, over the flow's own
criterion of -0.36 ns, on the fitter's multiplier operand `m1_a` and the
report FIFO's `wr_ready` (-0.34 ns). Routing left -0.236 ns, and the ECO
rounds took the top to +0.214 ns, which sign-off reads too.

Known weaknesses:

- The lane's hold buffers rose from 587 to 796 (12,997 um2), over the
  project's bar of 10% above release 1.2's 673. Of the load pins behind
  them, 177 are the threshold's pointer-buffer entries (44 on the shift
  lines before) and 177 the elastic buffer's entries (69 before), whose
  placement moved with the new netlist.
- The Gray buses' spread is 0.792 ns against 1.0 ns (release 1.4:
  0.588 ns), and the core clock's spread across the hierarchy 0.679 ns
  against 0.8 ns (0.587 ns), with the Gray regions taken up by
  legalization and delay stages ahead of the top's root. In top-33 routing
  moved the core clock's spread 0.182 ns from the tree stage's
  prediction, 12 ps more than the 0.17 ns that the stage allows for
  (floorplan and clocking, Clocking).
- Utilization is 51.99% against 52%, with the pointer buffers' multiplexers
  and gates in the lanes.
- Sign-off's IR drop applies the supply at every TopMetal2 pin shape of
  the top, and three of them lie in the channels between the lanes, short
  of the west edge and under the LEF's obstruction, where the parent
  cannot reach them (integration notes, Power). The top's 0.272% counts
  them as supplies.
- The stricter antenna deck finds one net of the top at a ratio of 200.2
  against the deck's 200 (`u_apb_regs.cfg_thr_offset[55]`, 197.8 of it on
  Metal2, into a scan input), which the check lets stand up to 220 and
  sign-off's own antenna check passes.
- The correlator's word history (about 10 mW of the block at full rate)
  and the lanes' word pipelines still move every register on each word.
- The top has no clock gates; with them (top-28, release 1.4) the core
  clock spread over 0.898 ns across the hierarchy, and routing moved a
  gated top's spread by twice what the tree stage's allowance keeps.
- Extra mutant draws on the lane (seeds 2 and 3) left survivors outside the
  new code that have no test yet (verification, Mutants); the default draw's
  survivors are as in release 1.4.
- The capture history holds other stale words than release 1.4's between a
  core reset and word 0 of the next record; only the window SRAM's data
  pins see them, with its write enable low (verification, Equivalence of
  the pointer buffers).
- The deskew control pairs markers correctly only inside the bounds that
  the specification gives software (interface, Shot trigger): every
  lane's marker within `MARKER_WAIT`, `MARKER_WAIT` below the time to the
  next shot's markers and two trigger spacings, 160 words between a
  lane's markers, and no trigger edge after a core reset until the
  earlier shots' markers are in. Outside them a marker can answer the
  wrong entry, and with markers more than one trigger spacing behind
  their edge later shots can be shifted by one. The reset value of
  `MARKER_WAIT` keeps the bounds only for triggers at least 4,096 core
  cycles apart.
- The rule took three forms before no case worked on the deskew control
  alone, nor 40,000 random stimuli inside the bounds, shifted a shot
  (review table T2); the random bench models the lanes at their
  handshake only, without elastic buffers, clocks or resets.
- The pairing cases run on `make pairing`, outside the twelve bench runs
  that the sign-off command counts at a release, and not on netlists.
  `pairing_enable`'s write was placed by hand on this case's clock
  phases, so only its late outcome is exercised.
- The skew budget (top control, Skew limit) counts 200 ppm of drift
  between lanes. With each lane clock allowed 200 ppm off 125 MHz either
  way, two lanes can be 400 ppm apart, 1.64 words over a 4,096-word
  record, which the budget's 4 cycles of margin take but its table does
  not show.
- `scripts/flat_views.tcl` and `scripts/fitter_picture.tcl` still set one
  wire estimate for every corner.
- The top is about 10,000 cells over its estimate because of the fitter.
- `make proofs` reads older commits, so it needs the full history.

## Release 1.6

Release 1.6 is the commit tagged `v1.6`. It was built with `make` in a
clean clone with the locked limits beside it, on a machine shared with
other runs. The top's RTL changed three times while it was built, as each
review round of the pairing rule found a case that still shifted shots, and
three flow faults were fixed on the way (the router's crash in the
global-route stage, a scan chain that ended on a reset synchronizer's first
stage, which sign-off's crossing check failed in top-31, and the outline's
height rounded up one row too many, which failed top-32's die-area goal);
each fix was committed and pulled into the clone, and the stages that read
it were run again. The lane gave lane-26's database again (same SHA-256),
and the top was laid out from its floorplan as top-33. With top-33's
figures recorded by `signoff run signoff/lrx_top.toml --record` (30
passed; its goals item failed only because the pending row for the die
area had nothing left to excuse, and the row was removed), `make signoff
SIGNOFF_FLAGS=--release` at `0c2a042`, whose make inputs are those of
the tagged commit, read lrx_lane SIGNOFF PASS (30 passed) and lrx_top
SIGNOFF PASS (32 passed), `record` included at both levels, and own
checks 7 passed. `make views-check` and `make antenna-strict` passed; the
record is [runs/release_1_6.rst](runs/release_1_6.rst).

## Release 1.5

Release 1.5 is the commit tagged `v1.5`. It was built with `make` in a
clean clone with the locked limits beside it, on a machine shared with
other runs, and signed off there with `make signoff SIGNOFF_FLAGS=--record`:
lrx_lane SIGNOFF PASS (29 passed) and lrx_top SIGNOFF PASS (31 passed), `record`
N/A at both levels because the run wrote the figures, own checks
7 passed, and `make views-check` PASS. With that record committed, `make
signoff SIGNOFF_FLAGS=--release` in the same clone read lrx_lane SIGNOFF
PASS (30 passed) and lrx_top SIGNOFF PASS (32 passed), `record` included,
and own checks 7 passed. Three flow fixes (the lane's
ECO fallback, the top's last ECO round) were committed while `make` ran
and pulled into the clone before the stages that read them, and the
stages that had run on the earlier files were run again; the record is
[runs/release_1_5.rst](runs/release_1_5.rst).

## Release 1.4

Release 1.4 is the commit tagged `v1.4`. It was built with `make` in a
clean clone with the locked limits beside it (59 min, on a machine shared
with other runs; the build started at `d873e52`, whose make inputs are the
same) and signed off there with `make signoff`, without `--release`
because the power goal is open: lrx_lane SIGNOFF PASS (30 passed) and
lrx_top SIGNOFF OPEN on the power goal alone (31 passed), `record`
included at both levels, own checks 7 passed, and `make views-check` PASS.
The `--record` runs of lane-24 and top-27 that wrote `runs/signoff.csv`
read 29 passed each: `record` reads N/A where a run writes the figures
instead of comparing them, and top-27's also failed `levels`, because the
lane's run then on disk had been made with the gated top's RTL, which the
lane's testbench reads; with the lane's run repeated, `levels` passed
(`--only levels`), as it did in the release run. Every
figure equals lane-24's and top-27's, and the final databases have the same
checksums; the record is [runs/release_1_4.rst](runs/release_1_4.rst).

## Release 1.3

Release 1.3 is the commit tagged `v1.3`.
It was built with `make` in a clean clone with the locked limits beside it
(52 min, on a machine shared with other runs; the build started at
`cb472cd`, whose make inputs are the same) and signed off there with
`make signoff SIGNOFF_FLAGS=--release` (20 min): lrx_lane SIGNOFF PASS
(30 passed) and lrx_top SIGNOFF PASS (32 passed, the power goal among
them), `lock` and `record` included at both levels, own checks 7 passed,
and `make views-check` PASS. Every figure equals lane-23's and top-25's,
and the final databases have the same checksums; the record is
[runs/release_1_3.rst](runs/release_1_3.rst), and the Gray, clock-tree and
views reports in `runs/` and `views/` come from this clean build.

## Release 1.2

Release 1.2 is commit `216ae9d`, tagged `v1.2`. It was built with `make`
in a clean clone with the locked limits beside it (62 min, on a machine
shared with other runs; the build started at `9798c98`, whose make inputs
are the same) and signed off there with
`make signoff SIGNOFF_FLAGS=--release` (20 min): lrx_lane SIGNOFF PASS
(30 passed) and lrx_top SIGNOFF PASS (32 passed), `lock` and `record`
included at both levels, own checks 7 passed, and `make views-check` PASS.
Every figure equals lane-19's and top-21's, and the final databases have
the same checksums; the record is
[runs/release_1_2.rst](runs/release_1_2.rst), and the Gray, clock-tree and
views reports in `runs/` and `views/` come from this clean build.

Release 1.1 (commit `9d182bf`, [runs/release_1_1.rst](runs/release_1_1.rst))
was signed off at both levels on the flow platform's Liberty, with runs
lane-18 and top-20, no spare cells, and hand-off SDCs that sourced a file
of the sign-off tool. Release 1.0 (commit `d30d916`,
[runs/release_1_0.rst](runs/release_1_0.rst)) was signed off at both
levels with the flat check open.

## Use

The sign-off command `signoff` (version 1.6) is a tool that the project
needs, with OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog,
KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: the pairing cases and the deskew control's random bench, lock, design, bench, mutants and coverage of both levels, then the flow of both levels through placement with the floorplan check and `signoff run --early` of both levels |
| `make` | the flow of both levels from RTL to GDS, and the hand-off views (52 to 59 minutes from a clean clone with FLOW_THREADS=4 and ROUTE_THREADS=8, in releases 1.2 to 1.4) |
| `make views` | the hand-off views in `build/views/LEVEL/`: GDS, abstract LEF (the top's with the keep-out open), final netlist, and at each corner the Liberty, the extracted SPEF (C_UNIT 1.12, 1 and 0.88) and the SDC of both modes (`LEVEL_CORNER.MODE.sdc`, written by OpenSTA, reading no other file) |
| `make views-check` | reads every hand-off view back with OpenROAD, OpenSTA and KLayout (`check_setup` on every SDC, a 400 um block placed in the keep-out of a scratch parent), and writes `build/views/MANIFEST.txt` |
| `make antenna-strict` | a stricter copy of the PDK's antenna deck, made at run time, on the top's GDS, with the worst ratios on nets into and out of the lanes (about 18 minutes; outside CI) |
| `make pairing` | the deskew control's six pairing cases on a bench built by `scripts/run_cases.sh` (about 2 minutes; in `make ci`, because `design.json` holds the twelve bench runs that the sign-off command allows) |
| `make cases` | generates the lane-clock run's cases (about 10 MB, not committed); `make ci` and `make signoff` run it first |
| `make deskew-random` | the deskew control alone on 4,000 random stimuli inside the pairing bounds, half of them with `LANE_ENABLE` writes (23 s with 4 jobs on 4 cores; part of `make ci`) |
| `make picture`, `make picture-fitter` | the layout pictures in `doc/` from the routed databases |
| `make signoff` | the sign-off command on both levels, then the project's own checks (20 minutes after `make`); a release passes `SIGNOFF_FLAGS=--release` |
| `make checks` | the project's own checks alone (scan shift, four-state, Gray spread, flat timing, clock tree, utilization, spare cells and revision tie pairs) |
| `make proofs` | fourteen Yosys proofs: the upper bits of the fitter's P accumulators reach no output, the fitter's registered operands equal release 1.0's, the report FIFO's count equals the FIFO before the review's finding F4, as does release 1.0's, each lane unit with clock gates, and the whole lane, equals release 1.2's (the threshold, capture and lane as release 1.4 had them), the threshold's pointer delay line and the capture history each equal the shift line that they replaced once filled, and the threshold and capture on shift lines equal release 1.4's (about 5 minutes; reads older commits, so it needs the full history) |
| `make leakage` | each level's leakage at the slow, typical and fast corners from the routed databases |
| `make power-workload` | the block's power on the bench's `workload` run, each level in `build/power_workload/` (about 4 minutes after `make`; sign-off's own power check runs `lane_clock`) |
| `python3 scripts/power_breakdown.py build/signoff/lrx_top build/signoff/lrx_lane` | the power at the operating point by level, unit, clock domain and kind, from the sign-off folders |
| `python3 model/gen_cases.py` | writes the bench's cases into `tests/cases/` |
| `signoff run signoff/lrx_top.toml --only bench` | the top-level testbench alone |

`build/` holds every result and is never committed.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, the testbench of the deskew control alone and the Yosys proofs |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated stimulus and expected reports |
| `constraints/` | SDC of both levels in the modes `func` and `shift` |
| `flow/` | the Tcl flow, shared procedures in `flow/lib/` and one folder a level |
| `signoff/` | sign-off configurations and the locked limits; a pending list when anything is open |
| `views/` | the committed abstract LEF and Liberty views of both levels, which sign-off compares with the rebuilt ones |
| `scripts/` | the project's own checks, the pairing and random deskew runs, the power breakdown and the leakage count |
| `doc/` | specification, interface, floorplan, verification, review, integration |
| `runs/` | the runs table and the records of runs that decided something |
