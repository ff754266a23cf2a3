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

![The routed block, run full6](runs/full6_layout.png)

*Run `full6`, the routed GDS after the timing ECO: signal and clock wiring on
M2 (blue), M3 (green), M4 (red), M5 (purple), M6 (orange) and M7 (cyan, mostly
the supply straps), with the sixteen macros outlined along the south edge. M1,
M8 and M9 are not drawn. `flow/routed_image.py` made the picture.*

**Status: signed off.** Run `full4`, one `make signoff` from a clean checkout
of commit 21f1f0f with an empty build folder, run end to end as one command,
ended with SIGNOFF PASS (`signoff run signoff/axc.toml --record`: 28 checks
passed; not applicable: `frozen`, `antenna`, `rebuilt`, `levels`, `faults`,
`record`) and the project's own checks `signoff: 11 passed, 0 failed`; run
`full5` repeated it from a clean checkout of commit 37d6709 with the same
figures. The ECO stage then kept 6 ps of hold above sign-off's bar for the
chip's flat timing (commit f0fb288), and run `full6`, `make signoff` on
`full5`'s build folder with the stages up to the routed database kept by
content, gave SIGNOFF PASS again, with hold +9.1 ps. `signoff/pending` is
empty. The RTL was changed after the first freeze to clear the first
sign-off's misses (statistics read registered in the engine, clock-gate
enables from one flop, packed arrays, hand-written compressor trees), and the
outline stayed frozen. The release judgement is under [Release](#release).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 889 ps | setup +19.7 ps (SS), hold +9.1 ps (FF, `shift`; +9.3 ps in `func`), every mode and corner met, sign-off with extracted parasitics | `full6` |
| ring clock | 4 ns | met (sign-off) | `full6` |
| throughput | ≤ 2 cycles a vector | 2.000 | bench `test=workload`, `full6` |
| decision to next decision | 2 cycles | 2 | bench `test=workload`, `full6` |
| west input to `fb_*` | ≤ 6 cycles | 4 | bench `test=workload`, `full6` |
| west input to `dm_*` | ≤ 8 cycles | 6 | bench `test=workload`, `full6` |
| coefficient update | ≤ 36 us at three taps | 23.5 us at two taps (built); 31.3 us at three taps | bench `test=update`, `full6`; `scripts/update_at_three_taps.sh`, `full6` |
| utilization at RTL freeze | 53 % | 53.0 % of the frozen RTL's scan netlist (outline script, `full1`); the netlist of the current RTL reads 53.3 % on the same core (`full3`); 56.0 % routed (sign-off, with taps, fill left out, `full6`) | `full1`, `full3`, `full6` |
| outline | about 7:1 | core 506.898 x 73.440 um (6.90:1), die 511.218 x 77.760 um (39,752 um², goal at most 39,753), frozen | `full6` |
| SLVT share | ≤ 25 % of instances | 9.4 % of the final netlist's 69,269 instances (15.7 % synthesized) | `full6` |
| instances | about 50,000 | 61,807 synthesized cells and 16 macros, 69,269 placed cells without fill and taps | `full6` |
| signal layers | M1 to M7 | M2 to M7, nothing above M7 (sign-off routing) | `full6` |
| static IR drop | ≤ 2 % a rail | 1.30 % (9.1 mV), at 56.2 mW with 1.5 mW an SRAM | `full6` |
| clock slew | ≤ 60 ps | 56.0 ps at TT, worst of 8,004 register and SRAM clock pins (the clock gates' own clock pins are not judged; see Open items) | `full6` |
| signal slew | ≤ 0.32 ns | 0.276 ns, worst at SS and FF, none over | `full6` |
| DRC, LVS | no class beyond a stock block's | passed (no violation; 45,015 markers in rules that stock blocks break too, in the 84 of 416 windows the deck drew) | `full6` |
| coverage | 90 % of lines and branches | 98.9 % lines, 98.7 % branches | `full6`, CI |
| mutants | 85 % of 30, 70 % of 20 in control | 96.7 %, 95 % | `full6`, CI |

Figures of run `full6` (commit f0fb288, `make signoff` on run `full5`'s build
folder, see its record) are sign-off's (`signoff run signoff/axc.toml --record`, recorded in
`runs/signoff.csv`) unless the row says otherwise; the bench figures come
from the same run's bench check. Run records are in `runs/`.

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
PASS or SIGNOFF OPEN, and only SIGNOFF PASS is signed off. From an empty build folder it took 1 h 44 min
on this machine in run `full5` (detailed routing 25 min on 14 threads and
28.4 GB, the sign-off run 15 min), and 3 h 25 min in run `full4` (detailed
routing 51 min). With the routed database kept, the ECO and everything after
it took 57 min in run `full6`.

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
| stage B and the older-tap sum read the trees' carry-save words only through their sum, so the trees' proof covers the loop (one cycle of the pair with every register cut, ABC `cec`, at 2 to 5 older taps) | `tests/equiv/stage_b.sh` | `tests/cases/stage_b_wrong/` |
| solver abort one cycle apart on each side of the ratio bound (unit bench) | `tests/unit/solver/run_bench.py --hand-made` | the ratio-bound mutant, seen once |
| capture readback among walk reads in flight (unit bench) | `tests/unit/capture/run.sh` | the readback-flag mutant, seen once |
| slew at the clock gates' clock pins at TT, a report (sign-off judges only register and SRAM clock pins); fails when it cannot read the design or a gate's clock net has no parasitics; run by hand, not by `make signoff` | `scripts/gate_clock_slew.sh` (`flow/gate_clock_slew.tcl`) | an extraction without one gate's clock net, run by hand on run `full5` |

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
| `tests/equiv/` | equivalence proofs of the compressor trees and of stage B |
| `tests/unit/` | unit benches of the predictor, memory side, solver, capture and control |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | flow settings and hook scripts |
| `scripts/` | CI and sign-off drivers, content stamps, the ECO driver, own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the runs table, run records and layout pictures |

## Release

Release 1.2 is commit aa56e3a, whose flow inputs are those of commit f0fb288
(the ECO's hold change; the later commit adds the recorded figures and run
records). Run `full6` built it with `make signoff` on run `full5`'s build
folder, where the stages up to the routed database were kept because their
inputs' content had not changed, and the ECO, views, sign-off and own checks
ran again (SIGNOFF PASS, own checks 11 passed). `signoff run
signoff/axc.toml --release` on that build gave **SIGNOFF PASS** (29 passed,
`record` 23 of 23; not applicable: `frozen`, `antenna`, `rebuilt`,
`levels`, `faults`), so **release 1.2 is signed off**. It was not built from
an empty build folder; release 1.1 was, and the flow up to the routed
database is the same in both.

Release 1.1 is commit 37d6709, whose flow inputs are those of commit
21f1f0f (the later commits change only run records and documents). Run
`full5` built it with `make signoff` from a clean checkout, end to end
(SIGNOFF PASS, own checks 11 passed), and `signoff run signoff/axc.toml
--release` on that build gave **SIGNOFF PASS** (29 passed, `record` 23 of
23; not applicable: `frozen`, `antenna`, `rebuilt`, `levels`, `faults`), so
**release 1.1 is signed off**. Run `full4` had built commit 21f1f0f to the
same figures; its build was lost with its machine before its release run
ended. The hand-off views are those of `make views` (`build/views`).

Release 1.0 is commit 1a4b60b, built by run `full3` (`make signoff` from a
clean checkout, end to end) and judged on that build with the sign-off
configuration of the later commits, which add the `shift` reset entry and
the pending rows. `signoff run signoff/axc.toml --release` gave SIGNOFF FAIL
(27 passed; failed: `clocks`, `electrical`), so **release 1.0 is not signed
off**. The two misses are the slew figures under Open items; the figures of
the targets table are this build's, compared line by line with the recorded
`runs/signoff.csv`, which the release run's `record` check passed (23 of 23).

## Open items

`signoff/pending` is empty, and every check passed in runs `full4`, `full5` and `full6`.

- No `make signoff` from an empty build folder has run since the ECO's hold
  change (commit f0fb288): run `full6` kept `full5`'s stages up to the
  routed database by content. Those stages' inputs did not change, and runs
  `full4` and `full5` repeated them exactly, but the end-to-end run of the
  current commit from a clean checkout has not been made.
- The worst clock-pin slew at TT rose from 51.2 ps (`full5`) to 56.0 ps
  (`full6`, `east_pipe.dm_soft[29]`) with the ECO's hold buffers, under the
  60 ps limit; the cause was not traced.

- `electrical` and `clocks` failed in run `full3` (data slew up to 0.336 ns
  on 57 pins against 0.32 ns; clock-pin slew up to 110.2 ps at TT on 6 pins
  against 60 ps). The ECO stage repairs data slew with 10 % margin and moves
  far clock sinks to a nearby leaf of the same gate; in run `full4` it moved
  11 clock pins and both checks passed (0.276 ns; 51.2 ps).
- The ECO stage keeps 6 ps of hold above sign-off's bar for the chip's flat
  timing (+9.1 ps in run `full6`). The 6 ps are not derived from a
  measurement, since no chip top exists here, so the top's flat timing run
  must still be read for hold inside each instance (integration notes,
  section Clocks).
- The clock pins of clock gates are not held to 60 ps by sign-off and not
  repaired: at TT, 13 of the 19 gates read over 60 ps, the worst 140.6 ps
  (`bank[0].pair.east_sram.clock_gate.gate/CLK`), in runs `full5` and `full6`
  (`scripts/gate_clock_slew.sh` on the final database with sign-off's
  extraction, run by hand; not part of `make signoff`). Eleven of them are
  SRAM gates, and ten of those hang on nets of the register tree's third or
  fourth level (`clknet_3_*`, `clknet_4_*`), chosen so that each SRAM is
  clocked with its station. The nets of the three worst drive 8 to 16 leaf
  buffers and gates spread over 58 to 180 um, so a gate far from the driver
  sees the slew of the whole wire.
- The tree builder clusters registers with no diameter (CTS-0090), which is
  what leaves far sinks on a leaf; the tree step was not changed, and the
  ECO stage repairs the result. Its buffer fallback, for a far pin with no
  leaf within 40 um, ran only in its first form (trial `eco4`).
- The hold buffers did not fall with the new tree: 7,944 in run `full6`
  (7,900 in `full4`) against 7,709 in run `full1` (`scripts/hold_classes.sh`).
  The scan-shift class (5,040 to 5,548) grew with the hold margin, and the skew after repair
  (101.5 ps at SS in sign-off, run `full4`) is above run `full1`'s 96 ps,
  although the mean insertion fell by 29 ps and the SRAM-input class fell
  from 1,812 to 1,174.
- The DRC deck ran on the windows that sign-off draws; other windows were
  not run.
- Two mutants survive sign-off's draw (`capture.return_is_readback`,
  `solver.ratio_fits`). The verification notes argue that neither can change
  an output of the block, and each is killed in a unit bench.
- A ring write to a shadow word held during a load is checked with the ring
  side on `clk` (test mode) only, since on `ring_clk` the ports cannot reach
  it at two or three taps.
