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

![The routed block, run full18](runs/full18_layout.png)

*Run `full18` (release 1.7), the routed GDS after the timing ECO: signal and
clock wiring on M2 (blue), M3 (green), M4 (red), M5 (purple), M6 (orange)
and M7 (cyan), with the sixteen macros outlined along the south edge. M1,
M8 and M9 are not drawn. `flow/routed_image.py` made the picture.*

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 889 ps | setup +22.9 ps (SS, `func`), hold +7.4 ps (FF, `func` and `shift`), every mode and corner met, sign-off with extracted parasitics | `full18` |
| ring clock | 4 ns | met (sign-off) | `full18` |
| throughput | ≤ 2 cycles a vector | 2.000 | bench `test=workload`, `full18` |
| decision to next decision | 2 cycles | 2 | bench `test=workload`, `full18` |
| west input to `fb_*` | ≤ 6 cycles | 4 | bench `test=workload`, `full18` |
| west input to `dm_*` | ≤ 8 cycles | 6 | bench `test=workload`, `full18` |
| coefficient update | ≤ 36 us at three taps | 31.3 us at three taps (31,296.0 ns); 23.5 us at two taps (built) | `scripts/update_at_three_taps.sh` and bench `test=update`, `full18` |
| utilization at RTL freeze | 53 % | 53.3 % of release 1.6's synthesized netlist on the frozen core (physical design notes, section Release 1.6 plan); 54.6 % placed and routed in release 1.7 (sign-off, with taps, fill left out) | `t16`, `full18` |
| outline | about 7:1 | core 506.898 x 73.440 um (6.90:1), die 511.218 x 77.760 um (39,752 um², goal at most 39,753), frozen | `full18` |
| SLVT share | ≤ 25 % of instances | 10.0 % of the final netlist's 63,374 placed cells (own check) | `full18` |
| instances | about 50,000 | 61,823 synthesized cells and 16 macros, 63,374 placed cells without fill and taps (1,092 of them in the 91 spare modules, spare check) | `full18` |
| signal layers | M1 to M7 | M2 to M7, nothing above M7 (sign-off routing) | `full18` |
| static IR drop | ≤ 2 % a rail | 1.25 % (8.78 mV), at 54.8 mW with 1.5 mW an SRAM | `full18` |
| clock slew | ≤ 60 ps | met at every register and SRAM clock pin at TT (sign-off `clocks`, 40.0 ps at worst); the clock gates' own clock pins, an own check: 24.3 ps at worst, of 32 gates | `full18` |
| `clk` insertion, mean and skew | aims 440 ps at SS, 295 ps at FF, skew 45 ps | 405.2 ps and 43.3 ps at SS, 268.9 ps and 27.2 ps at FF (clock report on sign-off's extraction) | `full18` |
| power, bench workload | aims 56.5 mW, clock network 8.2 mW | 54.819 mW, clock network 6.852 mW (sign-off) | `full18` |
| DRC, LVS | no class beyond a stock block's | passed (no violation; 44,916 markers in rules that stock blocks break too, in the windows that the deck drew) | `full18` |
| coverage | 90 % of lines and branches | 98.9 % lines, 98.7 % branches | `full18`, CI |
| mutants | 85 % of 30, 70 % of 20 in control | 96.7 %, 95 % | `full18`, CI |

Each figure comes from the run in its last column. Those of run `full18`
(release 1.7, commit cfcf3f3, `make signoff` from a clean checkout, see its
record) are sign-off's (`signoff run signoff/axc.toml --record`, recorded in
`runs/signoff.csv`) unless the row says otherwise. The three-tap update
figure is that build's own check (`scripts/update_at_three_taps.sh`, run by
`make signoff`, log `build/ci/full_update_three_taps.log`). Earlier releases' figures are in *Alien-crosstalk canceller:
release notes*. Run records are in `runs/`.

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
four-state Icarus run, the equivalence proof of the compressor trees, the
two unit-bench runs on the solver's abort cycle and the capture's readback,
the update control's unit bench at two and three taps with its broken
copies, the three-tap update check on bad run logs, and the hand-made
mutants of the hold logic (`tests/cases/swap_hold_mutants`).
The floorplan check, the SLVT share, the clock report, the hold classes, the
pin order, the spare check, the placement check's clock test, the tree
proof, the shift simulation and the four-state run are each also run on a
bad input, where they must fail (the clock report on the placed database,
which has no clock tree yet). It closes with a count of passed and failed
checks, 31 in all.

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
the four-state run and the update run at three taps with its bad run logs. It closes with a count; `signoff run` counts as passed at SIGNOFF
PASS or SIGNOFF OPEN, and only SIGNOFF PASS is signed off. From an empty build folder release 1.7 took 2 h 6 min on this machine in run
`full18`: detailed routing 38 min on 14 threads at 27.5 GB, the timing
ECO's extraction and two rounds 8 min (they found nothing to repair), the
views and their check 10 min, the sign-off run 17 min and the own checks
13 min. Release 1.6 took 4 h 53 min in run `full16`, whose ECO routed
twice.

Other targets:

| target | what it does |
|---|---|
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make residual` | residual noise with no canceller, the matrix alone, and the matrix and taps |
| `make bench` | the sign-off bench check alone |
| `make synth`, `floorplan`, `place-gp`, `place`, `cts`, `grt`, `route`, `final` | the flow up to each stage, in `build/flow`, variant `base` |
| `make eco` | the timing ECO on the routed database (`scripts/eco.sh`, `flow/eco.tcl`), variant `eco`; it lists the nets whose routing changed and gives every net with a non-default rule its routed wiring back under the rule |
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
| update control and ring side with the whole top and stub units: register map, ring forwarding and requests, swap arming, held requests, resets, and a CONTROL write with `OVERRIDE` landing from 5 cycles before to 8 after the load's last word (the cycles -1, 0 and +1 required), at two and three taps | `tests/unit/control/run.sh rtl NAME TAPS` | `tests/unit/control/broken_copies.sh` (eight broken copies of the RTL, among them the load's arming without `!override_write`) |
| coefficient update at three taps within 36,000 ns of the first row: the bench built at `OLDER_TAPS` = 3 must end with BENCH PASS and one `update_ns` figure at or under the limit | `scripts/update_at_three_taps.sh` (`--judge LOG` judges a log) | `tests/cases/update_three_taps_bad/run.sh` (40,000 ns, no figure, BENCH FAIL, an unparsed figure, no log) |
| slew at every clock gate's clock pin at most 60 ps at TT, on the final database with sign-off's extraction (sign-off judges only register and SRAM clock pins); fails too when a gate's clock net has no parasitics or a slew cannot be read | `scripts/gate_clock_slew.sh` (`flow/gate_clock_slew.tcl`) | `tests/cases/gate_slew_bad/run.sh` (the net of the gate whose clock net carries the most capacitance, found by query, stretched to 200 um of RC and left out); run `full6` (13 gates over 60 ps) |
| bench workload power by group (clock network, registers, hold buffers, SRAMs, other logic) from sign-off's per-instance table; fails on an unparsed line, an instance in one input only or a total off sign-off's | `scripts/power_groups.sh` (`flow/power_groups.tcl`) | `tests/cases/power_groups_bad/` |
| spare modules: each with its full mix, every input on its own module's tie, no output connected, no spare scan flop, every row within 25 um of a module; prints the count of each master | `scripts/spare_check.sh` (`flow/spare_check.tcl`) | `tests/cases/spares_bad/run.sh` (a module without its XOR2x1, a pair channel without its modules) |
| no register without a clock but the spare flops on their own tie, in the placement check, the floorplan check and the clock report; no scan flop without a clock in the scan stitch | `flow/check_placed.tcl`, `scripts/check_floorplan.py`, `scripts/clock_report.sh`, `flow/scan_stitch.tcl` | `tests/cases/unclocked_bad/placed.sh` (placed database, a scan flop's clock cut), `tests/cases/unclocked_bad/stitch.sh` (the same before stitching), `tests/cases/unclocked_bad/tree.sh` (the same on the final database with spares; in `make signoff`) |
| placed cells (master, place, orientation of every instance, fill and taps) against a recorded digest; `make signoff` records the final database's, which a release commits for its later metal-only ECOs (release 1.4's is `eco/release_1.4_placed.sha256`) | `scripts/placed_digest.sh` (`flow/placed_digest.tcl`) | `tests/cases/placed_digest_bad/run.sh` (one filler moved by a site) |
| spare check with an ECO's table: the listed cells may be rewired, any other changed spare fails; rows within 25 um of a complete module | `scripts/spare_check.sh DATABASE TABLE` | release 1.5's case, `tests/cases/spare_eco_bad/run.sh` at commit 3b40fdc (a used cell left out of the table) |
| scan shift with a spare flop stitched into a chain: count from the chain file, every chain entry a scan flop or a DFFHQNx1 with a live clock | `tests/scan/run.sh` | `tests/scan/run_spare.sh` (the spare left off the chain file, its clock tied) |
| metal-only ECOs (not in `make signoff`): routing of an ECO's changed nets only, every other net's DEF equal, no marker of the router's own checker on a changed net | `scripts/eco_route.sh` (`flow/eco_route.tcl`, `scripts/eco_route_compare.py`) | `tests/cases/eco_route/run.sh` (a moved net, a changed listed net, a dropped via, an unrouted net; a kept case and a kept net's dropped line) |
| wiring under non-default rules kept through the timing ECO: for every net with a rule in the routed DEF (variant `base`), its wire segments, vias and patches written under the rule are counted in the ECO's DEF; a net with fewer, a lost or changed rule, or a missing net fails, as do an unreadable DEF, no net with a rule or no wiring under one | `scripts/ndr_keep.py BASE.def ECO.def` | `tests/cases/ndr_keep_bad/run.sh` (the net with the most wiring under its rule rewritten under the default rule, rules removed, every path tapered, a missing DEF) |
| hand-off LEF pins (name, direction, use, layer, rectangles) equal to release 1.4's, committed as `eco/release_1.4_pins.txt` (written by `scripts/lef_pins.py --write` from release 1.4's LEF) | `scripts/lef_pins.py build/views/axc.lef --check eco/release_1.4_pins.txt` | `tests/cases/lef_pins_bad/run.sh` (pin `clk` moved up by 48 nm) |
| clk trunk on M6 and M7: each trunk and tap net's routed length by layer and under its rule, outside 1 um of its cells; fails below 80 % on M6 or M7 under the rule for the trunk or any one net, on a width not in the layer's width table (a router patch judged by the rectangle that it forms with the net's own shapes), a net without rule or wire, or an item it cannot read | `scripts/trunk_layers.sh` (`flow/trunk_layers.tcl`) | `tests/cases/trunk_layers_bad/run.sh` (a segment moved to M4, a 64 nm wire on M6, a patch that bends a trunk wire and one that stands alone, a virtual wire, an unreadable file, no trunk) |
| hold gap per endpoint and class between the flow's estimate after global route and sign-off's extraction at FF (a report, not in `make signoff`) | `scripts/hold_gap.sh` (`flow/hold_gap.tcl`) | `tests/cases/hold_gap_bad/run.sh` (four bad inputs) |

Tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys, Verilator,
Icarus Verilog, KLayout, and Python 3 with NumPy.

## Status

**Release 1.7 (commit cfcf3f3, run `full18`).** A full respin of release
1.6 that mends one term of the update control (32f4220): a CONTROL write
with `OVERRIDE` set that lands in the cycle of an update's last load word no
longer lets that load arm the swap. `make signoff` from a clean clone of
cfcf3f3, with an empty build folder and an empty HOME, at `NUM_CORES` = 8
and `ROUTE_CORES` = 14, on a checkout that did not move, ran end to end from
06:15 UTC: the sign-off run with `--record` gave SIGNOFF PASS (28 passed),
and the own checks ended at `signoff: 28 passed, 0 failed` (the sign-off run
and 27 own checks), in 2 h 6 min. `signoff run signoff/axc.toml --release`
on that build gave SIGNOFF PASS (29 passed). Beside release 1.6's flow, the
flow's repair splits nets of more than 32 loads (36a3812), the clock trunk
removes a tap that clocks nothing (cfcf3f3; tap 7 in this placement), and
the timing ECO bars BUFx24 and BUFx16f, pads its new cells and routes again
around a pin without access (715f224, 37a1ef8, 01ca55a); in `full18` the
ECO found nothing to repair and passed the routed database through. Every
aim of release 1.6 is still met on sign-off's extraction: mean `clk`
insertion 405.2 ps at SS and 268.9 ps at FF (aims 440 and 295 ps), skew
43.3 and 27.2 ps (45 ps), 6.852 mW in the clock network (8.2 mW) and
54.819 mW in all (56.5 mW), setup +22.9 ps (+20 ps) and hold +7.4 ps in
both modes (+6 ps). Release 1.7's figures against release 1.6's are in
*Alien-crosstalk canceller: release notes*, section Release 1.7 against
release 1.6. Its placed-cell digest is `eco/release_1.7_placed.sha256`, for
a later metal-only ECO. The hand-off views, the integration notes' pin,
chain and clock tables and the bus plan's tables are this run's.

**Signed off before:** release 1.6 (commit ae0081c, run `full16`), which
has the fault that release 1.7 mends, release 1.5 (commit 3b40fdc, runs
`full14` and `full15`), release 1.4 (d72244c, `full12`, built again in `full13`), release
1.3 (fb720be, `full9`), release 1.2 (aa56e3a, `full6`) and release 1.1
(37d6709, `full5`), each by SIGNOFF PASS of `signoff run --release` on its
build. Release 1.0 (1a4b60b, `full3`) gave SIGNOFF FAIL and is not signed
off. Each release's build and caveats are in the release notes.

Releases 1.5 and 1.4 are rebuilt from their own commits. A clean checkout of
3b40fdc and `make signoff` build release 1.4 and then release 1.5's ECO on
it, and a checkout of d72244c and `make signoff` build release 1.4 alone.
The locked testbench is release 1.5's bench, which is release 1.4's with the
swap hold test, so at both commits `tb/` differs from the locked bench and
`signoff lock` fails there. Release 1.5's own bench is the one that its
`make eco-source` writes, and it equals the locked one.

`signoff/pending` is empty.

### Open items

- The timing ECO's changes of this round (BUFx24 and BUFx16f barred from
  its repairs, each new cell padded by a site, and on a pin without access
  that pin's net cleared and the changed nets routed again before the whole
  block; a ruled net without wiring passed over when the rule wiring is
  given back) did not run in a complete build: in run `full18` the ECO found
  nothing to repair. The pin-access retry served once, in trial `fan1`.
- Release 1.7's `clk` skew at SS is 43.3 ps, within the 45 ps aim but 13 ps
  wider than release 1.6's 30.4 ps; the cause was not traced.
- Release 1.6's commit (ae0081c) has an ECO that reads slacks in seconds
  against limits in picoseconds, so in run `full16` each round repaired hold to 10 ps
  whatever its slack: the `shift` round added 2 hold buffers at +8.5 ps,
  where 6 ps are kept, and routed again. The fix (commit a8db4f9) came after
  that commit and is in release 1.7, and a round whose repair changes nothing now passes
  the database through. The same comparison stood in every ECO since
  release 1.2.
- Two nets of 95 loads each (`net5175`, `net7533` in run `int1`) read about
  140 ps of slew in the flow's global-route estimate and 348 ps on
  sign-off's extraction, against 0.32 ns. A slew margin of 15 % in the
  repair after global routing did not reach them (trial on `leaf1`'s tree),
  so the cause is not the margin (run record *Run leaf1*, trial slew1). The
  flow's repair now splits nets of more than 32 loads (36a3812), and the
  timing ECO splits any that still miss.
- The changed-nets route tool (`scripts/eco_route.sh`) serves metal-only
  ECOs. On a timing ECO of 56 nets its rounds did not converge, since the
  router does not keep corner spacing to the held wires and the deck flags
  what it leaves (M2.S.6, M3.S.6; run record *Run eco9*). Its own test
  (`tests/cases/eco_route/run.sh`), run again on run `full17`'s routed
  database, fails: the routed, kept, round-trip, unrouted, open, listed and
  held-geometry cases behave as they should, but the spacing case and the
  moved-net comparison name `net9936`, a net of the release databases that
  this database does not have (the spacing case needs a wire 24 nm beside a
  ruled one, which the test does not find by itself). Its result on
  4 threads does not repeat exactly (0 and 4 markers after the first round
  on the same input), so a metal-only ECO may need a second or third round;
  trial `swap2` and runs `full14` and `full15` needed two.
- The delay buffers of the scan links between taps are named
  `scan_tap_hold_*`, outside the `hold*` names that the hold classes
  count, so their 22 are given beside that check's figure.
- The ECO keeps 6 ps of hold above sign-off's bar for the chip's flat
  timing. The 6 ps are not derived from a measurement, since no chip top
  exists here, so the top's flat timing run must still be read for hold
  inside each instance (integration notes, section Clocks).
- Sign-off's recorded port skew is its `shift` item, in which every scan
  flop is a port register, so it follows the tree's latest register.
- The DRC deck ran on the windows that sign-off draws. Other windows were
  not run.
- Two mutants survive sign-off's draw (`capture.return_is_readback`,
  `solver.ratio_fits`). The verification notes argue that neither can
  change an output of the block, and each is killed in a unit bench. The 15
  hand-made mutants of the hold logic (`tests/cases/swap_hold_mutants`, in
  CI) are all killed, each by the bench's `swap_hold` run alone, and they
  run on the RTL only (verification notes, *Mutants of the hold logic*).
- A ring write to a shadow word held during a load is checked with the ring
  side on `clk` (test mode) only, since on `ring_clk` the ports cannot reach
  it at two or three taps.

## Repository

| path | contents |
|---|---|
| `doc/` | plan, interface, solver, physical design, bus plan, integration notes, verification, design review, release notes |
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
