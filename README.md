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

![The routed block, run full12](runs/full12_layout.png)

*Run `full12`, the routed GDS after the timing ECO: signal and clock wiring on
M2 (blue), M3 (green), M4 (red), M5 (purple), M6 (orange) and M7 (cyan, mostly
the supply straps), with the sixteen macros outlined along the south edge. M1,
M8 and M9 are not drawn. `flow/routed_image.py` made the picture.*

![The clk network, run full12](runs/full12_clock.png)

*Run `full12`, the `clk` network: the trunk from the west pin to the eight
taps in colour by depth, the trees below the branches in black, leaf nets in
grey. `scripts/clock_image.sh` made the picture.*

**Status: release 1.6 in work.** The RTL and the bench now hold `SWAP_HOLD`
(CONTROL bit 2), which release 1.5 added as a metal-only ECO, and `make signoff`
builds the RTL from synthesis, without release 1.5's ECO stage. No build of
this RTL has been signed off yet, so the figures below are release 1.4's and
1.5's. **Signed off: release 1.5** (below), a metal-only ECO of release 1.4. Release 1.4: run `full12`, one `make signoff` from a
clean checkout of commit d72244c with an empty build folder and an empty
HOME, run end to end as one command on a checkout that did not change while
it ran, ended with SIGNOFF PASS (`signoff run signoff/axc.toml --record`: 28
checks passed; not applicable: `frozen`, `antenna`, `rebuilt`, `levels`,
`faults`, `record`) and the project's own checks all passed, the spare check
among them (run record *Run full12*). Release 1.4 adds 91 spare-cell modules
for metal-only ECOs and a clock trunk of our own along the strip, with the
RTL, function, outline, pins and targets unchanged: `clk` skew 40.0 ps at SS
and 36.1 ps at FF (103.7 and 95.3 ps in release 1.3), 1,240 hold buffers in
place of 2,092. The mean insertion came out 13.4 ps later at SS and 24.8 ps
at FF, a change of the clock interface, and power rose to 57.43 mW; see Open
items. `signoff/pending` is empty. The release judgement is under
[Release](#release).

**Release 1.5** (commit 3b40fdc), a metal-only ECO of release 1.4 that adds
CONTROL bit 2 (`SWAP_HOLD`) from 13 spare cells, is built by `make signoff`
after release 1.4. Run `full14` built both from a clean clone with an empty
build folder and an empty HOME, in three steps of `make` in one build folder
(the clone moved between commits whose changes are named in its record):
the rebuilt release 1.4's placed-cell digest equals the committed one,
`signoff run signoff/axc.toml --record` and `signoff run
signoff/axc_eco.toml --record` both gave SIGNOFF PASS (28 and 29 passed),
and `signoff run signoff/axc_eco.toml --release` on that build gave
**SIGNOFF PASS** (30 passed, `record` 23 of 23). Two of the 39 own checks
failed in that run on faults of their scripts (the ECO path check's bad
case printed no FAIL line, and pin order did not follow the stitched spare
flop); both were fixed in 3b40fdc and give the right verdicts on the run's
files. Run `full15` then built both again with one `make signoff` from a
clean clone of 94b88a9 with an empty build folder and an empty HOME, end to
end (7 h 26 min; the clone was brought to 3b40fdc before the own checks, which
changes no flow stage's input): the placed-cell digest matched, both
sign-offs gave SIGNOFF PASS with `--record`, `runs/signoff.csv` stayed as
committed, all 39 own checks passed, and `--release` on its build gave
SIGNOFF PASS (30 passed, `record` 23 of 23).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 889 ps | setup +10.2 ps (SS), hold +8.2 ps (FF, `shift`; +10.0 ps in `func`), every mode and corner met, sign-off with extracted parasitics | `full12` |
| ring clock | 4 ns | met (sign-off) | `full6` |
| throughput | ≤ 2 cycles a vector | 2.000 | bench `test=workload`, `full6` |
| decision to next decision | 2 cycles | 2 | bench `test=workload`, `full6` |
| west input to `fb_*` | ≤ 6 cycles | 4 | bench `test=workload`, `full6` |
| west input to `dm_*` | ≤ 8 cycles | 6 | bench `test=workload`, `full6` |
| coefficient update | ≤ 36 us at three taps | 23.5 us at two taps (built); 31.3 us at three taps | bench `test=update`, `full6`; `scripts/update_at_three_taps.sh`, `full6` |
| utilization at RTL freeze | 53 % | 53.0 % of the frozen RTL's scan netlist (outline script, `full1`); the netlist of the current RTL reads 53.3 % on the same core (`full3`); 56.0 % routed (sign-off, with taps, fill left out, `full6`) | `full1`, `full3`, `full6` |
| outline | about 7:1 | core 506.898 x 73.440 um (6.90:1), die 511.218 x 77.760 um (39,752 um², goal at most 39,753), frozen | `full6` |
| SLVT share | ≤ 25 % of instances | 10.4 % of the final netlist's 64,027 placed cells (own check) | `full12` |
| instances | about 50,000 | 61,807 synthesized cells and 16 macros, 64,027 placed cells without fill and taps (1,274 of them spare cells) | `full12` |
| signal layers | M1 to M7 | M2 to M7, nothing above M7 (sign-off routing) | `full6` |
| static IR drop | ≤ 2 % a rail | 1.43 % (10.0 mV), at 57.4 mW with 1.5 mW an SRAM | `full12` |
| clock slew | ≤ 60 ps | 35.4 ps at TT, worst of 8,004 register and SRAM clock pins (sign-off); the 35 clock gates' own clock pins, an own check: 36.3 ps at worst | `full12` |
| signal slew | ≤ 0.32 ns | 0.276 ns, worst at SS and FF, none over | `full6` |
| DRC, LVS | no class beyond a stock block's | passed (no violation; 45,015 markers in rules that stock blocks break too, in the 84 of 416 windows the deck drew) | `full6` |
| coverage | 90 % of lines and branches | 98.9 % lines, 98.7 % branches | `full6`, CI |
| mutants | 85 % of 30, 70 % of 20 in control | 96.7 %, 95 % | `full6`, CI |

Figures of run `full12` (commit d72244c, `make signoff` from a clean
checkout, see its record) are sign-off's (`signoff run signoff/axc.toml --record`, recorded in
`runs/signoff.csv`) unless the row says otherwise; the bench figures come
from the same run's bench check. Run records are in `runs/`.

### Release 1.3 against release 1.4

| figure | release 1.3 (`full9`, fb720be) | release 1.4 (`full12`, d72244c) |
|---|---|---|
| spare cells | none | 91 modules of 14 cells (1,274 cells, 136.7 um²), every row within 25 um of a module |
| placed cells, cell area, utilization (sign-off) | 63,551, 9,053.6 um², 54.9 % | 64,027, 9,200.5 um², 55.3 % |
| `clk` insertion min / mean / max, skew, SS | 400.7 / 431.8 / 504.4 ps, 103.7 ps | 429.9 / 445.2 / 469.9 ps, 40.0 ps |
| `clk` insertion min / mean / max, skew, FF | 260.8 / 285.1 / 356.1 ps, 95.3 ps | 295.0 / 309.9 / 331.0 ps, 36.1 ps |
| worst clock gate clock-pin slew at TT | 55.9 ps of 19 gates | 36.3 ps of 35 gates (16 copies by region) |
| SRAMs from their stations, SS / FF | −30.1 to +12.3 ps / −24.4 to −2.0 ps | −21.5 to −2.9 ps / −20.6 to −8.6 ps |
| hold buffers (scan shift, SRAM inputs, loop, stations, crossings, other) | 2,092 (393, 836, 635, 85, 55, 88) | 1,240 (279, 516, 367, 31, 27, 20) |
| port skew at SS (sign-off, `func` / `shift`) | 30.3 / 69.1 ps | 10.2 / 24.3 ps |
| power: total, clock network, registers, hold buffers, SRAMs, other logic | 56.226, 7.680, 10.978, 0.251, 28.041, 9.276 mW | 57.430, 9.108, 10.881, 0.184, 28.041, 9.215 mW |
| setup SS, hold FF (`func`, `shift`) | +22.3 ps, +10.3 / +8.3 ps | +10.2 ps, +10.0 / +8.2 ps |

Both columns are from the runs' own checks (clock report, gate slew, hold
classes, power groups, spare check) on sign-off's extraction and power
table, and from sign-off's figures. Met aims: skew at most 60 ps at both
corners, every gate and SRAM in its window, fewer hold buffers. Missed aims:
the mean insertion, 13.4 ps later at SS and 24.8 ps at FF (aim: within
10 ps or lower), which is a change of the clock interface that the views and
the integration notes carry; and power below 56.19 mW (57.430 mW), where the
clock network took 1.43 mW more. Release 1.2 against release 1.3 is in the
run record *Run full9*.

### Release 1.4 against release 1.5

Release 1.5 adds `SWAP_HOLD` as a metal-only ECO of release 1.4's final
database. The release 1.5 column is run `full14`'s (sign-off with
`--record` and `--release`, and the own checks); its trials on run
`full13`'s build are in the run records *Run swap1* (whole reroutes of the
changed nets, which failed sign-off's `routing` and `drc`) and *Run swap2*
(kept wires with routed branches, the method of the release, whose wires
`full14` repeated).

| figure | release 1.4 (`full12`, `full13`) | release 1.5 (`full14`) |
|---|---|---|
| spare cells used, by master | none | 13: DFFHQNx1 1, AO22x1 2, NAND2x1 3, NOR2x1 2, OAI21x1 1, INVx1 4 (modules 17, 19, 20) |
| `frozen` (sign-off): cells added, removed, resized, moved | - | 0, 0, 0, 0; base layers, placement, ports, pins, pin order, outline and V6 to M9 unchanged; one clock sink added |
| nets rerouted (sign-off) | - | 28 (goal at most 30) |
| placed-cell digest (own check) | c98c900f… (170,547 cells) | equal |
| setup SS, hold FF `func` / `shift` (sign-off) | +10.2 ps, +10.0 / +8.2 ps | +10.2 ps, hold +8.1 ps worst |
| the ECO's paths, worst setup SS / hold FF (own check) | - | read-back +244.1 / +145.2 ps, swap gate +310.4 / +146.4 ps, next state +260.4 / +30.1 ps (`shift`), scan link hold +44.7 ps |
| `clk` skew SS / FF (own check) | 40.0 / 36.1 ps | 40.0 / 36.1 ps (moved +0.0 ps) |
| power (sign-off, bench workload) | 57.430 mW | 57.432 mW |
| scan chains | 2 to 7 inverting, chain 3 999 flops | chain 3 1,000 flops with the spare flop, not inverting |
| routing, DRC (sign-off) | 0, 0 | 0, 0 |

![The ECO's region, trial swap2 and run full14](runs/swap2_region.png)

*The ECO's region, x 44 to 116 um: placed cells, the 13 used spares and the
28 changed nets' wires, kept wires included. `scripts/eco_image.sh` (commit 3b40fdc) drew it
from trial `swap2`'s database, and the picture drawn from run `full14`'s is
byte for byte the same.*

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/axc.toml --only lock,design,bench,coverage,mutants`,
the residual report of the reference model, the flow through global placement
(which fails on an unconstrained endpoint, a register without a clock other
than a spare flop, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database,
`scripts/check_floorplan.py` on the placed design, the SLVT share of the
synthesized netlist, the scan shift simulation of all eight chains on the
placed netlist, the pin order against the pin plan, the spare check, the
four-state Icarus run, the equivalence proof of the compressor trees, and the
two unit-bench runs on the solver's abort cycle and the capture's readback,
and the hand-made mutants of the hold logic (`tests/cases/swap_hold_mutants`).
The floorplan check, the SLVT share, the clock report, the hold classes, the
pin order, the spare check, the placement check's clock test, the tree
proof, the shift simulation and the four-state run are each also run on a
bad input, where they must fail (the clock report on the placed database,
which has no clock tree yet). It closes with a count of passed and failed
checks, 28 in all.

The whole design, from a clean checkout to the GDS and sign-off, is

    make signoff

which runs the flow (`build/flow`, variant `base`), the timing ECO on the
routed database (variant `eco`), the hand-off views (`build/views`), then
`signoff run signoff/axc.toml --record` and the project's own checks
(`scripts/full_checks.py`). It refuses thread counts other than
`NUM_CORES` = 8 and `ROUTE_CORES` = 14, since a later metal-only ECO must
start from the release's base layers. The own checks are: the floorplan and utilization check, the
SLVT share of the final netlist, the clock report at both corners and the
clock gates' slew at TT (both on sign-off's extraction, and both also on bad
copies of it, and the clock report on a copy with an unclocked register),
the spare check, the bench workload's power by group, the hold classes, the
pin order, the views' read-back on bad inputs, the scan shift
simulation of the final netlist, the placed-cell digest of the final
database (written to `build/full/placed.sha256`, and checked to fail on a
copy with one cell moved), the scan shift with a spare flop stitched in,
the four-state run and the update run at three taps. It closes with a count; `signoff run` counts as passed at SIGNOFF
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
| clock tree: every sink reached, no unbuilt net, every clock net with parasitics in the SPEF, every SRAM clocked from 50 ps ahead of to 25 ps behind its station (at SS and FF on sign-off's extraction in `make signoff`); insertion delay and skew over the block, the port registers and the SRAMs | `scripts/clock_report.sh` (`flow/clock_report.tcl`) | the placed database, before the tree; `tests/cases/clock_window_bad/run.sh` (an SRAM's clock net slowed, and left out); run `full6` (two SRAMs over 25 ps behind) |
| scan shift through all eight chains | `tests/scan/run.sh` | `tests/scan/run_bad.sh` (a broken chain) |
| no control output unknown after reset (Icarus, four-state) | `tests/xstate/run.sh` | `tests/xstate/run_bad.sh` (a lost reset) |
| hold buffers by path class (SRAM inputs, stations, scan shift, loop, crossings); fails on a buffer that reaches nothing or on names that no longer fit | `scripts/hold_classes.sh` (`flow/hold_classes.tcl`) | `tests/cases/hold_classes_bad/` |
| every pin on its edge, layer and offset as the pin plan gives | `scripts/pin_order.sh` (`flow/pin_order.tcl`) | `tests/cases/pins_bad/run.sh` (a moved pin) |
| hand-off views read back: netlist, SPEF, SDC and Liberty in OpenSTA in both modes at both corners, LEF and GDS in KLayout | `scripts/check_views.sh` | `tests/cases/views_bad/run.sh` (a missing SPEF, a cut SPEF, a truncated LEF) |
| hand-written compressor trees equal to the generated ones of commit 8fc6c8b (column-sum rewriting of the extracted adders; ABC `cec` for the blocks) | `tests/equiv/heaps.sh` | `tests/cases/heap_wrong/` |
| stage B and the older-tap sum read the trees' carry-save words only through their sum, so the trees' proof covers the loop (one cycle of the pair with every register cut, ABC `cec`, at 2 to 5 older taps) | `tests/equiv/stage_b.sh` | `tests/cases/stage_b_wrong/` |
| solver abort one cycle apart on each side of the ratio bound (unit bench) | `tests/unit/solver/run_bench.py --hand-made` | the ratio-bound mutant, seen once |
| capture readback among walk reads in flight (unit bench) | `tests/unit/capture/run.sh` | the readback-flag mutant, seen once |
| slew at every clock gate's clock pin at most 60 ps at TT, on the final database with sign-off's extraction (sign-off judges only register and SRAM clock pins); fails too when a gate's clock net has no parasitics or a slew cannot be read | `scripts/gate_clock_slew.sh` (`flow/gate_clock_slew.tcl`) | `tests/cases/gate_slew_bad/run.sh` (the net of the gate whose clock net carries the most capacitance, found by query, stretched to 200 um of RC and left out); run `full6` (13 gates over 60 ps) |
| bench workload power by group (clock network, registers, hold buffers, SRAMs, other logic) from sign-off's per-instance table; fails on an unparsed line, an instance in one input only or a total off sign-off's | `scripts/power_groups.sh` (`flow/power_groups.tcl`) | `tests/cases/power_groups_bad/` |
| spare modules: each with its full mix, every input on its own module's tie, no output connected, no spare scan flop, every row within 25 um of a module; prints the count of each master | `scripts/spare_check.sh` (`flow/spare_check.tcl`) | `tests/cases/spares_bad/run.sh` (a module without its XOR2x1, a pair channel without its modules) |
| no register without a clock but the spare flops on their own tie, in the placement check, the floorplan check and the clock report; no scan flop without a clock in the scan stitch | `flow/check_placed.tcl`, `scripts/check_floorplan.py`, `scripts/clock_report.sh`, `flow/scan_stitch.tcl` | `tests/cases/unclocked_bad/placed.sh` (placed database, a scan flop's clock cut), `tests/cases/unclocked_bad/stitch.sh` (the same before stitching), `tests/cases/unclocked_bad/tree.sh` (the same on the final database with spares; in `make signoff`) |
| placed cells (master, place, orientation of every instance, fill and taps) against a recorded digest; `make signoff` records the final database's, which a release commits for its later metal-only ECOs (release 1.4's is `eco/release_1.4_placed.sha256`) | `scripts/placed_digest.sh` (`flow/placed_digest.tcl`) | `tests/cases/placed_digest_bad/run.sh` (one filler moved by a site) |
| spare check with an ECO's table: the listed cells may be rewired, any other changed spare fails; rows within 25 um of a complete module | `scripts/spare_check.sh DATABASE TABLE` | release 1.5's case, `tests/cases/spare_eco_bad/run.sh` at commit 3b40fdc (a used cell left out of the table) |
| scan shift with a spare flop stitched into a chain: count from the chain file, every chain entry a scan flop or a DFFHQNx1 with a live clock | `tests/scan/run.sh` | `tests/scan/run_spare.sh` (the spare left off the chain file, its clock tied) |
| routing of an ECO's changed nets only, every other net's DEF equal, no marker of the router's own checker on a changed net | `scripts/eco_route.sh` (`flow/eco_route.tcl`, `scripts/eco_route_compare.py`) | `tests/cases/eco_route/run.sh` (a moved net, a changed listed net, a dropped via, an unrouted net; a kept case and a kept net's dropped line) |
| hold gap per endpoint and class between the flow's estimate after global route and sign-off's extraction at FF (a report, not in `make signoff`) | `scripts/hold_gap.sh` (`flow/hold_gap.tcl`) | `tests/cases/hold_gap_bad/run.sh` (four bad inputs) |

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

Releases 1.5 and 1.4 are rebuilt from their own commits: a clean checkout of
3b40fdc (release 1.5) and `make signoff` build release 1.4 and then release
1.5's ECO on it, and a checkout of d72244c (release 1.4) and `make signoff`
build release 1.4 alone. The locked testbench is now release 1.5's bench,
that is release 1.4's with the swap hold test, so at both commits `tb/`
differs from the locked bench and `signoff lock` fails there; release 1.5's
own bench is the one that its `make eco-source` writes, which equals the
locked one.

Release 1.5 is commit 3b40fdc: the metal-only ECO that adds CONTROL bit 2
(`SWAP_HOLD`) to release 1.4, with its own sign-off configuration
(`signoff/axc_eco.toml`, with `[frozen]` and its own goals), the patched RTL
and bench in `eco/`, the spare-cell table and the placed-cell digest of
release 1.4. Run `full14` built it (run record *Run full14*): a clean clone
of 5bcfa6d with an empty build folder and an empty HOME ran `make views
eco-synth` (3 h 56 min); the clone was moved to 6456d14 (the ECO's route
tool) and `make signoff` ran in the same build folder, which the session's
stop ended during the ECO's sign-off; the clone was moved to 94b88a9 (the
power-by-group script's configuration file) and `make signoff` ran again
(2 h 32 min), every stage kept by its content stamp. That last `make
signoff` gave SIGNOFF PASS with `--record` on both configurations (28 and
29 passed), left release 1.4's rows of `runs/signoff.csv` unchanged and
rewrote two `axc_eco` rows (power 57.4321 mW, wire length 462,522 um), which
3b40fdc carries; 37 own checks passed and 2 failed on script faults fixed in
3b40fdc (see the run record). `signoff run signoff/axc_eco.toml --release`
on that build at 3b40fdc gave **SIGNOFF PASS** (30 passed, `record` 23 of
23; not applicable: `antenna`, `rebuilt`, `levels`, `faults`), so **release
1.5 is signed off by sign-off's release run**, on a build that was not one
`make signoff` from a clean checkout of one commit. Run `full15` (run record *Run full15*) is one `make signoff NUM_CORES=8` from
a clean clone of 94b88a9 with an empty build folder and an empty HOME, run
end to end as one command (7 h 26 min); the clone was brought to 3b40fdc at
19:12, before the own checks, and those commits change no input of a flow
stage. It rebuilt release 1.4 with the committed placed-cell digest, routed
the ECO clean in two rounds, gave SIGNOFF PASS with `--record` on
`signoff/axc.toml` (28 passed) and `signoff/axc_eco.toml` (29 passed) with
`runs/signoff.csv` unchanged, and passed all 39 own checks on both
databases; `signoff run signoff/axc_eco.toml --release` on its build at
3b40fdc gave **SIGNOFF PASS** (30 passed, `record` 23 of 23). Release 1.4 (commit d72244c) is still buildable: a
checkout of d72244c and `make signoff` rebuild it.

Release 1.4 is commit d72244c, built by run `full12` with `make signoff` from
a clean checkout of that commit with an empty build folder and an empty
HOME, end to end (SIGNOFF PASS, every own check passed), on a checkout that
did not change while it ran; sign-off's `--record` rewrote
`runs/signoff.csv` there, which the later commits carry. `signoff run
signoff/axc.toml --release` on that build gave **SIGNOFF PASS** (29 passed,
`record` 23 of 23; not applicable: `frozen`, `antenna`, `rebuilt`, `levels`,
`faults`), so **release
1.4 is signed off**. Run `full13` built the same commit again the same way
on a machine that replaced `full12`'s (4 h 32 min): SIGNOFF PASS with
`--record` (28 passed), every own check passed, the recorded
`runs/signoff.csv` byte for byte `full12`'s, and `--release` on that build
gave SIGNOFF PASS (29 passed, `record` 23 of 23; run record *Run full13*).
Runs `full10` and `full11` built earlier commits of
release 1.4 and stopped before sign-off (run records). Release 1.3 (commit
fb720be) is still buildable: a checkout of fb720be and `make signoff`
rebuild it.

Release 1.3 is commit fb720be, built by run `full9` with `make signoff` from
a clean checkout with an empty build folder, end to end (SIGNOFF PASS, own
checks 15 passed; the checkout was brought to 324bfba during the run, which
changes only the gate slew's bad case among the files that the run reads).
`signoff run signoff/axc.toml --release` on that build gave **SIGNOFF PASS**
(29 passed, `record` 23 of 23; not applicable: `frozen`, `antenna`,
`rebuilt`, `levels`, `faults`), so **release 1.3 is signed off**. The
earlier candidate, run `full8` (commit d29957d), gave SIGNOFF PASS and SIGNOFF
PASS with `--release` (29 passed), but four own checks failed (an unloaded
delay buffer's net in the clock report, the engine's gate at 64.9 ps, and the
gate slew's bad case), so it was not released. Release 1.2 (commit aa56e3a)
is still buildable: a checkout of aa56e3a and `make signoff` rebuild it.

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

- Release 1.5: the router's result on 4 threads does not repeat exactly
  (0 and 4 markers after the first round on the same input), so the ECO
  stage may need its second or third round; runs `full14` and trial `swap2`
  needed two and gave the same wires; so did run `full15`.

- The next respin folds `SWAP_HOLD` into `rtl/` (with the bench's test and
  the interface notes' release 1.5 rows), so that the patches in `eco/` and
  the ECO stage are dropped.
- No mutant of sign-off's draws on the patched RTL lands on the lines that
  the ECO changed, so the mutant bar says nothing about the hold logic. The
  15 hand-made mutants of those lines in `tests/cases/swap_hold_mutants`
  (run in CI) are all killed, each by the bench's `swap_hold` run alone;
  they run on the RTL only (verification notes, *Mutants of the hold
  logic*).

`signoff/pending` is empty, and every sign-off check passed in runs `full4`
to `full6`, `full8`, `full9` and `full12`.

- The mean `clk` insertion of release 1.4 is 445.2 ps at SS and 309.9 ps at
  FF, 13.4 and 24.8 ps later than release 1.3's, so the aim (within 10 ps or
  lower) is missed and the clock interface changed. Run `full13` traced it
  stage by stage (run record *Run full13*): the trunk's trials (426.5 and
  280.4 ps in trial t5 of *Run trunk1*) were estimated with a rule of double
  width, which the estimate reads as half the wire's resistance; the release
  carries double spacing only, and its own tree step reads 465.7 and
  321.2 ps (423.9 and 279.0 ps with double width put back). The routed trunk
  is 14 to 22 ps faster than that estimate, and below the taps the two
  agree, so the mean is the balanced trunk's: every tap waits for the
  farthest tap's 475 um path, mostly on M4 with single-width wires. Wider
  wires on the upper layers, the trunk held to M6 and M7, and smaller roots
  below the taps were not tried on a routed run.
- Power is 57.430 mW, above release 1.2's 56.19 mW, so the aim is missed.
  The clock network took 9.108 mW against 7.680 mW in release 1.3: the tree
  builder, run on 34 branch nets below the taps, starts each with its root
  buffer (148 BUFx24 in the tree step), and the 16 gate copies and 21 SLVT
  trunk buffers add to it. The hold buffers saved 0.07 mW and the other logic
  0.06 mW. BUFx12f roots, tried at the tree step in run `power1` (run record
  *Run power1*), cut the clock group's estimated power by 0.77 mW with skew
  and mean a little smaller and 112 more hold buffers; that would leave
  about 56.7 mW, still above the aim. It was not routed and is not in the
  flow.
- Setup at SS has +10.2 ps (release 1.3: +22.3 ps), from
  `solver.operand_digit[9]` in region 3 to `solver.multiply_sum[22]` in
  region 5 (run record *Run full13*): 255 ps of fan-out buffers on the digit
  and 11 logic stages, launched behind tap 3, the latest tap, and captured
  behind tap 5, so the clock paths part at the middle of the strip and the
  taps' spread and the derates cost it 47.5 ps. It meets sign-off and the
  flow's derived margin was met before routing.
- The ECO reroutes the nets that it changes without their non-default rule
  (89 nets in run `full12`, among them clock nets), as before; their spacing
  was not checked apart from sign-off's DRC.
- Port skew: sign-off's recorded figure is its `shift` item, in which every
  scan flop is a port register, so it follows the tree's latest register
  (69.1 ps in `full9`, 24.3 ps in `full12`; *Port skew at sign-off*).
- The ECO's routing stopped on a pin without access (DRT-1231) in run
  `full7`; it now reroutes every signal wire but the clock trunks' once. That
  path converged as far as its second iteration on `full7`'s database (3,308
  markers, as the first route), where the trial was stopped; runs `full8`
  and `full9` routed without needing it.
- The hold gap was measured on `full6`, `full7`, `full9` and `full12`
  (*Run full9 hold gap*, *Run full12*); on `full9` it set the scan links'
  margin to 13 ps for release 1.4; on `full12` the same percentile is 2.3 ps
  (12.5 ps), so 13 ps stands as the larger of the two measurements.
- The ECO stage keeps 6 ps of hold above sign-off's bar for the chip's flat
  timing (+8.2 ps in run `full12`). The 6 ps are not derived from a
  measurement, since no chip top exists here, so the top's flat timing run
  must still be read for hold inside each instance (integration notes,
  section Clocks).
- The DRC deck ran on the windows that sign-off draws; other windows were
  not run.
- Two mutants survive sign-off's draw (`capture.return_is_readback`,
  `solver.ratio_fits`). The verification notes argue that neither can change
  an output of the block, and each is killed in a unit bench.
- A ring write to a shadow word held during a load is checked with the ring
  side on `clk` (test mode) only, since on `ring_clk` the ports cannot reach
  it at two or three taps.
