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

![Routed top (run top-17): four lanes on the west edge, the fitter and the top's logic in the east column, the report FIFO's two SRAMs and the template SRAM, the keep-out at the northeast corner](doc/layout_top.png)

Release 1.0 (commit `d30d916`, tag `v1.0`) was rebuilt from a clean clone
and signed off with `--release`: **SIGNOFF PASS** for the lane (30 checks)
and for the top (32 checks). Its figures equal those of the runs lane-18
and top-17 below. The design is **not fully closed**: the project's own
flat timing check, which uses the PDK's standard-cell Liberty
(revision 0.1.4) as the flow does, misses setup by 0.116 ns on three
endpoints of the fitter's multipliers, which sign-off, reading the flow
platform's copy (revision 0.1.3), meets by 0.070 ns (see below). The
routed lane is in [doc/layout_lane.png](doc/layout_lane.png), and the
fitter's cells in the routed top in
[doc/top_fitter_final.png](doc/top_fitter_final.png). The worst setup and
hold paths are in [runs/lane18_paths.rst](runs/lane18_paths.rst) and
[runs/top17_paths.rst](runs/top17_paths.rst).

## Targets and results

All figures come from the sign-off runs of lane-18 and top-17 and the
project's own checks on them (`make signoff` in a checkout of commit
`ab5b608`), with the RTL of commit `39be6f8`; the runs are listed in
[runs/runs.csv](runs/runs.csv). Timing is at the slow corner (1.08 V,
125 C) with 5% OCV, the setup uncertainty and extracted parasitics of each
corner, and the top is timed with the lane's Liberty views; the flat check
times both netlists together.

| target | limit | result | status |
|---|---|---|---|
| core_clk, lane | 140 MHz | setup +0.644 ns, hold +0.073 ns (fast corner), lane-18 | met |
| core_clk, top | 140 MHz | setup +0.070 ns, hold +0.064 ns (fast corner), top-17 | met |
| core_clk, flat across the hierarchy | 140 MHz | setup -0.116 ns on `u_fitter.u_em.u_mult_2.sum_row[18]` at the slow corner with the PDK's Liberty revision 0.1.4, hold +0.055 ns (own script `flat_timing`) | open |
| shift mode, 25 MHz | both levels | setup +1.12 ns (lane-18), +5.69 ns (top-17), hold +0.064 ns | met |
| clock slew at registers | 150 ps (typical) | 88 ps (lane-18), 100 ps (top-17) | met |
| slew, capacitance, fanout | Liberty limits | clean at both levels | met |
| core skew | 0.6 ns in a partition, 0.8 ns across the hierarchy | core insertion at most 3.677 ns, skew 0.506 ns in a lane and 0.716 ns across the hierarchy; rx insertion 1.485 ns, skew 0.161 ns; worst of both corners (own script `clock_tree`) | met |
| Gray bus spread | 1.0 ns | 0.579 ns worst of 24 bus measurements, datapath 0.574 ns (own script `gray_spread`, report in [runs/gray_spread_report.txt](runs/gray_spread_report.txt)) | met |
| static IR drop | 1.5% a level | 0.093% (lane-18), 0.168% (top-17) | met |
| DRC, LVS, antennas, routing | clean | clean at both levels | met |
| fit throughput | at most 965 cycles a fit | 960 (bench `workload`) | met |
| EM iteration | at most 160 cycles | 160 (bench `workload`) | met |
| lane-clock run: no slip, loss or misaligned shot | clean | clean over 1,025 shots, lanes 0 to 200 ppm apart, 41 words of drift (bench `lane_clock`, [runs/lane_clock_run.rst](runs/lane_clock_run.rst)) | met |
| cells, lane | about 16,000 | 14,840 synthesized (threshold window 128, the largest accepted) | under the estimate |
| cells, top alone | about 14,000 | 24,879 synthesized | over the estimate (fitter) |
| cells, all levels | about 78,000 placed | 84,239 synthesized (the top and four lanes); 112,558 standard cells placed (32,542 in the top, 20,004 in each lane; buffers, clock cells, ties and taps in, fill and decap out) | over the estimate (fitter) |
| utilization | 52% | 51.2% (own script `utilization`, routed levels) | met |
| outline | about 1.3:1 | 2,287.20 x 2,974.86 um (1.30:1), 6.806 mm2 | met |

## RTL freeze and the changes after it

The RTL was frozen at commit `f1e3f7b`, with the outline that follows from
the routed areas of the first pass at 52% utilization and about 1.3:1
(doc/floorplan.rst, Top, Outline). Four changes came after the freeze, each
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

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact reference
model (`model/`), the RTL at full size, the top-level testbench with twelve
runs that all pass (the lane-clock run among them), coverage and mutants at
both levels (in CI), the constraints of both modes at both levels, the flow
from RTL to GDS at both levels with ECO rounds on each corner's own
parasitics, the hand-off views (`make views`, read back by
`make views-check`), and the sign-off of the lane (SIGNOFF PASS, lane-18)
and of the top (SIGNOFF PASS in the release run of top-17's commit).

Open, listed in `signoff/pending` with its figure and cause:

- the project's own check `flat_timing`: in the functional mode at the slow
  corner three endpoints of the fitter's multipliers miss by up to
  0.116 ns (`u_fitter.u_em.select_10` to `u_mult_2.sum_row[18]`). Sign-off
  meets the same paths by 0.070 ns. The difference is the standard-cell
  Liberty and not the hierarchy: the flow and the project's checks read the
  PDK's revision 0.1.4, sign-off reads the flow platform's revision 0.1.3,
  and on top-16 the flat check with revision 0.1.3 read within 0.01 ns of
  sign-off (`runs/top17_closure.rst`). The paths carry size-1 and size-2
  fanout buffers from the placement stage's repair. The `rpt_ready` miss of
  top-14 is gone.

Known weaknesses: sign-off is not configured with the PDK's Liberty
revision 0.1.4, with which the top misses as the flat check does; the
top's criterion at global routing (-0.36 ns) was missed (-0.710 ns in
top-16); the hand-off SDC reads a helper file of the sign-off tool; the
top is about 10,000 cells over its estimate because of the fitter; trial
top-18t, with no size-1 buffer in any repair of the top, still read
-0.084 ns in the flow and was not kept.

## Release 1.0

Release 1.0 is commit `d30d916`, tagged `v1.0`: the RTL of `39be6f8` with
the flow of `ab5b608` and top-17's views and sign-off record. It was built
and signed off from a clean clone of that commit, with no build folder and
an empty home directory, on a machine of 15 cores at the Makefile's thread
counts (FLOW_THREADS=4, ROUTE_THREADS=8). The record is
[runs/release_1_0.rst](runs/release_1_0.rst).

| step | time | result |
|---|---|---|
| `make` | 75 min (other runs shared the machine) | both levels to GDS, and the hand-off views |
| `make signoff SIGNOFF_FLAGS=--release` | 21 min | lrx_lane SIGNOFF PASS (30 checks), lrx_top SIGNOFF PASS (32 checks); own checks 5 passed, `flat_timing` failed (-0.116 ns) |
| `make views-check` | 2 min | every view read back, manifest in `views/MANIFEST.txt` |

Every figure of the targets table above came out the same in this run, and
the command's `record` check passed at both levels. Closed in this release
is every target that the table marks met. Open is the flat timing check,
listed in `signoff/pending` with its figure and cause, so the block is
released as not fully closed.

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
| `make signoff` | the sign-off command on both levels, then the project's own checks (21 minutes after `make`); a release passes `SIGNOFF_FLAGS=--release` |
| `make checks` | the project's own checks alone (scan shift, four-state, Gray spread, flat timing, clock tree, utilization) |
| `make proofs` | the proof that the upper bits of the fitter's P accumulators reach no output (Yosys, about 30 s) |
| `python3 model/gen_cases.py` | writes the bench's cases into `tests/cases/` |
| `signoff run signoff/lrx_top.toml --only bench` | the top-level testbench alone |

`build/` holds every result and is never committed.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated stimulus and expected reports |
| `constraints/` | SDC of both levels in the modes `func` and `shift` |
| `flow/` | the Tcl flow, shared procedures in `flow/lib/` and one folder a level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `views/` | the committed abstract LEF and Liberty views of both levels, which sign-off compares with the rebuilt ones |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, floorplan, verification, review, integration |
| `runs/` | the runs table and the records of runs that decided something |
