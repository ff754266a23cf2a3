Alien-crosstalk canceller: coefficient solver
=============================================

The solver ``axc_solver`` turns the covariance engine's 14 + 16L sums into the
16 + 4L coefficient words of the shadow set. It is a small sequential machine
with one multiplier, one divider, a register file of intermediate values and a
file of finished words. Every value is an integer and every rounding is
defined here, so the Python model ``model/axc_solver_model.py`` and the RTL
give the same words bit for bit. The mathematics is that of the design plan
(*Alien-crosstalk canceller: design plan*, section Update). L is the parameter
``OLDER_TAPS``.

Ports
-----

================  =====  ====  ====================================================
port              bits   dir   meaning
================  =====  ====  ====================================================
``clk``           1      in    core clock
``reset``         1      in    synchronous, active high
``test_enable``   1      in    test enable of the solver's clock gate
``start``         1      in    one-cycle pulse, ignored while ``busy``
``stat_index``    6 / 7  out   statistic requested from the engine
``stat_data``     36     in    that statistic, two cycles after ``stat_index``
``busy``          1      out   from two cycles after ``start`` to the last word
``finished``      1      out   one-cycle pulse at the end of the solve
``aborted``       1      out   with ``finished``, the solve aborted
``word_valid``    1      out   a coefficient word is on ``word_index`` and ``word_data``
``word_index``    6      out   word index (design plan, Coefficient words)
``word_data``     12     out   word, two's complement, 10 fractional bits
================  =====  ====  ====================================================

``stat_index`` has 6 bits for L up to 3 and 7 bits for L = 4 and 5, because
the last statistic index is 13 + 16L. The width is the parameter
``STAT_INDEX_BITS``, which defaults to that rule as in the covariance engine.

Without an abort the words follow ``finished`` in index order, one a cycle,
from the next cycle on. After an abort no word is sent and ``busy`` falls with
``finished``. ``aborted`` holds its value until the next ``start``.

Every register but two sits behind one ``axc_clock_gate`` and resets to zero.
The gate sits high in the clock tree, so its enable is a single flop on the
free clock, with no logic between it and the gate. That flop is set for the
next cycle by ``start``, by a pending start, by ``reset``, and by ``busy``
outside the closing cycle. The second free flop holds an accepted ``start``
for one cycle, and the solve begins from it, so a solve starts one cycle after
``start``. Reset opens the gate from its second cycle on. This is enough
because the core reset synchronizer never gives a reset shorter than two
cycles.

Formats
-------

Every stored value but the coefficient word must lie strictly inside its
range, so the most negative code of those formats is never produced; the
coefficient word may be −2048, which the predictor uses exactly. A value
that does not fit aborts the solve.

==============  ======  ==============================  ===================================
value           bits    meaning of one LSB              range
==============  ======  ==============================  ===================================
raw sum         36      one error LSB squared           as delivered by the engine
normalized      25      2^s raw LSBs                    [−2^24, 2^24)
sum             28      as normalized                   (−2^27, 2^27)
ratio           34      2^−24                           (−512, 512)
word            12      2^−10                           [−2, 2)
==============  ======  ==============================  ===================================

Sums hold matrix elements, partial values of the factorization, pivots and
forward-substituted vectors. Ratios hold the factor L, the quotients and the
unrounded coefficients.

Normalization
-------------

The solver reads every statistic once and OR together their magnitudes, taking x for
x ≥ 0 and −x − 1 otherwise. If the result has b significant bits, the shift
is s = max(0, b − 24), and every statistic is used as x >> s (arithmetic,
rounded down). All normalized values then lie in [−2^24, 2^24). For a real
capture the largest magnitude is the largest diagonal of R0, because no lag
sum can exceed the geometric mean of two diagonals.

The diagonal load is δ = 256 normalized LSBs, added to every diagonal element
of R0 and of each Toeplitz matrix. While the RMS error stays below 64 LSBs
the diagonals stay below 2^24 and s is 0, so δ is a sixteenth of an LSB² a
row, below the rounding noise of the error itself. For larger captures δ is
at least 2^−16 of the largest diagonal. Every pivot of a matrix with δ on its
diagonal is at least δ, which bounds |L| and every quotient by about 256 and
sets the ratio format.

Arithmetic
----------

Every product-sum has the form

   v = round( x · 2^f − Σ a_t b_t, f )

evaluated exactly, where x is the initial value, each a_t is a ratio or a
word, and each b_t is a sum, a normalized statistic or a ratio. The shift f is
24 throughout, except for the right-hand sides of the taps, where it is 10.
The rounding is round(y, f) = (y + 2^(f−1)) >> f, so halves round upwards.
Only the final value is rounded and range-checked.

A quotient of a sum n by a positive pivot d is a ratio. With
t = floor(|n| · 2^25 / d), its magnitude is (t + 1) >> 1 and its sign is that
of n, so it rounds to nearest with halves away from zero. When |n| ≥ 2^9 d
the quotient is out of range and the solve aborts without dividing.

A coefficient word is w = round(v, 14) of its ratio v. A word outside
[−2048, 2047] aborts.

Factorization
-------------

An n×n symmetric matrix M is factored as M + δI = L D Lᵀ, row by row, with L
unit lower triangular and no square root. For row i = 0..n−1:

* for j = 0..i−1, the partial value w_j = round(M_ij · 2^24 − Σ_{k<j} L_jk w_k, 24)
  (a sum), then L_ij = w_j / d_j (a quotient);
* the pivot d_i = round((M_ii + δ) · 2^24 − Σ_{k<i} L_ik w_k, 24) (a sum).
  A pivot of zero or below aborts.

The w_k of row i are those of row i itself.

A right-hand side r is then solved in three steps:

* forward, for i = 0..n−1: y_i = round(r_i · 2^24 − Σ_{k<i} L_ik y_k, 24), a sum;
* divide, z_i = y_i / d_i, a quotient;
* back, for i = n−1 down to 0: x_i = round(z_i · 2^24 − Σ_{k>i} L_ki x_k, 24), a ratio,
  whose word round(x_i, 14) must be in range.

Element i is divided just before its back step, which uses the unrounded
ratios x_k of the elements already solved.

Solve
-----

The matrix is R0, normalized. For each pair p = 0..3 the right-hand side is
r_q = R1[p][q] for q = 0..3, and x_q gives the word B[p][q].

For each pair p = 0..3 the Toeplitz matrix then has the elements
T_ij = r_p(|i − j|) for i, j = 0..L−1, with r_p(0) = R0[p][p] and
r_p(m) = R_m[p][p], all normalized. Its right-hand side, for l = 2..L+1, is

   c(l) = round( r_p(l) · 2^10 − Σ_q B[p][q] R_{l−1}[q][p], 10 )

a sum, in which B[p][q] is the rounded word. The taps thus predict what the
loaded matrix leaves. x_{l−2} gives the word a_l[p].

Aborts
------

The solve aborts at the first of these:

* a pivot of zero or below;
* a quotient with |n| ≥ 2^9 d;
* a sum, ratio or quotient outside its range;
* a coefficient word outside [−2048, 2047].

An abort ends the solve at once. A sum or ratio outside its range, or a
pivot of zero or below, is found in the write stage of its operation, and a
word outside its format in the word stage one cycle later. ``finished`` and ``aborted`` are raised
together two cycles after the failing check, so a back step whose ratio is out
of range ends the solve one cycle before a back step whose ratio fits but
whose word does not. No word is sent.

An all-zero capture gives pivots of δ and zero right-hand sides, so every
word is zero. A constant capture (the same error in every row, possibly
different on each pair) does not abort, but its words are not all zero. Its
R0 has rank one, so δ decides the other directions, and B becomes about
4095/4096 of the projection onto the constant vector, which predicts the next
error exactly. The taps are small but not zero, because the lag sums of 4,096
rows have 4,096 − m terms and δ dominates the Toeplitz matrices. In the unit
bench they reach 34 LSBs, on a pair whose constant is small beside the
others.

Operation order
---------------

1. Scan: read statistics 0 to 13 + 16L and form s.
2. Factor R0 (n = 4).
3. For p = 0..3, forward, divide and back steps with R1[p], giving B[p][0..3].
4. For p = 0..3, factor the Toeplitz matrix of pair p (n = L), form
   c(2..L+1), then forward, divide and back steps, giving a_2..a_{L+1}[p].
5. ``finished``, then the words.

Because every sum is exact before its single rounding, the order of the terms
within a sum does not change any word.

Datapath
--------

Operations run one at a time. An operation issues its initial value as one
more product, x times −2^f, so the initial value needs no path of its own.
Each product takes two passes over the two 14-bit halves of its 28-bit
operand. The first pass of an initial value with f = 24 is skipped, since its
low half is zero.

===========  ============================================================
stage        work
===========  ============================================================
issue        operand addresses and ``stat_index``
read         register-file and word-file read
fetch        wait for ``stat_data``, which comes two cycles after ``stat_index``
operand      normalize ``stat_data`` by s, add δ, select the operands
multiply     radix-4 Booth rows of a 34 × 15 product, reduced to two rows
accumulate   64-bit carry-save accumulator, minus the product at 0 or 14
resolve      one carry-propagate add of the accumulator
write        shift, range check, register-file write
word         word rounding and check, word-file write (back steps only)
===========  ============================================================

The accumulator keeps its sum in carry-save form and subtracts each product
as two inverted rows, with the two missing ones placed in the free low bits of
the carry rows. It starts each operation at 2^(f−1), so the final rounding is
a plain shift. The only carry-propagate adds are in the resolve, divider,
operand and word stages, and each is a Kogge-Stone prefix network
(``axc_solver_adder``).

The divider is a radix-4 restoring divider. It compares the trial remainder
with one, two and three pivots at once and retires two quotient bits a cycle,
34 bits in 17 cycles, with a cycle before for the range check and the triple
pivot and two after for the rounding and the sign.

The register file holds the factor L (max(6, L(L−1)/2) entries), the pivots
(max(4, L)) and one vector (max(4, L)), 34 bits each. The vector carries the
partial values during a factorization and the right-hand side, y and x during
a solve. The 4×4 factor is kept while the four rows of B are solved, and is
then overwritten by each pair's Toeplitz factor. The word file holds 16 + 4L
words and is read for the right-hand sides of the taps and for the stream.

Results
-------

The cycle counts are from ``start`` to ``finished`` in the unit bench run
``tests/unit/solver/run_bench.py --taps 2 3 4 5`` (seed 1). They do not depend
on the data, except that an abort ends the solve early. The stream adds
16 + 4L cycles.

====  ===========  ==========
L     cycles       at 889 ps
====  ===========  ==========
2     1,773        1.58 us
3     2,377        2.11 us
4     3,149        2.80 us
5     4,097        3.64 us
====  ===========  ==========

Each of the 22 + 2L(L+1) divisions takes 23 cycles, during which nothing
else runs. At L = 3 the 46 divisions take 1,058 of the 2,377 cycles, so
running a division beside the next product-sum is the first thing to do if
the solve must be faster.

Synthesis at L = 3, with a behavioral clock gate:

=============================================================  ===========  ============
run                                                            cells        area
=============================================================  ===========  ============
Yosys generic synthesis, ``tests/unit/solver/synth.ys``        11,119       -
OpenROAD-flow-scripts synthesis, ASAP7 LVT, platform defaults  13,660       1,751 um²
the same with full-adder extraction off (``ADDER_MAP_FILE``)   14,280       1,865 um²
=============================================================  ===========  ============

In the generic synthesis 1,668 of the cells are flip-flops, of which 476 are
the register file, 336 the word file and 83 the fetch stage. The two
OpenROAD-flow-scripts rows and the trial placement below were run before the
fetch stage and the registered gate enable were added, and were not repeated.

The solver was placed alone with OpenROAD-flow-scripts at the SS corner (LVT,
889 ps clock, 180 ps on every input and output, 50% utilization, estimated
parasitics, ideal clock, no uncertainty). With full-adder extraction off,
every path met, with 97 ps of slack at worst (register-file write). With the
platform's default extraction the prefix adders of the divider and of the
operand stage are rebuilt as ripple chains of half and full adders, and the
worst path missed by 261 ps (divider magnitude). The solver therefore needs
the synthesis of its adders to be left to the prefix networks. These trial
placements are not part of the repository's flow, and no routed timing,
clock tree or hold repair was run.

Verification
------------

The unit bench (``tests/unit/solver``) runs the RTL in Icarus with a
behavioral clock gate and an engine stand-in that returns each statistic two
cycles after its index, as the engine does. For every case it checks that
``busy`` rises two cycles after ``start`` and not one, compares ``aborted``
and every streamed word with the model, checks that ``finished`` is one cycle
long, that ``word_valid`` stays inside ``busy`` and that the words come in index order,
and counts the cycles. One case in seven gets a second ``start`` while busy,
which must be ignored. A reset in the middle of a solve must clear every
output, and the next two solves must still match.

The cases at each L are:

* statistics of synthetic captures: all zero, constant (same and different on
  each pair, and full scale), random full-scale signs, uniform, near-singular
  (the same series on all pairs), AR(1) with ρ = 0.9 on uncoupled pairs, noise
  common to all pairs with r(l) = 0.8^l, with and without independent noise,
  coupled pairs and random scales;
* arbitrary statistics, sparse statistics with a few large entries, and
  perturbed capture statistics, which reach every abort;
* hand-made statistics at the rounding ties, the word limits, the quotient
  limit, a zero and a negative pivot, a back step beyond the ratio range, and a back
  step on each side of the ratio bound, which must end one cycle apart.

The bench also checks that the taps do not raise the residual of B alone on
the capture that they were solved from by more than 2^−18 of the pair's power,
a margin for the rounding of the taps to 12 bits. The check flags taps solved
without the B correction on an AR(1) capture, and this is run every time. It
also reports the largest difference of any word from a floating-point solve
of the same normalized equations, with the same rounded B.

=====  =====  ==========  =====================  ==============  ==========
L      cases  mismatches  outcomes (none /       residual        float
                          pivot / quotient /     misses          difference
                          sum / ratio / word)                    (others)
=====  =====  ==========  =====================  ==============  ==========
2      575    0           233/134/96/6/3/103     0               14
3      575    0           260/127/90/10/3/85     1               2
4      573    0           272/127/87/10/2/75     0               3
5      573    0           282/126/93/6/2/64      0               2
=====  =====  ==========  =====================  ==============  ==========

The rows for L = 4 and 5 were run before the two cases on the ratio bound
were added, and have not been run since.

The residual miss at L = 3 is a constant capture with pair errors −7, −27,
1456 and −4, for which s is 10. Pair 0's taps raise its residual from 49.7 to
55.6 LSB² over the 4,096 rows, 2.9 × 10^−5 of its power. The cause is the
shared scale. Every sum is rounded to a whole normalized LSB, which is 1,024
raw LSBs here, while pair 0's own r(0) is only 196 normalized LSBs. The same
cause gives the 14-LSB difference from the floating-point solve at L = 2, on
a coupled capture with s = 10, and differences of up to 49 LSBs on constant
captures. Words of a pair whose power is far below the strongest pair's are
therefore coarse. Carrying fractional bits in the sums, or a shift of its own
for each pair's taps, would remove this, and neither is done.

Twelve hand-made mutants of the RTL were run through the L = 3 bench.
Eight were caught, two of them (the rounding constant of the accumulator and
its carry injection) by a single case each. Four survive, and the reasoning below holds that
none of them can change a result:

* accepting a back-step ratio of exactly −512, because any ratio of that size
  fails the word check;
* accepting a pivot of exactly zero, because every pivot is later a divisor
  and a zero divisor always fails the quotient check;
* dividing when |n| >> 9 equals d, because the divider then returns a
  quotient of at least 2^33 and overflows (a sampled search over d below 2^18,
  the largest that such an n allows, found no exception);
* a Booth row of negative zero, which adds ~0 plus one and so adds nothing.

Not checked here: the real clock gate cell, gate-level simulation, a solve
inside the full block, and timing after clock-tree synthesis or routing.
