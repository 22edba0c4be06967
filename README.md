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

The design is **not signed off**. Both levels are routed to GDS and have
had a full run of the sign-off command. The lane reads SIGNOFF OPEN with
one item open, and the top reads SIGNOFF FAIL on setup timing, slew and
capacitance. The picture shows the top after its clock trees.

## Targets and results

Figures come from commit `b0293c6`: sign-off runs of the routed lane
(run lane-15) and the routed top (run top-10) in
[runs/runs.csv](runs/runs.csv), the bench run of that commit, and the
project's own checks in [runs/own_checks.rst](runs/own_checks.rst). Timing
is at the slow corner (1.08 V, 125 C) with 5% OCV, the setup uncertainty
and extracted parasitics. The top is timed with the lane's Liberty views,
not flat.

| target | limit | result | status |
|---|---|---|---|
| core_clk, lane | 140 MHz | setup +0.324 ns, hold +0.024 ns (fast corner) | met |
| core_clk, top | 140 MHz | setup -0.796 ns on 92 endpoints (APB read mux, fitter), hold +0.044 ns | open |
| shift mode, 25 MHz | both levels | setup +0.74 ns (lane), +0.04 ns (top) | met |
| clock slew at registers | 150 ps (typical) | 71 ps (lane), 73 ps (top) | met |
| core skew across the hierarchy | 0.8 ns | about 1.57 ns on the tree databases: the top's SRAM clock pins arrive 1.3 ns early | open |
| Gray bus spread | 1.0 ns | 0.378 ns worst, datapath 0.548 ns (routed lane, own script) | met |
| static IR drop | 1.5% a level | 0.126% (lane), 0.171% (top) | met |
| DRC, LVS, antennas, routing | clean | clean at both levels | met |
| fit throughput | at most 965 cycles a fit | 960 (bench `workload`) | met |
| EM iteration | at most 160 cycles | 160 (bench `workload`) | met |
| lane-clock run: no slip, loss or misaligned shot | clean | clean (bench `workload`) | met |
| cells, lane | about 16,000 | 15,569 synthesized (threshold window 128), 20,770 placed | met |
| cells, top alone | about 14,000 | 23,810 synthesized, 31,015 placed | over the estimate (fitter) |
| placed cells, whole block | about 78,000 | 114,095 | over the estimate |
| utilization | 52% | 55.5% after the trees (51.8% at placement) | open |
| outline | about 1.3:1 | 2,183.04 x 2,887.92 um (1.32:1) | met |

## RTL freeze

The RTL is frozen at commit `f1e3f7b`. The outline follows from the routed
areas of the first pass at 52% utilization and about 1.3:1
(doc/floorplan.rst, Top, Outline): the die is 2,287.20 um by 2,974.86 um,
or 6.804 mm2. A later RTL change needs a reason from a report, a review or
a failing test.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact reference
model (`model/`), the whole RTL at full size, the top-level testbench with
ten runs that all pass, coverage and mutants at both levels, the
constraints of both modes at both levels, and the flow from RTL to GDS at
both levels. The RTL is not frozen yet.

Open, each listed in `signoff/pending` with its figure and cause:

- lane `rtl`: 124 correlator registers read as different from the RTL,
  because synthesis merged an inverted copy of the code register.
- top `slack`, `electrical` and `levels`: the setup miss above, 21 slew
  and 26 capacitance misses on long nets, and the lane's open item.
- the project's own checks `flat_timing`, `clock_tree` and `utilization`
  (`make checks`): the first two have not run on the extracted top, and
  the third reads 55.5%.
- the EM fitter makes the top about 9,800 cells larger than its estimate.
- the window header's peak fields are written by the lanes but read by
  nothing, so mutants there are not visible at the ports.
- the hand-off views (`make views`) are not in the flow yet.

## Use

The sign-off command `signoff` (version 1.6) is a tool that the project
needs, with OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog,
KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage of both levels, then the flow of both levels through placement with the floorplan check and `signoff run --early` of both levels |
| `make` | the flow of both levels from RTL to GDS |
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
