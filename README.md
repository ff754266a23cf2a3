# Andesite-AXC: alien-crosstalk canceller

`axc` is the alien-crosstalk canceller of one port of a quad-port 5GBASE-T
PHY. It predicts the noise of each of the four pairs from the slicer errors of
earlier symbols (a 4x4 cross-pair matrix on the previous symbol's errors and
two older taps a pair), subtracts it, slices modulo 16 levels and forms the
new error, at one vector every two cycles of a 1.125 GHz clock. A background
update captures 4,096 error vectors in sixteen `fakeram_256x64` macros,
accumulates their covariances, solves for new coefficients in fixed point and
loads them into shadow registers, which become active at a frame strobe. A
register ring gives control and readback. The block is flat, in ASAP7, in a
strip of about 7:1 between the transmit datapath and the next port.

![The routed block, run full1](runs/full1_layout.png)

*Run `full1`, the routed GDS: signal and clock wiring on M2 (blue), M3
(green), M4 (red), M5 (purple), M6 (orange) and M7 (cyan, mostly the supply
straps), with the sixteen macros outlined along the south edge. M1, M8 and M9
are not drawn. `flow/routed_image.py` made the picture.*

**Status: not signed off; SIGNOFF OPEN (every miss on the pending list).** The
RTL is frozen at commit 0b649d9 and the outline is fixed. Run `full1` took it
from a clean build folder to the GDS, and a whole `signoff run` passed every
check but two: `slack` (−14.9 ps of setup on eight endpoints of the
statistics read, −0.5 ps of hold on one SRAM enable) and `rtl` (sign-off
cannot pair the flops of the unpacked arrays that synthesis turned into
memories). Both stand in `signoff/pending` with their figures and causes. A
timing ECO on the routed database repaired the timing but its detailed
route did not converge (55 spacing violations), so it is not the hand-off.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 889 ps | setup −14.9 ps (8 of 17,461 endpoints), hold −0.5 ps (1 endpoint), sign-off with extracted parasitics; all other modes and corners met | `full1` |
| ring clock | 4 ns | met (sign-off) | `full1` |
| throughput | ≤ 2 cycles a vector | 2.000 | bench `test=workload` |
| decision to next decision | 2 cycles | 2 | bench `test=workload` |
| west input to `fb_*` | ≤ 6 cycles | 4 | bench `test=workload` |
| west input to `dm_*` | ≤ 8 cycles | 6 | bench `test=workload` |
| coefficient update | ≤ 36 us at three taps | 23.4 us at two taps (built); 31.2 us at three taps | bench `test=update`; `scripts/update_at_three_taps.sh` |
| utilization at RTL freeze | 53 % | 53.0 % of the scan netlist at floorplan (outline script); 53.2 % after global placement; 55.7 % routed (sign-off, with taps, fill left out) | `full1` |
| outline | about 7:1 | core 506.898 x 73.440 um (6.90:1), die 511.218 x 77.760 um, frozen | `full1` |
| SLVT share | ≤ 25 % of instances | 6.8 % of the final netlist (13.1 % synthesized) | `full1` |
| instances | about 50,000 | 60,613 synthesized cells, 68,284 placed cells without fill and taps | `full1` |
| signal layers | M1 to M7 | M2 to M7, nothing above M7 (sign-off routing) | `full1` |
| static IR drop | ≤ 2 % a rail | 1.02 % (7.2 mV), at 56.7 mW with 1.5 mW an SRAM | `full1` |
| DRC, LVS | no class beyond a stock block's | passed (84 of 416 windows sampled by the deck) | `full1` |
| coverage | 90 % of lines and branches | 98.9 % lines, 98.5 % branches | CI, sign-off |

Figures of run `full1` are sign-off's (`signoff run signoff/axc.toml`,
recorded in `runs/signoff.csv`) unless the row says otherwise; the bench
figures come from the same run's bench check. Run records are in `runs/`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/axc.toml --only lock,design,bench,coverage,mutants`,
the residual report of the reference model, the flow through global placement
(which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply), `signoff run --early` on the
placed database, `scripts/check_floorplan.py` on the placed design, the SLVT
share of the synthesized netlist, the scan shift simulation of all eight
chains on the placed netlist, the pin order against the pin plan, the
four-state Icarus run, the equivalence proof of the compressor trees, and the
two unit-bench runs on the solver's abort cycle and the capture's readback.
The floorplan check, the SLVT share, the clock report, the hold classes, the
pin order, the tree proof, the shift simulation and the four-state run are
each also run on a bad input, where they must fail (the clock report on the
placed database, which has no clock tree yet). It closes with a count of
passed and failed checks.

The whole design, from a clean checkout to the GDS and sign-off, is

    make signoff

which runs the flow (`build/flow`, variant `base`), the timing ECO on the
routed database (variant `eco`), the hand-off views (`build/views`), then
`signoff run signoff/axc.toml --record` and the project's own checks on the
result (`scripts/full_checks.py`): the floorplan and utilization check, the
SLVT share of the final netlist, the clock report at both corners, the hold
classes, the pin order, the views' read-back on bad inputs, the scan shift
simulation of the final netlist, the four-state run and the update run at
three taps. It closes with a count; `signoff run` counts as passed at SIGNOFF
PASS or SIGNOFF OPEN, and only SIGNOFF PASS is signed off. It takes about two hours on this machine (detailed
routing alone about 40 minutes on 14 threads and 25 GB).

Other targets:

| target | what it does |
|---|---|
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make residual` | residual noise with no canceller, the matrix alone, and the matrix and taps |
| `make bench` | the sign-off bench check alone |
| `make synth`, `floorplan`, `place-gp`, `place`, `cts`, `grt`, `route`, `final` | the flow up to each stage, in `build/flow`, variant `base` |
| `make eco` | the timing ECO on the routed database (`scripts/eco.sh`, `flow/eco.tcl`), variant `eco` |
| `make views` | hand-off views (LEF, netlist, SPEF, Liberty at both corners, SDCs, GDS) from the ECO's database |
| `make signoff` | all of the above, then sign-off and the project's own checks |
| `make update-three-taps` | the update run of the bench on the RTL built at three taps |

A stage runs again only when the content of its inputs changes
(`scripts/by_content.py`): each stage's inputs are the stamp of the stage
before it and its own hook scripts, and the first stage's are the RTL, the
constraints and the flow settings. Every stage runs at a fixed thread count
(`NUM_CORES` = 8, `ROUTE_CORES` = 14 for detailed routing and the ECO), since
results repeat exactly only at a fixed count.

Own checks (each seen to fail on a bad input):

| check | script | bad input |
|---|---|---|
| utilization, outline, macros, pins, layers, chains after global placement | `scripts/check_floorplan.py` | `tests/cases/floorplan_bad/` |
| SLVT share at most 25 % of instances | `scripts/vt_share.py` | `tests/cases/slvt_bad/` |
| clock tree: every sink reached, no unbuilt net, no SRAM clocked over 50 ps ahead of its station; insertion delay and skew over the block, the port registers and the SRAMs | `scripts/clock_report.sh` (`flow/clock_report.tcl`) | the placed database, before the tree |
| scan shift through all eight chains | `tests/scan/run.sh` | `tests/scan/run_bad.sh` (a broken chain) |
| no control output unknown after reset (Icarus, four-state) | `tests/xstate/run.sh` | `tests/xstate/run_bad.sh` (a lost reset) |
| hold buffers by path class (SRAM inputs, stations, scan shift, loop, crossings); fails on a buffer that reaches nothing or on names that no longer fit | `scripts/hold_classes.sh` (`flow/hold_classes.tcl`) | `tests/cases/hold_classes_bad/` |
| every pin on its edge, layer and offset as the pin plan gives | `scripts/pin_order.sh` (`flow/pin_order.tcl`) | `tests/cases/pins_bad/run.sh` (a moved pin) |
| hand-off views read back: netlist, SPEF, SDC and Liberty in OpenSTA in both modes at both corners, LEF and GDS in KLayout | `scripts/check_views.sh` | `tests/cases/views_bad/run.sh` (a missing SPEF, a cut SPEF, a truncated LEF) |
| hand-written compressor trees equal to the generated ones of commit 8fc6c8b (column-sum rewriting of the extracted adders; ABC `cec` for the blocks) | `tests/equiv/heaps.sh` | `tests/cases/heap_wrong/` |
| solver abort one cycle apart on each side of the ratio bound (unit bench) | `tests/unit/solver/run_bench.py --hand-made` | the ratio-bound mutant, seen once |
| capture readback among walk reads in flight (unit bench) | `tests/unit/capture/run.sh` | the readback-flag mutant, seen once |

Tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys, Verilator,
Icarus Verilog, KLayout, and Python 3 with NumPy.

## Repository

| path | contents |
|---|---|
| `doc/` | plan, interface, solver, physical design, bus plan, integration notes, verification, design review |
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and the macro's simulation model |
| `model/` | the bit-exact reference model, the vector generator and the residual report |
| `tests/cases/` | vectors written by the model, and the own checks' bad inputs |
| `tests/equiv/` | equivalence proof of the compressor trees |
| `tests/unit/` | unit benches of the predictor, memory side, solver, capture and control |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | flow settings and hook scripts |
| `scripts/` | CI and sign-off drivers, content stamps, the ECO driver, own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the runs table, run records and layout pictures |

## Open items

`signoff/pending` lists every check that fails in the last whole run, with
its figure and cause:

- `slack`, setup in `func` at SS: −14.9 ps on eight endpoints of the
  statistics read (the solver's `stat_index` fans out across the covariance
  engine through four buffers and launches from behind the solver's clock
  gate).
- `slack`, hold at FF in `func` and `shift`: −0.5 ps on one SRAM enable of
  pair 4 (the SRAM's view is typical only, so the path is an estimate).
- `rtl`: synthesis turns the unpacked arrays of the covariance engine, the
  east pipe and the coefficient files into memories, widening some, and
  sign-off cannot pair those flops with the RTL's registers, so 2,602
  registers, 12 outputs and 256 SRAM inputs are not proved. `equiv` proves
  the final netlist equal to the synthesized one and `gatesim` passes every
  bench run on both netlists; synthesis without memory inference named the
  flops by flat index and paired fewer (run `full2`). Packed arrays in the RTL
  are the fix left; it changes no function.

Other open items:

- The timing ECO (`make eco`) repairs the two timing misses, but its detailed
  route ends with 55 spacing violations on clock nets against the rails, so
  it stands apart from `make signoff` (see the physical design notes).
- The DRC deck ran on 84 of the die's 416 windows, as sign-off draws them;
  other windows were not run.
- The compressor heaps of the prediction loop (`rtl/axc_predictor_heap_a.sv`,
  `axc_predictor_heap_b.sv`, `axc_predictor_tap_heap.sv`) are generated by
  `tests/unit/predictor/heap_gen.py` rather than written by hand.
- Two mutants survive (`capture.return_is_readback`, `solver.ratio_fits`);
  the verification notes argue that neither can change an output.
- A ring write to a shadow word held during a load cannot be reached through
  the ports at two taps, so that rule is untested.
- The request stations stand where the placer put them, several outside their
  pair's channel, and the request bus carries about a third of the hold
  buffers (bus plan).
- The east port registers (`dm_*`) are clocked 14 ps after the tree's mean on
  average, 65 ps apart among themselves (clock report, slow corner); sign-off's
  port-register check passes.
