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

The design is **not signed off**. The lane has been rebuilt from the frozen
RTL to GDS (run lane-16) and reads SIGNOFF OPEN, with one item open. The top
has been rebuilt on its new outline to GDS (run top-11), and its full
sign-off run reads SIGNOFF OPEN with 27 checks passed (DRC, LVS, antennas,
IR drop, equivalence and the rest) and three open: it misses setup by
0.667 ns in the fitter, has 6 slew and 5 capacitance misses, and its check
of levels follows the lane's open item. The picture shows the top of top-11
after its clock trees.

## Targets and results

Lane figures come from the full sign-off run of lane-16 and top figures
from the full sign-off run of top-11, both built by the flow of commit
`53e6b71`; the runs are listed in [runs/runs.csv](runs/runs.csv) and
[runs/rtl_freeze_pass.rst](runs/rtl_freeze_pass.rst). Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV, the setup uncertainty and extracted
parasitics. The top is timed with the lane's Liberty views, not flat.

| target | limit | result | status |
|---|---|---|---|
| core_clk, lane | 140 MHz | setup +0.579 ns, hold +0.023 ns (fast corner), lane-16 | met |
| core_clk, top | 140 MHz | setup -0.667 ns on 37 endpoints (fitter), hold +0.037 ns (fast corner), top-11 | open |
| shift mode, 25 MHz | both levels | setup +1.08 ns (lane-16), +5.55 ns (top-11) | met |
| clock slew at registers | 150 ps (typical) | within the limit at both levels (sign-off `clocks`, lane-16 and top-11) | met |
| slew and capacitance | Liberty limits | lane clean; top 6 slew and 5 capacitance misses on long nets (top-11) | open |
| core skew across the hierarchy | 0.8 ns | 0.740 ns, insertion to lane flops at most 3.78 ns, flat on the routed lane-16 and top-11 (own script `clock_tree`) | met |
| Gray bus spread | 1.0 ns | 0.484 ns worst, datapath 0.633 ns (routed lane-16, own script) | met |
| static IR drop | 1.5% a level | 0.117% (lane-16), 0.148% (top-11) | met |
| DRC, LVS, antennas, routing | clean | clean in lane-16 and top-11 | met |
| fit throughput | at most 965 cycles a fit | 960 (bench `workload`) | met |
| EM iteration | at most 160 cycles | 160 (bench `workload`) | met |
| lane-clock run: no slip, loss or misaligned shot | clean | clean (bench `workload`) | met |
| cells, lane | about 16,000 | 15,638 synthesized (threshold window 128) | met |
| cells, top alone | about 14,000 | about 23,900 synthesized | over the estimate (fitter) |
| utilization | 52% | 51.9% with the routed lane-16 and the top of top-11 at global routing (own script) | met |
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
(in CI), the constraints of both modes at both levels, and the flow from RTL
to GDS at both levels, with an ECO stage that repairs on the routed wires'
extracted parasitics.

Open, each listed in `signoff/pending` with its figure and cause:

- lane `rtl`: 124 correlator registers read as different from the RTL in
  lane-16. The flow's synthesis mapped the array `partial_group` as two
  wide words, so the netlist's register names pointed at other bits than
  the RTL's. Commit `8d8c531` maps memories to registers before any
  optimisation; on its floorplan netlist the `rtl` check alone passes, but
  the lane has not been rebuilt and signed off with it yet.
- top `slack`, `electrical` and `levels`: the figures of top-11 above, and
  the lane's open item. The worst two fitter paths of top-11 each run
  through a chain of 35 or 37 single-fanout buffers that setup repair
  strung between gates a few microns apart; the flow now removes such
  chains (commit `8d8c531`), whose run is not in these figures yet.
- the project's own check `flat_timing` (`make checks`) on the routed lane-16
  and top-11: the functional mode misses setup by 0.783 ns at the slow corner
  on the top's fitter paths, and hold at the fast corner reads -0.000 ns
  (rounded). The shift mode passes at both corners.
- the EM fitter makes the top about 9,900 cells larger than its estimate, and
  its cells spread along the whole height of the lanes, which sets the top's
  setup misses.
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
