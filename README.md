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

![Routed top (run top-20): four lanes on the west edge, the fitter and the top's logic in the east column, the report FIFO's two SRAMs and the template SRAM, the keep-out at the northeast corner](doc/layout_top.png)

Both levels are signed off from one commit: **SIGNOFF PASS** for the lane
(run lane-18, 29 checks passed) and for the top (run top-20, 31 checks
passed), every one of the project's own checks passes (`make checks`: scan
shift, four-state, Gray spread, flat timing at every mode and corner, clock
trees, utilization), and `signoff/pending` is empty. The flat timing miss
of release 1.0 (-0.116 ns on the fitter's multipliers) is gone after two
RTL changes with equivalence proofs (below); flat timing now meets by
+0.185 ns (setup) and +0.051 ns (hold). The routed lane is in
[doc/layout_lane.png](doc/layout_lane.png), and the fitter's cells in the
routed top in [doc/top_fitter_final.png](doc/top_fitter_final.png). The
worst setup and hold paths are in
[runs/lane18_paths.rst](runs/lane18_paths.rst) and
[runs/top20_paths.rst](runs/top20_paths.rst), and the record of the two
changes in [runs/top20_closure.rst](runs/top20_closure.rst).

## Targets and results

All figures come from the sign-off runs of lane-18 and top-20 and the
project's own checks on them (`signoff run` with `--record` and
`make checks` in a checkout of commit `faf628c`, with the RTL and flow of
commit `2586a02`); the runs are listed in [runs/runs.csv](runs/runs.csv).
The lane's RTL and flow did not change after lane-18, and it was signed
off again from the same commit as the top. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV, the setup uncertainty and extracted
parasitics of each corner, and the top is timed with the lane's Liberty
views; the flat check times both netlists together with the PDK's
standard-cell Liberty.

| target | limit | result | status |
|---|---|---|---|
| core_clk, lane | 140 MHz | setup +0.644 ns, hold +0.073 ns (fast corner), lane-18 | met |
| core_clk, top | 140 MHz | setup +0.302 ns, hold +0.065 ns (fast corner), top-20 | met |
| core_clk, flat across the hierarchy | 140 MHz | setup +0.185 ns, hold +0.051 ns, worst of func and shift at the slow and fast corners (own script `flat_timing`) | met |
| shift mode, 25 MHz | both levels | setup +1.12 ns (lane-18), +5.85 ns (top-20), hold +0.065 ns | met |
| clock slew at registers | 150 ps (typical) | 88 ps (lane-18), 99 ps (top-20) | met |
| slew, capacitance, fanout | Liberty limits | clean at both levels | met |
| core skew | 0.6 ns in a partition, 0.8 ns across the hierarchy | core insertion at most 3.658 ns, skew 0.506 ns in a lane and 0.714 ns across the hierarchy; rx insertion 1.485 ns, skew 0.161 ns; worst of both corners (own script `clock_tree`, report in [runs/clock_tree_report.txt](runs/clock_tree_report.txt)) | met |
| Gray bus spread | 1.0 ns | 0.577 ns worst of 24 bus measurements, datapath 0.574 ns (own script `gray_spread`, report in [runs/gray_spread_report.txt](runs/gray_spread_report.txt)) | met |
| static IR drop | 1.5% a level | 0.093% (lane-18), 0.137% (top-20) | met |
| DRC, LVS, antennas, routing | clean | clean at both levels | met |
| fit throughput | at most 965 cycles a fit | 960 (bench `workload`) | met |
| EM iteration | at most 160 cycles | 160 (bench `workload`) | met |
| lane-clock run: no slip, loss or misaligned shot | clean | clean over 1,025 shots, lanes 0 to 200 ppm apart, 41 words of drift (bench `lane_clock`, [runs/lane_clock_run.rst](runs/lane_clock_run.rst)) | met |
| cells, lane | about 16,000 | 14,840 synthesized (threshold window 128, the largest accepted) | under the estimate |
| cells, top alone | about 14,000 | 24,870 synthesized | over the estimate (fitter) |
| cells, all levels | about 78,000 placed | 84,230 synthesized (the top and four lanes); 112,178 standard cells placed (32,162 in the top, 20,004 in each lane; buffers, clock cells, ties, taps and antenna diodes in, fill and decap out) | over the estimate (fitter) |
| utilization | 52% | 51.0% (own script `utilization`, routed levels) | met |
| outline | about 1.3:1 | 2,287.20 x 2,974.86 um (1.30:1), 6.806 mm2 | met |

## RTL freeze and the changes after it

The RTL was frozen at commit `f1e3f7b`, with the outline that follows from
the routed areas of the first pass at 52% utilization and about 1.3:1
(doc/floorplan.rst, Top, Outline). Six changes came after the freeze, each
with its reason in the review table (doc/design_review.rst, later changes)
and its record in `runs/`:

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

The proofs run in `make proofs` (outside CI, since they read older
commits from the repository's history), and each was seen to fail on a
deliberately wrong copy.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact reference
model (`model/`), the RTL at full size, the top-level testbench with twelve
runs that all pass (the lane-clock run among them), coverage and mutants at
both levels (in CI), the constraints of both modes at both levels, the flow
from RTL to GDS at both levels with ECO rounds on each corner's own
parasitics, the hand-off views (`make views`, read back by
`make views-check`), the sign-off of the lane (SIGNOFF PASS, lane-18) and
of the top (SIGNOFF PASS, top-20) from one commit, and every own check.

Open: nothing is listed in `signoff/pending`.

Known weaknesses:

- The top's criterion at global routing (-0.36 ns) is missed: top-20 read
  -0.734 ns there. The cause is the global-route stage's own repair, which
  strung a chain of `rebuffer` cells (38 long) on the E-step's ring step;
  the first ECO round removes such chains, and the stage does not.
- Sign-off reads the flow platform's standard-cell Liberty (revision
  0.1.3), while the flow and the project's checks read the PDK's revision
  0.1.4, about 3% slower on long paths. The flat check, with 0.1.4, is the
  stricter of the two and passes.
- The lane's core skew is 0.506 ns of 0.6: the registers behind the
  threshold's and correlator's clock gates are clocked 0.2 to 0.3 ns before
  those on the free register tree, whose branch the tree builder gave more
  levels and a delay buffer. The lane was not rebuilt for it.
- The hand-off SDC reads a helper file of the sign-off tool.
- The top is about 10,000 cells over its estimate because of the fitter.

## Release 1.1

Release 1.1 is commit `9d182bf`, tagged `v1.1`: the RTL and flow of
`2586a02` with top-20's views, record and documents. It was built with
`make` in a clean clone (75 min, on a machine shared with other runs; the
build started at `faf628c`, whose make inputs are the same) and signed off
there with `make signoff SIGNOFF_FLAGS=--release` (24 min): lrx_lane
SIGNOFF PASS (29 passed), lrx_top SIGNOFF PASS (31 passed, record
compared), own checks 6 passed, `make views-check` PASS. The locked limits
were not beside that clone, so both levels were signed off once more with
`--release` and the limits in place: lrx_lane SIGNOFF PASS (30 passed) and lrx_top SIGNOFF PASS
(32 passed), `lock` included. Every figure equals
top-20's and lane-18's; the record is
[runs/release_1_1.rst](runs/release_1_1.rst), and the Gray, clock-tree and
views reports in `runs/` and `views/` come from this clean build.

Release 1.0 (commit `d30d916`, tag `v1.0`) is described in
[runs/release_1_0.rst](runs/release_1_0.rst); it was signed off at both
levels with the flat check open.

## Use

The sign-off command `signoff` (version 1.6) is a tool that the project
needs, with OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog,
KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage of both levels, then the flow of both levels through placement with the floorplan check and `signoff run --early` of both levels |
| `make` | the flow of both levels from RTL to GDS, and the hand-off views (75 minutes from a clean clone with FLOW_THREADS=4 and ROUTE_THREADS=8) |
| `make views` | the hand-off views in `build/views/LEVEL/`: GDS, abstract LEF, final netlist, the SDC of both modes, and Liberty and extracted SPEF at each corner (C_UNIT 1.12, 1 and 0.88) |
| `make views-check` | reads every hand-off view back with OpenROAD, OpenSTA and KLayout, and writes `build/views/MANIFEST.txt` |
| `make cases` | generates the lane-clock run's cases (about 10 MB, not committed); `make ci` and `make signoff` run it first |
| `make picture`, `make picture-fitter` | the layout pictures in `doc/` from the routed databases |
| `make signoff` | the sign-off command on both levels, then the project's own checks (24 minutes after `make`); a release passes `SIGNOFF_FLAGS=--release` |
| `make checks` | the project's own checks alone (scan shift, four-state, Gray spread, flat timing, clock tree, utilization, spare cells and revision tie pairs) |
| `make proofs` | four Yosys proofs: the upper bits of the fitter's P accumulators reach no output, the fitter's registered operands equal release 1.0's, and the report FIFO's count equals the FIFO before the review's finding F4, as does release 1.0's (about 1 minute; reads older commits, so it needs the full history) |
| `python3 model/gen_cases.py` | writes the bench's cases into `tests/cases/` |
| `signoff run signoff/lrx_top.toml --only bench` | the top-level testbench alone |

`build/` holds every result and is never committed.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the Yosys proofs |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated stimulus and expected reports |
| `constraints/` | SDC of both levels in the modes `func` and `shift` |
| `flow/` | the Tcl flow, shared procedures in `flow/lib/` and one folder a level |
| `signoff/` | sign-off configurations and the locked limits; a pending list when anything is open |
| `views/` | the committed abstract LEF and Liberty views of both levels, which sign-off compares with the rebuilt ones |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, floorplan, verification, review, integration |
| `runs/` | the runs table and the records of runs that decided something |
