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

The design is **not signed off**. It is placed with clock trees at both
levels; routing, GDS and the full sign-off run are the next work.

## Targets and results

Figures come from commit `COMMIT` (runs lane-9 and top-5 of
[runs/runs.csv](runs/runs.csv), and the bench run of that commit). Timing is
at the slow corner (1.08 V, 125 C) with 5% OCV and the setup uncertainty,
with placement parasitics, not extracted ones.

| target | limit | result | status |
|---|---|---|---|
| core_clk | 140 MHz | WNS +0.007 ns (lane), -0.003 ns (top) after the trees | open: not routed |
| rx_clk0 to rx_clk3, pclk | 125 MHz, 50 MHz | met at placement | open: not routed |
| core insertion to lane flops | 5.1 ns | about 2.6 to 2.9 ns | estimate |
| core skew in a lane, across the hierarchy | 0.6 ns, 0.8 ns | about 0.2 ns, about 0.55 ns | estimate |
| rx insertion, skew | 4.6 ns, 0.5 ns | 1.1 ns, 0.06 ns | estimate |
| Gray bus spread | 1.0 ns | not measured (no routed layout) | open |
| fit throughput | at most 965 cycles a fit | 960 (bench `workload`) | met |
| EM iteration | at most 160 cycles | 160 (bench `workload`) | met |
| cells, lane | about 16,000 | 15,727 synthesized (threshold window 128) | met |
| cells, top alone | about 14,000 | 23,194 synthesized | over the estimate (fitter) |
| utilization | 52% | 50.4% at placement | open |
| outline | about 1.3:1 | 2,182.56 x 2,887.92 um (1.32:1) | at placement |
| static IR drop | 1.5% a level | not measured | open |
| lane-clock run: no slip, loss or misaligned shot | clean | clean (bench `workload`) | met |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact reference
model (`model/`), the whole RTL at full size, the top-level testbench with
ten runs that all pass, coverage of lines and branches, the constraints of
both modes at both levels, and the flow through placement and clock trees
at both levels.

Open, each listed in `signoff/pending` where the sign-off command judges
it:

- mutants: 23 of 30 caught in the lane and 24 of 30 at the top, against 26
  needed. The remaining survivors change nothing that the ports show (most
  sit in the window header's peak fields, which the fitter does not read),
  and are listed in the verification plan.
- routing, antenna repair, fill, GDS, the hand-off views from routed
  layouts, and a full sign-off run at both levels.
- the project's own scripts that need a routed layout: the Gray bus spread
  report, flat timing across the hierarchy, scan shift simulation through
  every chain, the four-state simulation, and the measured clock insertion
  and skew.
- the top alone is about 9,000 cells over its estimate, almost all in the
  EM fitter.

## Use

The sign-off command `signoff` (version 1.6) is a tool that the project
needs, with OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog,
KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants of both levels, then the flow through placement of the lane with the floorplan check and `signoff run --early` of both levels |
| `make` | the flow of both levels as far as it goes today |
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
