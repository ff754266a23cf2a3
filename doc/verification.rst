Alien-crosstalk canceller: verification
=======================================

Reference model
---------------

The reference model ``model/axc_model.py`` gives, for every accepted vector,
the decisions, errors and soft values that ``axc`` must drive, and for every
update the words that it must load. It follows the design plan
(*Alien-crosstalk canceller: design plan*, sections Number formats,
Coefficient words, Prediction loop and Update) and the interface
specification (*Alien-crosstalk canceller: interface*, sections Sample stream
and Coefficient sets and the swap). Every value is a Python integer, so the
prediction sum is exact and each wrap is an explicit bit selection.

The model counts accepted vectors, not cycles. Latency, the ring, requests
held during a load, ``UPDATE_CYCLES`` and resets are left to the testbench.

=============================  =============================================================
entry                          models
=============================  =============================================================
``Canceller.step``             one accepted vector: S, z, d and e of each pair, then the swap
                               if the vector is flagged and a swap is armed
``Canceller.prediction_sums``  S of each pair for the next vector
``Canceller.write_control``    ``CANCEL_ENABLE`` and ``OVERRIDE``
``Canceller.write_shadow``     a ring write to ``SHADOW[i]``, which disarms the swap
``Canceller.arm_swap``         ``ARM_SWAP``
``Canceller.load``             an update's result: dropped under ``OVERRIDE``, nothing
                               written after an abort, otherwise every word written and the
                               swap armed
``capture_word``               the 16-bit capture word of an error
``statistics``                 the 14 + 16L sums of a capture, in statistic-index order
``update``                     the sums of 4,096 rows and the solver model's result
=============================  =============================================================

The rules that the model fixes are these:

* The error history is zero after reset and moves by one at every accepted
  vector, whatever the gap before it.
* A flagged vector with a swap armed is computed wholly with the set that was
  active before it. The whole new set, matrix and taps, serves from the next
  vector on.
* The sums take the capture words as signed 16-bit numbers, with every row
  before row 0 taken as zero, and wrap at 36 bits. They cannot reach the wrap,
  since 4,096 products of two 12-bit errors stay within 2^34 in magnitude.
* The words come from ``solve(stats, older_taps)`` in ``model/axc_solver_model.py``,
  which follows *Alien-crosstalk canceller: coefficient solver*. The model
  checks only the word count and the 12-bit range of what it returns.

Two points are the model's reading of the interface. A ``CONTROL`` write with
``OVERRIDE`` set disarms the swap even when ``OVERRIDE`` was already set. An
update's result is applied in one step after row 4095, so a case must not put
a frame strobe between the last row and the end of the load. No case depends
on either point.

We compared ``statistics`` once with the solver model's own summation
(``capture_statistics``) on the 4,096 rows of ``update_coupled`` at L = 3,
and every sum was equal. That comparison is not kept in a script.

Test vectors
------------

``python3 model/make_vectors.py`` writes every case into ``tests/cases/``,
together with a generated ``README`` that lists the cases and their sizes.
L is the default of ``parameter OLDER_TAPS`` in ``rtl/axc.sv``, or 3 while
that file is absent, and ``--older-taps N`` overrides it. The seeds are fixed,
and two runs give byte-identical files. The expected words of the update
cases come from the solver model, so the cases must be generated again
whenever L or the solver model changes.

Hex fields are lower case and of fixed width, without a prefix.

================  ================================================================
file              one line for each
================  ================================================================
``<case>.coef``   coefficient word i (16 + 4L lines), 3 hex digits
``<case>.in``     vector: idle cycles before it (decimal, at least 1), frame
                  flag (0 or 1), ``smp_data`` (12 hex digits)
``<case>.out``    vector, in the same order: ``fb_decision`` (4 hex digits),
                  ``fb_error`` (12) and ``dm_soft`` (12)
``<case>.words``  shadow word i after the update's load (16 + 4L lines, 3 hex
                  digits), or the single line ``abort``
================  ================================================================

Stream cases (``stream_*``) start from a core fresh out of reset. The
testbench writes ``CONTROL`` = 3, writes ``SHADOW[i]`` with every word of
``<case>.coef``, writes ``COMMAND`` = 2 (``ARM_SWAP``), waits for the
responses and then sends the vectors. The first flagged vector is predicted
with the zero set and every later one with the case's set. Later flags swap
nothing because nothing is armed again. In ``stream_workload`` and
``stream_gaps`` the first vector is the flagged one. In ``stream_swap`` it is
vector 6, so that the flagged vector has a history.

Update cases (``update_*``) also start fresh out of reset. The testbench
writes ``CONTROL`` = 1 and ``COMMAND`` = 1 (``START_UPDATE``), waits for the
response, reads ``STATUS`` until ``BUSY`` is 1 without sending a vector, and
then sends the vectors. The first of them is row 0. The active set is
zero, so every prediction is zero. After ``STATUS.BUSY`` falls, the shadow
words read over the ring must equal ``<case>.words``, and ``STATUS`` must show
``DONE`` (``ABORTED`` for ``abort``).

The update cases send vectors at 400 MBaud, with the gaps 1, 2, 2, 2, 2
three times and then 2, which is 45 cycles for 16 vectors (2.8125 cycles a
vector). They send 4,104 vectors, 8 past the capture, and flag every 200th
vector from vector 0 on, which swaps nothing because nothing is armed before
the load.

At L = 3:

====================  =======  ======  ===================================================
case                  vectors  cycles  content
====================  =======  ======  ===================================================
``stream_workload``   2,000    4,000   coupled crosstalk on random 16-PAM symbols, one
                                       vector every two cycles, flags every 200 vectors,
                                       words from an update of a separate 4,096-row
                                       capture of the same process
``stream_gaps``       3,000    7,340   gaps of 1 and 2 in runs, some from 3 to 39, flags
                                       at random, every word nonzero and four at the
                                       ends of the format, samples steered onto corners
``stream_swap``       48       140     the swap at vector 6, after six vectors whose
                                       errors lie at the ends of the slicer's range,
                                       with gaps of 1 for the first eight vectors
``update_coupled``    4,104    11,542  coupled crosstalk
``update_zero``       4,104    11,542  samples exactly on their levels, so every error is 0
``update_constant``   4,104    11,542  errors of 45, −70, 100 and −3 on pairs 0 to 3
``update_fullscale``  4,104    11,542  errors of −128 or 127 only: random on pair 0,
                                       pair 0 one row late on pair 1, alternating on
                                       pair 2, random on pair 3
``update_common``     4,104    11,542  noise common to all pairs, r(l) = 0.8^l
====================  =======  ======  ===================================================

Each sample is y = a(x) + n, with x a random level index and n the process's
noise rounded to an integer, wrapped to 12 bits as the precoded line wraps.

================  ======================================================  =======
process           noise of pair p                                         σ (LSB)
================  ======================================================  =======
uncoupled         own first-order process, n(k) = 0.9 n(k−1) + w(k)       10
coupled           four disturber sources, each reaching every pair        2.5
                  through two taps g0 u(k) + g1 u(k−1), plus a white
                  floor of 0.5σ
common            one first-order process with pole 0.8, the same on       15
                  all four pairs, so r(l) = 0.8^l
================  ======================================================  =======

The coupled sources are two resonances (poles of radius 0.95 at ±0.35 rad and
of radius 0.9 at ±0.6 rad) and two first-order sources with poles 0.9 and
0.7, each driven by white noise of standard deviation σ. The coupling taps
are the table ``COUPLING`` in ``model/make_vectors.py``. Each σ keeps the
noisiest pair near 24 LSBs rms, so every decision without the canceller is
correct.

``stream_gaps`` picks the sample of each pair after the prediction is known,
so that the soft value lands on a level with small noise, on a decision
boundary (z[7:0] of 0 or 255, the wrap from 2047 to −2048 included), or on a
random value, or so that the error reaches −2048 or 2047 where the prediction
allows it. Pair 0 has B[0][0] = −2 and is unstable, so its errors run over
the full 12-bit range and wrap. The generator prints what the case reached.

The counts are over the 12,000 errors and soft values of the case.

=============================================================  =====
corner                                                         count
=============================================================  =====
error −2048                                                    18
error 2047                                                     15
error outside [−128, 128]                                      7,559
soft value with z[7:0] of 0 or 255                             1,540
prediction sum exactly halfway between two soft values         12
1024 y − S + 512 outside 22 bits                               2,466
=============================================================  =====

The solver model loads every update case (``DONE``). ``update_zero`` loads
all-zero words. ``update_constant`` loads B as the projection onto the
constant error vector (B[0][0] = 0x077) and taps within 5 LSBs of zero, as the
solver specification describes.

These cases leave the following untested:

* In the update cases the active set is zero, so every captured error lies in
  [−128, 127]. Capture words beyond that and sums of 2^26 or more in magnitude are
  not reached.
* No case aborts an update, drops it under ``OVERRIDE`` or swaps after a load.

Residual noise
--------------

``python3 model/residual.py`` measures what the canceller removes. For each
process it runs a 4,096-row capture through the model (active set zero), forms
the sums and solves them with the solver model. It then runs 50,000 fresh
vectors of the same process, with new seeds, through the bit-exact predictor
three times: with cancellation disabled, with B alone (tap words zero) and
with B and the taps. The residual of a pair is the mean square of
z − a(x), wrapped to 12 bits, in units of σ².

The script fails (exit 1) when, on any pair, the taps raise the residual of B
alone by more than 1 %, and when the solver aborts. Taps estimated from 4,096
rows add about L/4,096 of the residual where the best taps are zero, so 1 %
leaves room for that and still catches a wrong right-hand side.

Figures from ``python3 model/residual.py`` at L = 3 (mean of the four pairs,
with the change of the worst pair):

=============================  =====  =======  ==========  ===================
process                        none   B alone  B and taps  worst pair, taps
=============================  =====  =======  ==========  ===================
uncoupled, pole 0.9            5.23   1.01     1.01        +0.13 %
coupled crosstalk              36.18  4.90     3.08        −2.27 %
common, r(l) = 0.8^l           2.81   1.00     1.00        0.00 %
=============================  =====  =======  ==========  ===================

The run passed. No decision was wrong in either cancelling run. The same
command at ``--older-taps 2`` passed as well, with the coupled mean at 3.11.

For the uncoupled case with pole 0.9 (the first-order case of the design
review) theory gives 1/(1 − 0.81) = 5.26 with no canceller and 1.00 with B
alone. The model gives 5.10 to 5.36 on the four pairs (mean 5.23) with no
canceller, and 1.00 to 1.01 with B alone and with B and the taps. It solves
B[p][p] between 0.884 and 0.903, and pair 0's taps as 0.007, −0.029 and 0.019.
The spread of the no-canceller figure is the sampling error of 50,000 vectors
of a strongly correlated process. The excess over 1.00 comes from the integer
rounding of the noise and of z, and from the error of B estimated from 4,096
rows.

The coupled case shows what the taps are for. The narrow-band sources
leave pairs 0 and 1 with 9.44 and 5.07 after B, and the taps bring them to
4.33 and 3.05. On the common-noise case the cross-pair terms of c(l) cancel
the pair's own, and the taps stay within 0.01 of zero.

The option ``--drop-cross-lags`` exists only in the residual script, as a
negative control. It zeroes the sums R_m[p][q] with p ≠ q and m ≥ 2 before
the solve, which removes the cross-pair terms of c(l) for l ≥ 3, and must make
the check fail. Run at L = 3, it did (exit 1):

::

   common        0    2.81    1.00    2.07 +105.81%  FAIL
              B diagonal +0.199 +0.197 +0.199 +0.199, pair 0 taps -0.808 +1.021 -0.001, ...
   coupled: solver aborted

The common-noise taps of −0.81 and 1.02 double the residual of B alone, and
the coupled solve aborts with a tap outside the word format.

The figures rest on the solver model, not on the RTL solver, on one capture
of each synthetic process, and on one set of fresh vectors. Measured
crosstalk has not been run.
