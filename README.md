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

![Placed top: four lanes on the west edge, the top's logic and SRAMs in the east column, the keep-out at the northeast corner](doc/layout_top.png)

The design is **not signed off**. The lane, rebuilt from the frozen RTL to
GDS (run lane-17), reads **SIGNOFF PASS** with all 28 checks passed. The top,
rebuilt around it (run top-12), reads SIGNOFF OPEN: 29 checks pass (DRC, LVS,
antennas, IR drop, equivalence, electrical, clocks, levels and the rest) and
one is open, setup in the functional mode at the slow corner, missed by
0.657 ns on 78 fitter endpoints. The picture shows the top of top-12 after its
clock trees.

## Targets and results

All figures come from the full sign-off runs of lane-17 and top-12 and the
project's own checks on them (`make checks`), built by the flow of commit
`30db176` from the RTL of commit `f1e3f7b`; the runs are listed in
[runs/runs.csv](runs/runs.csv) and [runs/eco_rounds.rst](runs/eco_rounds.rst).
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV, the setup
uncertainty and extracted parasitics, and the top is timed with the lane's
Liberty views; the flat check times both netlists together.

| target | limit | result | status |
|---|---|---|---|
| core_clk, lane | 140 MHz | setup +0.657 ns, hold +0.072 ns (fast corner), lane-17 | met |
| core_clk, top | 140 MHz | setup -0.657 ns on 78 endpoints (fitter M-step), hold +0.019 ns (fast corner), top-12 | open |
| core_clk, flat across the hierarchy | 140 MHz | setup -0.852 ns (same fitter paths), hold +0.007 ns (own script `flat_timing`) | open |
| shift mode, 25 MHz | both levels | setup +1.19 ns (lane-17), +5.66 ns (top-12) | met |
| clock slew at registers | 150 ps (typical) | within the limit at both levels (sign-off `clocks`) | met |
| slew and capacitance | Liberty limits | clean at both levels | met |
| core skew | 0.6 ns in a partition, 0.8 ns across the hierarchy | 0.366 ns in a lane, 0.760 ns across the hierarchy, insertion at most 3.72 ns (own script `clock_tree`) | met |
| rx insertion and skew | 4.6 ns, 0.5 ns | 1.434 ns, 0.122 ns (own script `clock_tree`) | met |
| Gray bus spread | 1.0 ns | 0.400 ns worst, datapath 0.594 ns (own script `gray_spread`) | met |
| static IR drop | 1.5% a level | 0.092% (lane-17), 0.124% (top-12) | met |
| DRC, LVS, antennas, routing | clean | clean at both levels | met |
| fit throughput | at most 965 cycles a fit | 960 (bench `workload`) | met |
| EM iteration | at most 160 cycles | 160 (bench `workload`) | met |
| lane-clock run: no slip, loss or misaligned shot | clean | clean (bench `workload`) | met |
| cells, lane | about 16,000 | 15,560 synthesized (threshold window 128) | met |
| cells, top alone | about 14,000 | 23,977 synthesized | over the estimate (fitter) |
| utilization | 52% | 51.7% (own script `utilization`, routed levels) | met |
| outline | about 1.3:1 | 2,287.20 x 2,974.86 um (1.30:1) | met |

## RTL freeze

The RTL is frozen at commit `f1e3f7b`. The outline follows from the routed
areas of the first pass at 52% utilization and about 1.3:1
(doc/floorplan.rst, Top, Outline): the die is 2,287.20 um by 2,974.86 um,
or 6.804 mm2. A later RTL change needs a reason from a report, a review or
a failing test.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact reference
model (`model/`), the whole RTL at full size and frozen, the top-level
testbench with ten runs that all pass, coverage and mutants at both levels
(in CI), the constraints of both modes at both levels, the flow from RTL to
GDS at both levels with two ECO rounds on extracted parasitics, the hand-off
views (`make views`), and the lane's sign-off (SIGNOFF PASS, lane-17).

Open, each listed in `signoff/pending` with its figure and cause:

- top `slack`: setup at the slow corner, -0.657 ns on 78 endpoints in
  top-12, all in the fitter's M-step: from `step13_variance` through the
  leading-one search, the normalising shift and the log lookup to
  `log_p_file` and `step14_*`, about 40 gates and 6.9 ns of data path in one
  cycle. Three flows (top-10, top-11, top-12) have missed it. The ECO stage
  now removes the buffer chains that setup repair strung on these paths and
  buffers weak gates; on top-11's database it reached -0.211 ns, on top-12's
  -0.657 ns, so the path has no margin for placement noise. A register stage
  in that path, within the EM iteration's 160 cycles, is the change that the
  reports call for; it is an RTL change after the freeze and has not been made.
- the project's own check `flat_timing` (`make checks`): the same fitter
  paths, -0.852 ns flat at the slow corner; the other three mode and corner
  runs pass.
- the EM fitter makes the top about 10,000 cells larger than its estimate,
  and its cells spread along the lanes' east edges.
- the window header's peak fields are written by the lanes but read by
  nothing, so mutants there are not visible at the ports.

## Use

The sign-off command `signoff` (version 1.6) is a tool that the project
needs, with OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog,
KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage of both levels, then the flow of both levels through placement with the floorplan check and `signoff run --early` of both levels |
| `make` | the flow of both levels from RTL to GDS, and the hand-off views |
| `make views` | the hand-off views in `build/views/LEVEL/`: GDS, abstract LEF, Liberty at each corner, final netlist, extracted SPEF (its C_UNIT carries the slow corner's factor of 1.12) and the SDC of both modes |
| `make signoff` | the sign-off command on both levels, then the project's own checks |
| `make checks` | the project's own checks alone (scan shift, four-state, Gray spread, flat timing, clock tree, utilization) |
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
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, floorplan, verification, review, integration |
| `runs/` | the runs table and the records of runs that decided something |
