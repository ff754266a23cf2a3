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

![The placed block after global placement, run base](runs/base_global_place.png)

*Run `base` after global placement: macros blue, flip-flops orange, other
cells grey. The prediction loop is in the west zone, the macro row along the
south edge, the engine, solver and east stations in the band above it.*

**Status: not signed off.** The RTL passes its testbench, coverage and
mutant checks, and the flow runs through global routing with no overflow. Routing, the GDS and
a whole sign-off run are still open (see Open items).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 889 ps | WNS −9.1 ps after placement, +0.0 ps after global route and repair (estimated parasitics) | `base` |
| throughput | ≤ 2 cycles a vector | 2.000 | bench `test=workload` |
| decision to next decision | 2 cycles | 2 | bench `test=workload` |
| west input to `fb_*` | ≤ 6 cycles | 4 | bench `test=workload` |
| west input to `dm_*` | ≤ 8 cycles | 6 | bench `test=workload` |
| coefficient update | ≤ 36 us at three taps | 23.4 us at two taps (built); 31.2 us at three taps | bench `test=update`; `scripts/update_at_three_taps.sh` |
| utilization at RTL freeze | 53 % | 53.2 % after global placement | `base` |
| outline | about 7:1 | 506.9 x 73.4 um core, 6.90:1 | `base` |
| SLVT share | ≤ 25 % of instances | 6.3 % after global route | `base` |
| instances | about 50,000 | 60,613 synthesized cells, 64,739 placed instances | `base` |
| signal layers | M1 to M7 | M2 to M7 set in the flow | `flow/config.mk` |
| static IR drop | ≤ 2 % a rail | not yet measured | - |

The figures of run `base` come from the flow's own reports at OLDER_TAPS = 2
(`runs/`); the bench figures from `signoff run signoff/axc.toml --only
lock,design,bench`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/axc.toml --only lock,design,bench,coverage,mutants`,
the residual report of the reference model, the flow through global placement
(which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply), `signoff run --early` on the
placed database, `scripts/check_floorplan.py` on the placed design, the SLVT
share of the synthesized netlist, the scan shift simulation of all eight
chains on the placed netlist, and the four-state Icarus run. The floorplan
check, the SLVT share, the clock report, the shift simulation and the
four-state run are each also run on a bad input, where they must fail (the
clock report on the placed database, which has no clock tree yet). It closes
with a count of passed and failed checks, in about 30 minutes.

The whole design, from a clean checkout to the GDS and sign-off, is

    make signoff

which runs the flow (`build/flow`, variant `base`), the timing ECO on the
routed database (variant `eco`), the hand-off views (`build/views`), then
`signoff run signoff/axc.toml` and the project's own checks on the result
(`scripts/full_checks.py`): the floorplan and utilization check, the SLVT
share of the final netlist, the clock report at both corners, the scan shift
simulation of the final netlist, the four-state run and the update run at
three taps. It closes with a count; `signoff run` counts as passed at SIGNOFF
PASS or SIGNOFF OPEN. It takes about three hours on this machine (detailed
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

Tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys, Verilator,
Icarus Verilog, KLayout, and Python 3 with NumPy.

## Repository

| path | contents |
|---|---|
| `doc/` | plan, interface, solver, physical design, bus plan, verification, design review |
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and the macro's simulation model |
| `model/` | the bit-exact reference model, the vector generator and the residual report |
| `tests/cases/` | vectors written by the model, and the floorplan check's bad input |
| `tests/unit/` | unit benches of the predictor, memory side, solver and control |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | flow settings and hook scripts |
| `scripts/` | CI and sign-off drivers, content stamps, the ECO driver, own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the runs table, run records and layout pictures |

## Open items

- A first detailed route (run `route1`) ended with no router violations and
  passed sign-off's placement, grid, macros and routing checks, but it was
  made from a database of mixed inputs. A clean route of the committed RTL,
  the GDS and a whole `signoff run` have not been completed, so timing with
  extracted parasitics, gate-level simulation, equivalence, power, IR drop,
  DRC and LVS are open.
  There is therefore no `signoff/pending` list yet: it is written from the
  first whole run.
- `shift` hold on the paths between the core and the ring-side flops reads
  −11.5 ps after the tree of run `base`, because the flow repairs hold in
  `func` only.
- The compressor heaps of the prediction loop (`rtl/axc_predictor_heap_a.sv`,
  `axc_predictor_heap_b.sv`, `axc_predictor_tap_heap.sv`) are generated by
  `tests/unit/predictor/heap_gen.py` rather than written by hand.
- Two mutants survive (`capture.return_is_readback`, `solver.ratio_fits`);
  the verification notes argue that neither can change an output.
- A ring write to a shadow word held during a load cannot be reached through
  the ports at two taps, so that rule is untested.
- The RTL is not frozen yet, so the outline of run `base` is not final.
