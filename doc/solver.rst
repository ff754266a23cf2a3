Alien-crosstalk canceller: coefficient solver
=============================================

The solver ``axc_solver`` turns the covariance engine's 14 + 16L sums into the
16 + 4L coefficient words of the shadow set. It is a small sequential machine:
one multiplier, one divider, a register file of intermediate values and a file
of finished words. Every value is an integer, and every rounding is defined
here, so the Python model ``model/axc_solver_model.py`` and the RTL give the
same words bit for bit. The mathematics is that of the design plan
(*Alien-crosstalk canceller: design plan*, section Update). L is the
parameter ``OLDER_TAPS``.

Ports
-----

================  =====  ====  ====================================================
port              bits   dir   meaning
================  =====  ====  ====================================================
``clk``           1      in    core clock
``reset``         1      in    synchronous, active high
``test_enable``   1      in    test enable of the solver's clock gate
``start``         1      in    one-cycle pulse, ignored while ``busy``
``stat_index``    6      out   statistic requested from the engine
``stat_data``     36     in    that statistic, one cycle after ``stat_index``
``busy``          1      out   from the cycle after ``start`` to the last word
``finished``      1      out   one-cycle pulse at the end of the solve
``aborted``       1      out   with ``finished``: the solve aborted
``word_valid``    1      out   a coefficient word is on ``word_index``, ``word_data``
``word_index``    6      out   word index (design plan, Coefficient words)
``word_data``     12     out   word, two's complement, 10 fractional bits
================  =====  ====  ====================================================

Without an abort the words follow ``finished`` in index order, one a cycle,
from the next cycle on. After an abort no word is sent and ``busy`` falls with
``finished``. ``aborted`` holds its value until the next ``start``. Every
register sits behind one ``axc_clock_gate`` enabled by ``busy``, ``start`` or
``reset``, and resets to zero.

Formats
-------

Every stored value must lie strictly inside its range, so the most negative
code of a format is never produced. A value that does not fit aborts the
solve.

==============  ======  ==============================  ===================================
value           bits    meaning of one LSB              range
==============  ======  ==============================  ===================================
raw sum         36      one error LSB squared           as delivered by the engine
normalized      25      2^s raw LSBs                    [−2^24, 2^24)
sum             28      as normalized                   (−2^27, 2^27)
ratio           34      2^−24                           (−512, 512)
word            12      2^−10                           [−2, 2)
==============  ======  ==============================  ===================================

Sums hold matrix elements, partial products of the factorization, pivots and
the forward-substituted vectors. Ratios hold the factor L, the quotients and
the unrounded coefficients.

Normalization
-------------

We read every statistic once and OR together their magnitudes, taking x for
x ≥ 0 and −x − 1 otherwise. If the result has b significant bits, the shift
is s = max(0, b − 24), and every statistic is used as x >> s (arithmetic,
rounded down). All normalized values then lie in [−2^24, 2^24). For a real
capture the largest magnitude is the largest diagonal of R0, because every
lag sum is bounded by the product of two diagonals' square roots.

The diagonal load is δ = 256 normalized LSBs, added to every diagonal element
of R0 and of each Toeplitz matrix. With the RMS error below 64 LSBs the
diagonals stay below 2^24 and s is 0, so δ is a sixteenth of an LSB² a row,
below the error's own rounding noise. Above that δ is at least 2^−16 of the
largest diagonal. Since every pivot of a matrix with δ on its diagonal is at
least δ, this bounds |L| and every quotient by about 256, which is what the
ratio format holds.

B and the taps do not change with s, apart from rounding.

Arithmetic
----------

Every product-sum has the form

   v = round( x · 2^f − Σ a_t b_t, f )

evaluated exactly, where x is the initial value, each a_t is a ratio or a
word, and each b_t is a sum, a normalized statistic or a ratio. The shift f is
24 throughout except for the right-hand sides of the taps, where it is 10.
The rounding is round(y, f) = (y + 2^(f−1)) >> f, which rounds halves
upwards. Only the final result is rounded and range-checked.

A quotient of a sum n by a positive pivot d is a ratio. With
t = floor(|n| · 2^25 / d), its magnitude is (t + 1) >> 1 and its sign is that
of n, so it rounds to nearest with halves away from zero. When |n| ≥ 2^9 d the
quotient is out of range and the solve aborts without dividing.

A coefficient word is w = round(v, 14) of its ratio v. A word outside
[−2048, 2047] aborts.

Factorization
-------------

An n×n symmetric matrix M is factored as M + δI = L D Lᵀ, row by row, with L
unit lower triangular. For row i = 0..n−1:

* for j = 0..i−1, the partial value w_j = round(M_ij · 2^24 − Σ_{k<j} L_jk w_k, 24)
  (a sum), then L_ij = w_j / D_j (a ratio);
* the pivot D_i = round((M_ii + δ) · 2^24 − Σ_{k<i} L_ik w_k, 24) (a sum).
  A pivot of zero or below aborts.

The w_k in row i are those of row i itself. No square root is taken.

A right-hand side r is then solved in three steps:

* forward, for i = 0..n−1: y_i = round(r_i · 2^24 − Σ_{k<i} L_ik y_k, 24), a sum;
* divide, z_i = y_i / D_i, a ratio;
* back, for i = n−1 down to 0: x_i = round(z_i · 2^24 − Σ_{k>i} L_ki x_k, 24), a ratio,
  whose word round(x_i, 14) must be in range.

The divide of element i happens just before its back step. The back step of
element i uses the unrounded ratios x_k of the elements already solved.

Solve
-----

The matrix is R0 (normalized). For each pair p = 0..3 in turn, the
right-hand side is r_q = R1[p][q] for q = 0..3, and x_q gives the word B[p][q].

Then, for each pair p = 0..3, the Toeplitz matrix has elements
T_ij = r_p(|i − j|) for i, j = 0..L−1, with r_p(0) = R0[p][p] and
r_p(m) = R_m[p][p], all normalized. Its right-hand side, for l = 2..L+1, is

   c(l) = round( r_p(l) · 2^10 − Σ_q B[p][q] R_{l−1}[q][p], 10 )

a sum, in which B[p][q] is the rounded word, so the taps predict what the
loaded matrix actually leaves. x_{l−2} gives the word a_l[p].

Aborts
------

The solve aborts at the first of:

* a pivot of zero or below;
* a quotient with |n| ≥ 2^9 d;
* a sum, ratio or quotient outside its range;
* a coefficient word outside [−2048, 2047].

An abort ends the solve at once. ``finished`` and ``aborted`` are raised
together and no word is sent.

An all-zero capture gives pivots of δ, all right-hand sides zero and every
word zero. A constant capture (the same error in every row, possibly
different on each pair) does not abort. Its R0 has rank one, so δ decides the
other directions. B becomes the projection onto the constant vector, scaled
by about 4095/4096, which predicts the next error exactly, and the taps are
then within a few LSBs of zero. The taps are not exactly zero because the
lag sums of a capture of 4,096 rows have 4,096 − m terms.

Operation order
---------------

1. Scan: read statistics 0 to 13 + 16L and form s.
2. Factor R0 (n = 4).
3. For p = 0..3: forward, divide and back steps with R1[p], giving B[p][0..3].
4. For p = 0..3: factor the Toeplitz matrix of pair p (n = L), form
   c(2..L+1), then forward, divide and back steps, giving a_2..a_{L+1}[p].
5. ``finished``, then the words.

The sign of a coefficient, the order of the terms in a sum and the order of
the pairs do not change any word, because every sum is exact before its one
rounding.

Datapath
--------

Operations run one at a time. An operation issues its initial value as one
more product, x times −2^f, so the accumulator starts from zero and the
initial value needs no path of its own. Each product takes two passes of a
34-by-15-bit multiplier over the two 14-bit halves of the 28-bit operand.

===========  ===========================================================
stage        work
===========  ===========================================================
issue        operand addresses, ``stat_index``
read         register-file and word-file read
operand      normalize ``stat_data`` by s, add δ, select the operands
multiply     two 34 × 8 products
product      add the two products
accumulate   64-bit accumulator, minus the product shifted by 0 or 14
write        round, range check, write the register file
===========  ===========================================================

The divider is a restoring divider that retires two quotient bits a cycle,
34 bits in 17 cycles, with one cycle before for the magnitude and the range
check and one after for the rounding and the sign.

Register file
-------------

The register file holds the factor L (max(6, L(L−1)/2) entries), the pivots
(max(4, L)) and one vector (max(4, L)) that carries the partial values during
a factorization and the right-hand side, y and x during a solve. The 4×4
factor is kept while the four rows of B are solved, and is then overwritten
by each pair's Toeplitz factor. The word file holds 16 + 4L words.
