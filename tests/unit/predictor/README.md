# Predictor unit checks

These files test `axc_predictor` and `axc_east_pipe` on their own.

| file | purpose |
|---|---|
| `golden.py` | stimulus and expected outputs, cycle by cycle, from the formulas of the design plan |
| `compare_model.py` | runs one stream through `golden.py` and `model/axc_model.py` and compares them |
| `predictor_tb.sv` | bench of the predictor and the east pipe, compares every output in every cycle |
| `axc_clock_gate.sv` | behavioral clock gate for the benches |
| `run.py` | runs every check below |
| `orfs/` | synthesis and placement of the predictor alone |

## Running

    python3 tests/unit/predictor/run.py --threads 4

Results go to `build/predictor/unit`, and a full run takes about 12 minutes on
four threads, most of it in the mutant builds.

## Loop structure

The matrix coefficients are the Booth operand, so the radix-4 digits are
decoded from the active words one cycle ahead, with `cancel_enable` folded in,
and registered as select lines. Stage A selects the 24 rows of each pair from
the pair's own copy of the four errors and compresses them, with the rows of
`1024 y + 512`, minus the older-tap sum and the summed negate bits, to three
rows. Stage B compresses to two rows, adds, and forms the error bits 11:8 for
both values of the carry into bit 18. Sums are kept modulo 2^22, since bits
21:10 are all that is used.

The trees are written with two blocks, a row of full adders
(`axc_predictor_csa`) and a 4:2 compressor built from two of them
(`axc_predictor_csa42`), every word 22 bits wide. The sign corrections of the
Booth rows are constants with no bit below bit 12, so they share a word with the
negate bits instead of taking a row of their own.

| tree | level 1 | level 2 | level 3 | level 4 |
|---|---|---|---|---|
| stage A | one 4:2 for each digit over the four products; a full-adder row over the sample, negate and tap words | 4:2 over digit pairs | 4:2 over digits 0 to 3; 4:2 over digits 4 and 5 with the early pair | full-adder row, three rows out |
| stage B | full-adder row, two rows out | | | |
| older taps | for each tap, 4:2 over digits 0 to 3 and a full-adder row over digits 4 and 5 with the negate word | 4:2, two rows a tap | one to three levels that depend on `OLDER_TAPS`, three rows out | |

The early words of stage A come straight from registers. They are compressed
while the Booth rows are selected and join the tree at level 3.

The older-tap sum is negated and computed in the two cycles after a vector
enters the input register. The first cycle decodes the taps, selects the rows
of the error register and the history, and compresses to three bits a column.
The second adds, and the result is held until stage A of the next vector.

## What the bench expects

`golden.py` applies the formulas to every accepted vector, and the timing
below, which a bench of the top needs as well.

- `soft_*` and `error_*` come 3 cycles after the vector's input cycle, `fb_*` 4
  and `dm_*` 6. Data outputs hold between valid cycles.
- A vector is lost if reset is high in any cycle from its input cycle to its
  output. After a reset, the data outputs read zero until the next vector.
- A swap is taken for a vector with `smp_frame` while `swap_armed` is high,
  except in a cycle with `load_valid` high. `swap_done` follows one cycle
  later. Each vector is predicted with the set of the last swap taken at an
  earlier vector.
- On `active_data`, the tap words change at the end of the flagged vector's
  input cycle and the matrix words one cycle later.
- The prediction of a vector is zero when `cancel_enable` is low in its input
  cycle.
- A shadow write takes effect at the end of its cycle. An index above the last
  word is ignored on writes and reads as zero.

The stimulus interleaves full-rate and slower streams, frame flags, update
loads in index order, single writes, arming, `cancel_enable` changes and
resets. Half of the resets are followed by a quiet restart, in which a full
load is armed before the first vector, which is flagged.

## Checks

| check | pass condition |
|---|---|
| golden against the reference model | no difference on 5,000 vectors, at each legal `OLDER_TAPS` |
| comparison fails on a bad input | one changed sample gives a difference |
| lint | Verilator `-Wall` clean at `OLDER_TAPS` 2 to 5, with `UNUSEDSIGNAL` waived (bits above bit 21, and the low sum bits, are dropped on purpose) |
| bench, Verilator | ten cases, 100,000 or 200,000 cycles each, at `OLDER_TAPS` 2 to 5 |
| bench, Icarus | 4,000 cycles at `OLDER_TAPS` 3, four-state |
| bench fails on a bad input | one flipped bit of an expected `fb_error` is reported |
| mutants | each of the RTL mutants in `run.py` makes the bench fail |

The mutants are: matrix swapped with the taps, taps one edge late, a swap taken
during a shadow write, the matrix ignoring `cancel_enable`, the tap row
cancelled a cycle early, active readback showing the shadow, the tap row not
cancelled, the tap sum loaded every cycle, the loop copies not held, the older
taps one lag late, error bit 7 not inverted, the carry select swapped, history
kept through reset, the rounding constant dropped, and the east output one
station short.

## Equivalence with the generated trees

The trees were generated by a script until commit 8fc6c8b. `tests/equiv/heaps.sh
[FOLDER]` compares the written trees with those, which it takes from git, so it
runs without them in the tree. FOLDER, if given, holds written modules that
replace those in `rtl/`. Anything short of a proof counts as a failure, and the
script exits with 1.

The written trees give different rows from the generated ones, so the trees are
compared by the sum of their rows modulo 2^22. Stage B uses its two words only
through their sum, since error bits 11:8 are `base - upper - lower[18]` and
`upper + lower[18]` is bits 21:18 of that sum. This is argued from the RTL and
not proved.

| comparison | what is compared | method | result |
|---|---|---|---|
| `csa`, `csa42` | sum of the two output words against plain addition of the inputs | ABC `cec`, 20 s limit | proved |
| `heap_a` | sum of the three output words, generated against written | rewriting | proved |
| `heap_b` | sum of the two output words, generated against written | rewriting | proved |
| `tap_heap_2` to `tap_heap_5` | the same as `heap_a` at each `OLDER_TAPS` | rewriting | proved |

SAT sweeping (`cec`) finds no internal equivalence between two differently
shaped adder trees, and it did not finish on `heap_a` in five minutes. The trees
are therefore compared by algebraic rewriting in `tests/equiv/rewrite.py`:

- Yosys flattens each side to single-bit gates, and `extract_fa` groups them
  into full and half adders. ABC `cec` proves the result equal to the gates
  before extraction, which takes about a second.
- The sum of the rows is written as a polynomial in the output bits, weight 2^k
  for column k, with integer coefficients modulo 2^22.
- Each cell is replaced by its polynomial, from the outputs back to the ports.
  The carry of an adder has twice the weight of its sum, and both are
  replaced in one step, so the nonlinear terms cancel and a + b + c is left. Other cells have exact polynomials too
  (1 - a for an inverter, a + b - 2ab for an XOR), and a cell type without one
  stops the script.
- Both sides end as linear polynomials in the port bits and are compared term
  by term. A multilinear polynomial modulo 2^22 is fixed by its values on 0/1
  inputs, so equal polynomials mean equal sums for every input. When they
  differ, the inputs of a lowest-degree term of the difference are set, the
  others cleared, and both netlists are simulated on that counterexample
  before it is reported.

The polynomial stays small only in a network of adders (at most 422 terms, at
`OLDER_TAPS` = 5). A tree with logic outside an adder, such as a carry word that
is dropped, makes it grow, and the script stops at 100,000 terms with an error
instead of a counterexample. The proof relies on Yosys to read the RTL and map
it to gates.

A run of the script on `rtl/` proved all 8 comparisons in 54 s (29 s of CPU
time). On `tests/cases/heap_wrong/`, which inverts bit 0 of the sample in stage
A, `heap_a` is disproved with all inputs 0 (sums 2802176 and 2803200, which
differ by the sample's weight 2^10), and the script exits with 1.

## Synthesis and placement

`orfs/flow.sh VARIANT TAPS [make variables]` synthesizes and places the
predictor alone with the flow's asap7 platform at the WC corner, and writes the
stage report to `build/predictor/orfs/logs/asap7/predictor/VARIANT/`. Synthesis
is flat with an empty adder map, LVT and SLVT, and `abc_speed.script`. The plain
flops are then replaced by scan flops with their scan pins tied low. The core
is square at 55 % utilization, the clock is ideal, and parasitics are
estimated from placement. Slack is at 889 ps with 27 ps of setup uncertainty
and no derate. Instance counts leave out ties, taps and end caps.

| run | taps | Vt | cells after synthesis | flops | instances after placement | SLVT | stage A slack | stage B slack | tap cycles 1 and 2 slack |
|---|---|---|---|---|---|---|---|---|---|
| `flow.sh base 3` | 3 | LVT, SLVT | 23,419 | 2,135 | 22,421 | 5.1 % | 205 ps | 138 ps | 181 ps, 154 ps |
| `flow.sh taps2 2` | 2 | LVT, SLVT | 20,411 | 1,991 | 19,552 | 5.4 % | 202 ps | 135 ps | 230 ps, 185 ps |
| `flow.sh lvt 3 ASAP7_USE_VT=LVT` | 3 | LVT | 23,910 | 2,135 | 22,453 | 0 | 203 ps | 87 ps | 185 ps, 47 ps |

These runs were made with the generated trees that the hand-written ones
replaced, and have not been repeated since.

In the `base` run, stage A arrives at 638 ps and stage B at 690 ps, of which
76 ps is the scan flop's clock to output. With `abc_area.script`, the RTL as
it stood before the per-pair copies of the cancel register gave 30,186 cells
after synthesis and about 30 % SLVT after placement.

## Not covered

- `test_enable` is held low, so scan shift through the clock gate is not run.
- `swap_armed` comes from a model of the update control in `golden.py`. The
  real control's disarm timing is seen only in a bench of the top.
- A flagged vector in a write cycle with the swap armed occurs only 0 to 6
  times a case.
- The four-state run is short (4,000 cycles).
- Placement is of the predictor alone, in a square, with an ideal clock and
  no routing.
