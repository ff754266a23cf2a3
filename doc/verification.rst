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

``statistics`` was compared once with the solver model's own summation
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
``DONE``. For ``abort``, ``STATUS`` must show ``ABORTED`` and the shadow words
must keep the values that they had before the update.

The update cases send vectors at 400 MBaud, with the gaps 1, 2, 2, 2, 2
three times and then 2, which is 45 cycles for 16 vectors (2.8125 cycles a
vector). They send 4,104 vectors, 8 past the capture, and flag every 200th
vector from vector 0 on, which swaps nothing because nothing is armed before
the load.

``update_paced`` is the exception. Its gaps are drawn at random from 1 to 16
cycles, 9.6 cycles a vector on average, which is slower than the walk's 6
cycles a row at L = 2. The walk therefore keeps up with the capture, and its
reads meet the capture writes at every offset in every macro. The 400 MBaud
cases do that only near row 0, before the walk falls behind.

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
``update_abort``      4,104    11,542  errors uniform in [−50, 50] on pairs 1 to 3, and on
                                       pair 0 2.5 times the previous error of pair 1, so
                                       B[0][1] is about 2.5 and the solve aborts
``update_paced``      4,104    39,226  coupled crosstalk at random gaps of 1 to 16 cycles
====================  =======  ======  ===================================================

``update_abort_mirror`` (4,104 vectors, 11,542 cycles) is ``update_abort`` with
pair 0 at −2.5 times the previous error of pair 1, so that B[0][1] leaves the
word format below −2 where ``update_abort`` leaves it above 2. It is written
by ``tests/cases/make_abort_mirror.py``, not by ``make_vectors.py``, and must be
written again whenever the other cases are. The script counts the operations
of the solver model and fails unless both solves abort at the same operation.
At L = 2 both abort at operation 26, the back step of B[0][1], with ratios of
+2.499 and −2.499.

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

The solver model loads every update case (``DONE``) except ``update_abort``
and ``update_abort_mirror``, which it aborts because B[0][1] lies outside the
word format. ``update_zero`` loads all-zero words. ``update_constant`` loads
B as the projection onto the constant error vector (B[0][0] = 0x077) and taps within 5 LSBs of zero, as the
solver specification describes.

These cases leave the following untested:

* In the update cases the active set is zero, so every captured error lies in
  [−128, 127]. Capture words beyond that and sums of 2^26 or more in magnitude are
  not reached.
* No case drops an update under ``OVERRIDE``, and no case holds vectors after
  a load. The testbench covers both with vectors of its own.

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

Testbench
---------

The testbench ``tb/axc_tb.sv`` (top ``axc_tb``) drives ``axc`` only through
its ports and checks every output against the interface specification and the
test vectors. It was written from the two specification documents alone,
without the RTL. The checks added for the surviving mutants (see Mutants) came
after reading the mutated RTL lines, to learn what each mutant changes at the
ports, and pass 3 of the ``load`` run came after reading the load path of the
update control. Each of them checks a rule of the specification, except that the
release of the core reset on the ring side rests on the bench's reading of the
plan (see Conventions). It runs under Verilator 5 (``--binary --timing``) from
the root of the repository, reads its cases from ``tests/cases/`` and writes
no file. The design stands once, as ``dut``, with its parameters at their
defaults, and the bench reads L from the ``ID`` register.

A run is chosen by ``+test=NAME``, with ``+case=A,B`` for the stream and
update runs. ``+period_ns`` sets the ``clk`` period (0.889 ns in every run),
and ``ring_clk`` runs at 4 ns, started 1.3 ns late. With the period rounded
to whole picoseconds, an edge of ``ring_clk`` then meets one of ``clk`` twice in
every 2,000 ``clk`` cycles. ``scan_en`` and ``scan_in`` stay low, and so does
``test_mode`` except in the last part of the ``registers`` run.

Each run ends with ``BENCH PASS``, or with ``BENCH FAIL`` after the first
mismatch, which is printed with its time, cycle and the expected and seen
values (``+keep_going`` lets a run go on to the twentieth). A watchdog ends a run with ``BENCH FAIL`` when it is still going
after 100 us plus 150 us for each case (500 us for ``load``, 250 us for
``meeting``). Every wait inside a run has its own, shorter limit, and
``+watchdog_ns=N`` shortens the watchdog for a check of the watchdog itself.

Conventions
~~~~~~~~~~~

The bench changes its inputs, and samples the outputs, at the falling edge
of each clock, so no output is sampled near the edge that changes it. A
``clk`` cycle is numbered by its falling edge, and the cycle in which
``smp_valid`` is high is cycle 0 of that vector, as in the interface.
While ``smp_valid`` or ``ring_in_valid`` is low, the data inputs beside it
carry pseudo-random values, except in the workload, where they hold.

Resets are counted the same way. Cycle 0 is the one in which ``rst_n`` (or
``ring_rst_n``) changes. From the interface, the core is in reset from cycle
2 after ``rst_n`` falls and out of it in cycle 4 after it rises. The ring
side has the same synchronizer and two registers (design plan, Clocks,
resets and test), so it is taken to leave reset in ring cycle 4 after
``ring_rst_n`` rises. That is the cycle in which the first vector, or the
first flit, is offered after a reset.

The core reset's crossing into the ring domain is read the same way. When
``rst_n`` rises early in ring cycle 0, before the rising edge of ``ring_clk``,
a request for this slave offered in ring cycle 3 must still be refused in
place, and one offered in ring cycle 4 must be passed to the core. The
interface says only that a request arriving while the core is in reset is
refused. The core itself is out of reset by ring cycle 1, so this window is
the bench's reading of the plan's synchronizers, not a figure of the
interface.

No output is judged before the first reset has been held for 32 ns, so a
netlist may start from any state.

Output checks
~~~~~~~~~~~~~

Every accepted vector is followed by exactly one ``fb_valid`` and one
``dm_valid``, in order. The bench checks for each vector:

* ``fb_valid`` exactly 4 cycles and ``dm_valid`` exactly 6 cycles after
  ``smp_valid``, with no valid cycle that no vector explains;
* ``fb_decision``, ``fb_error``, ``dm_soft`` and ``dm_decision`` against the
  case's ``.out`` line when the vector comes from a case file;
* the same outputs against the bench's own predictor, which computes S, z, d
  and e from the plan's formulas with the coefficient set that the bench
  expects to be active and an error history that it keeps itself;
* ``dm_frame`` equal to the vector's ``smp_frame``;
* the data outputs unchanged in every cycle without their valid, from the
  first valid after a reset on.

Both references must agree with the design, so the bench's predictor is
itself compared with the model on every case vector. The predictor lets
runs check vectors that no case file holds: random vectors, streams after a
reset and streams across a change of the active set.

A change of set (a swap, or a write of ``CANCEL_ENABLE``) is announced to the
predictor as an expected change. Each vector must then match either the old
or the new set in full, and the first vector that matches only the new one
marks the change. A swap may happen only on the vector after a flagged one.
Once the request that causes the change has been answered, the next vector
(for ``CANCEL_ENABLE``) or the vector after the next flagged one (for a swap)
must use the new set. A partly written set matches neither and fails.

Around a core reset, outputs due up to cycle 1 after ``rst_n`` falls must
still appear and those due in cycle 2 may, and all of them must be correct.
From cycle 3 until 4 (``fb_valid``)
or 6 (``dm_valid``) cycles after the core leaves reset, both must be low.
Vectors offered while the core is in reset must give no output. During a
ring reset ``ring_out_valid`` must be low from ring cycle 3 until the ring
side leaves reset.

Ring master
~~~~~~~~~~~

Register accesses pass through one process that sends a request with hop 0,
waits for the next flit out of ``ring_out`` and checks that it is the
response: kind plus 2, hop 0, the request's address, data 0 in a write
response, and the error bit as expected. A flit that nobody expects fails
the run, and each test ends by checking that no flit is left. Tests that
need exact slots (forwarding, the error response in place, resets) drive
``ring_in`` cycle by cycle and check the ring cycle of every flit that comes
out.

Runs
~~~~

=======================================================================================  ===============================================================  ==================================
plusargs                                                                                 what the run checks                                              rules (interface section)
=======================================================================================  ===============================================================  ==================================
``+test=workload``                                                                       ``stream_workload`` (2,000 vectors, one every two cycles) after  Sample stream, Coefficient sets
                                                                                         the stream-case setup, with an update started and dropped by     and the swap, Update
                                                                                         ``OVERRIDE`` so that the capture and walk run under it; every
                                                                                         output, ``STATUS`` during the stream, ``SWAP_COUNT`` and
                                                                                         ``ACTIVE`` after it; the throughput and latency figures
``+test=update +case=update_coupled +again``                                             the update-case protocol after a random shadow set written with  Update, Registers, Meeting
                                                                                         ``OVERRIDE`` set: outputs during the capture, ``START_UPDATE``   requests
                                                                                         and ``CAPTURE_DATA`` refused during the update, ``PHASE`` never
                                                                                         going back, ``STATUS`` ``DONE`` and armed, ``UPDATE_CYCLES``,
                                                                                         every shadow word against ``.words``, ``ACTIVE`` still zero,
                                                                                         the swap at the next flag and ``ACTIVE`` equal to the words, 23
                                                                                         capture rows read back (every macro) against the errors;
                                                                                         ``update_ns``; then the same case again without a reset (see
                                                                                         below)
``+test=update +case=update_zero,update_constant,update_paced``                          the same for two corner captures and for a capture at random     Update, Meeting requests
                                                                                         gaps, during which the walk keeps up with the capture, each
                                                                                         from its own reset
``+test=update +case=update_fullscale,update_common,update_abort,update_abort_mirror``   the same for two more corner captures, and two aborted updates   Update, Coefficient sets and the
                                                                                         with a swap armed before them and the case's flags cleared:      swap
                                                                                         ``ABORTED`` and still armed, the shadow set unchanged, then
                                                                                         that set swapped in at the next flag; the mirror image of
                                                                                         ``update_abort`` must give the same ``UPDATE_CYCLES`` as
                                                                                         ``update_abort``
``+test=stream +case=stream_gaps``                                                       gaps of 1 to 39 cycles, two-cycle bursts and flags that must     Sample stream, Coefficient sets
                                                                                         not swap; ``SWAP_COUNT`` 1 and ``ACTIVE`` after the stream       and the swap
``+test=stream +case=stream_swap``                                                       the swap boundary at the first flagged vector                    Coefficient sets and the swap
``+test=registers``                                                                      every register read at once after reset (``SHADOW`` and          Registers, Ring flits, Meeting
                                                                                         ``ACTIVE`` all zero); 28 unmapped addresses read and written;    requests, Ports
                                                                                         writes to the read-only registers; ``CONTROL``, ``CAPTURE_ROW``
                                                                                         and ``SHADOW`` (sign extension, refusal with ``OVERRIDE``
                                                                                         clear); arming by ``ARM_SWAP`` and disarming by a shadow write
                                                                                         and by setting ``OVERRIDE``; a forwarded write not executed; 64
                                                                                         forwarded flits of every kind and hop; the own response in the
                                                                                         first free slot after 40 forwarded flits; a second request
                                                                                         answered in place with an error; the ring side on ``clk`` in
                                                                                         test mode (see below)
``+test=meeting``                                                                        flags without an arm; a swap after ``ARM_SWAP``; flags on every  Coefficient sets and the swap,
                                                                                         vector while the ring writes a new shadow set (no swap);         Meeting requests
                                                                                         ``OVERRIDE`` disarming; an update under ``OVERRIDE`` with a
                                                                                         swap armed (``DROPPED``, shadow words unchanged, still armed,
                                                                                         then the swap); ``DROPPED`` cleared by the next start
``+test=load``                                                                           requests aimed into an update's load (see below): ``ARM_SWAP``   Coefficient sets and the swap,
                                                                                         held, ``OVERRIDE`` set during the load, and, with the ring side  Meeting requests
                                                                                         on ``clk``, a shadow write held until the load has ended
``+test=core_reset``                                                                     ``rst_n`` alone in a stream, with an update running and a        Resets, Ring flits
                                                                                         ``CONTROL`` write in flight (error, not replayed); forwarding
                                                                                         and the in-place error during the reset; a vector in the first
                                                                                         cycle out of reset; every core register cleared; a second reset
                                                                                         with a capture read in flight (error); ``stream_gaps`` again
                                                                                         from its start, which needs a zero history and set; two more
                                                                                         resets, with a request in ring cycle 3 after ``rst_n`` rises
                                                                                         refused in place and one in ring cycle 4 served
``+test=ring_reset``                                                                     ``ring_rst_n`` alone during ``stream_workload`` with an update   Resets
                                                                                         running; a request lost without response; flits dropped;
                                                                                         ``ring_out_valid`` low; a request and a forwarded flit in the
                                                                                         first ring cycles out of reset; the stream, the update and
                                                                                         ``CONTROL`` unaffected
=======================================================================================  ===============================================================  ==================================

With ``+again`` every case of the run is run a second time straight after
the first, without a reset, so that a second update must start after a
finished one. The second pass writes ``CONTROL`` = 0 instead of 1, which keeps
every prediction zero with the first pass's set active, so the case's errors,
words and ``UPDATE_CYCLES`` still hold. ``ACTIVE`` before the swap must then
hold the first pass's set, and ``SWAP_COUNT`` must read 2.

In every update run, the cases sent at the plan's rate write their rows in
the same cycles. All of them that load must then give the same
``UPDATE_CYCLES``, and so must all of them that abort, since every aborting
case fails at the same solver operation (interface, Update). In the bench
check of Run times that was 26,383 for a load and 25,038 for an abort.

Two behaviours cannot be reached at the ports (mutants 15 and 110, see
Mutants), and two unit-bench runs check them on the unit alone. Sign-off's
mutant check runs only the testbench runs above, not the unit benches, so
both mutants stay counted as survivors there.

=================================================================  ======================================================  ====
command                                                            what the run checks                                     s
=================================================================  ======================================================  ====
``python3 tests/unit/solver/run_bench.py --hand-made --taps 2 3    the solver's hand-made statistics against the model     14
--work build/solver_hand``                                         at L = 2 and 3, with a pair of cases at the ratio
                                                                   bound (see below)
``tests/unit/capture/run.sh``                                      readbacks issued while walk reads are in flight         2.1
                                                                   (see below)
``tests/unit/control/run.sh rtl NAME TAPS``                        the update control and the ring side in the whole top,  29
                                                                   with a CONTROL write around the load's last word
                                                                   (see below), at TAPS = 2 and 3
=================================================================  ======================================================  ====

In the solver run, the back step of B[0][0] gives a ratio of
512.0000005 in one case, which is out of range, and 511.99996 in the other,
which fits as a ratio but not as a word. Both abort at the same operation,
and the first must end exactly one cycle before the second (*Alien-crosstalk
canceller: coefficient solver*, section Aborts). They took 491 and 492
cycles from ``start`` to ``finished`` at L = 2, and 507 and 508 at L = 3.

The capture run drives ``axc_capture`` with the eight bank pairs behind it
and the macro stand-in of the control unit bench. It captures 4,096 rows at
one row every one to three cycles. A walk follows the capture, reading each
written row in order with at most four reads outstanding, and readbacks are
issued one at a time at random cycles, half of them to rows that the walk
has not reached yet. Every walk return must carry its row's word, in order,
and every readback must end in one ``readback_done`` with its row's word. A
read on the request bus that neither the walk nor a pending readback
explains fails the run, and so do fewer than 20 readbacks issued with two or
more walk reads in flight. In the run 369 of the 636 readbacks were, with up
to four walk reads in flight.

The control run builds the whole top with stand-ins for the predictor,
solver and macros, and drives the ring at 4 ns in functional mode. Besides
the register map, forwarding, held requests and resets, it sends a CONTROL
write with ``OVERRIDE`` in 20 updates whose solver stream starts 0 to 14
cycles late, so that the write lands in the core from 5 cycles before to 8
cycles after the load's last word (at L = 3; -2 to 9 at L = 2). The run
fails unless the cycles -1, 0 and +1 are among them, and after each write's
response it requires ``SWAP_ARMED`` clear, the loaded words in the shadow
set and no swap at the next frame strobe (*Alien-crosstalk canceller:
interface*, section Coefficient sets and the swap). On the RTL before the
load's arming term took the write itself, the run failed in the two updates
whose write landed in the last word's cycle (STATUS 0x0090, SWAP_COUNT
counting). ``tests/unit/control/broken_copies.sh`` runs it on eight broken
copies of the RTL, each of which it must fail; CI runs both.

The times are wall times of single runs on the shared host, the solver's
including the build of its two bench binaries. The whole solver bench
(``run_bench.py`` without ``--hand-made``) adds the capture statistics and
takes about 3.5 minutes at L = 2 and 3.

Requests during a load
~~~~~~~~~~~~~~~~~~~~~~

A load lasts 16 + 4L cycles (24 at L = 2), so a request must reach the core
within a window of 21 ns at a known time. The ``load`` run finds that time
from the design itself. It first measures how long a ``CONTROL`` write takes
from ``ring_in`` to the first vector computed with ``CANCEL_ENABLE`` changed
(six writes, 12 to 14 cycles in the run below). It then runs
``update_coupled`` four times, each from a reset and with identical stimulus.
The case's vectors are sent with their flags cleared and are followed by
random vectors, every one flagged, so that the swap that follows the load
marks the load's end to within two cycles:

* pass 0 finds the flagged vector at which the swap happens (26,388 cycles
  after row 0);
* pass 1 sends ``ARM_SWAP`` to reach the core in the middle of the load. It
  must be held, so the swap must happen at exactly the same vector as in pass
  0, with the whole new set. An ``ARM_SWAP`` acted on at once would swap a
  partly loaded set at the next flag;
* pass 2 sets ``OVERRIDE`` so that it reaches the core early in the load. The
  load must finish (``DONE``, not ``DROPPED``, every word written), must not
  arm, and no flag may swap. A shadow write sent right after it must take
  effect, and ``ARM_SWAP`` then swaps the loaded set;
* pass 3 does what pass 2 does with the ring side on ``clk`` (see Test mode).

The run reports where each request landed. In the run below they reached the
core at about cycles 26,377 and 26,372, inside the load, which ends a few
cycles before 26,388.

The shadow write of pass 2 reached the core 32 cycles after the ``CONTROL``
write (about cycle 26,404), after the load had ended. On ``ring_clk`` two
requests for this slave reach the core at least one register access apart
(7 ring cycles, about 31 ``clk`` cycles), because the slave holds one request
at a time. The shadow write must find ``OVERRIDE`` set, or it is refused, and
``OVERRIDE`` must not be set when the load starts, or nothing is loaded. A
shadow write can therefore meet a load on ``ring_clk`` only when the load
lasts more than about 31 cycles, which it does not at L = 2 or 3 (24 and 28
cycles).

Pass 3 therefore switches the ring side to ``clk`` (``test_mode`` high,
``scan_en`` low) before ``START_UPDATE``, and drives and samples ``ring_in``
and ``ring_out`` on ``clk``. There a request is answered after 11 cycles, and
the second of two requests sent back to back after 13, because it waits for
the first one's handshake to return. The pass measures the second time on a
``CONTROL`` write and a write of the last shadow word outside any load. It
then sends a ``CONTROL`` write that sets ``OVERRIDE`` at the estimated start
of the load, 3 + 16 + 4L cycles before the swap of pass 0, and the same
shadow write right after its response. The checks are these:

* the shadow write's response comes later than outside a load, so it was held;
* ``STATUS`` reads ``DONE`` alone after the update, so ``OVERRIDE`` came after
  the load had started and the load did not arm;
* every shadow word holds the load's value except the last one, which holds
  the ring's value, so the held write took effect after the load's own write
  of that word;
* ``ACTIVE`` stays zero, and ``ARM_SWAP`` then swaps in the set as read.

In the run below the shadow write was sent 13 cycles after the estimated
start and answered after 18 cycles, against 13 outside a load. The pass
switches back to ``ring_clk`` under ring reset, as the ``registers`` run does,
before it reads the registers.

The ``load`` run also passed on the block built at L = 3 the way
``scripts/update_at_three_taps.sh`` builds it, with ``update_coupled``
generated at L = 3. There the shadow write was answered after 22 cycles. That
run is not part of the bench check.

Test mode
~~~~~~~~~

In test mode the ring side runs on ``clk`` (interface, Ports). The last part
of the ``registers`` run checks that with ``scan_en`` low. It asserts
``ring_rst_n``, stops ``ring_clk`` low and raises ``test_mode`` at a falling
edge of ``clk``, so that the ring side's clock sees no glitch, and releases
``ring_rst_n`` 8 ``clk`` cycles later. It then drives ``ring_in`` and samples
``ring_out`` on ``clk``:

* a response flit with hop 1 must come out one ``clk`` cycle later with hop 2;
* reads of ``ID`` and ``CAPTURE_ROW`` and a write of ``CAPTURE_ROW`` must be
  answered within 100 ``clk`` cycles, and nothing else may come out for 20
  cycles after each response. Each took 11 cycles in the ``registers`` run.

The switch back is made the same way under ``ring_rst_n``, and the value
written in test mode must then read back over the ring on ``ring_clk``. Pass 3
of the ``load`` run switches the same way and runs a whole update with the ring
side on ``clk`` (see Requests during a load). The
number of cycles before the ring side leaves reset in test mode is not
judged.

Figures
~~~~~~~

The figures come from the runs named below, on the RTL as it stood when this
section was written (L = 2), at ``+period_ns=0.889``.

============================  ======================================================  ==========  =====================================
figure                        how it is measured                                      value       run
============================  ======================================================  ==========  =====================================
``cycles_per_vector``         cycles from the first to the last correct vector,       2.000       ``test=workload``
                              divided by the number of vectors less one
``decision_loop_cycles``      smallest spacing of two consecutive correct vectors,    2           ``test=workload``
                              the second computed with a nonzero B, so that its
                              decisions depend on the errors of the first
``west_latency_cycles``       largest delay from ``smp_valid`` to ``fb_valid``        4           every run
``east_latency_cycles``       largest delay from ``smp_valid`` to ``dm_valid``        6           every run
``update_ns``                 from the rising edge that starts the cycle of row 0     23,416.1    ``test=update,case=update_coupled``
                              to the rising ``ring_clk`` edge that presents the
                              first ``STATUS`` response with ``BUSY`` low
``update_register_cycles``    ``UPDATE_CYCLES`` read after the update                 26,303      ``test=update,case=update_coupled``
``workload_start_ns``         start of the workload's stream, for the power           1,011.2     ``test=workload``
                              analysis
``workload_end_ns``           end of the workload's stream                            4,903.3     ``test=workload``
============================  ======================================================  ==========  =====================================

``update_ns`` is measured at the ports and is an upper bound of the update
time. ``STATUS`` is read without a pause from the start of the update, and
``DONE`` cannot be set before the last shadow word. The bound therefore
exceeds the true time by at most one read (7 ring cycles, 28 ns) and the
path of the response to the pins. The run checks that ``UPDATE_CYCLES``
times the clock period (23,383.4 ns here) does not exceed it. Every case
sent at the plan's rate sends its rows at the same times and gives the same
figures. ``update_paced`` and ``update_abort`` are left out of them. In the
runs below ``update_paced`` read 40,901 for ``UPDATE_CYCLES`` and
``update_abort`` 25,019, each checked against its own time at the ports.

Negative runs
~~~~~~~~~~~~~

The checks were seen to fail once each on bad input (at L = 2), in a build
kept out of the repository. A wrapper named ``axc`` around the real design injected one
fault at its ports, chosen at run time, and copies of the cases were
damaged. Every run below ended in ``BENCH FAIL`` with the message shown.

=============================================  ==========================  =====================================================
fault                                          run                         first message
=============================================  ==========================  =====================================================
``fb_error`` bit flipped once                  ``test=workload``           ``fb_error`` changed without ``fb_valid``
``dm_frame`` inverted                          ``test=stream``             ``dm_frame 1, smp_frame was 0``
``fb_*`` one cycle late                        ``test=workload``           ``fb_valid 5 cycles after smp_valid``
forwarded responses keep their hop             ``test=registers``          flit came out with the wrong hop
``ring_out`` one cycle late                    ``test=registers``          flit came out a ring cycle late
``fb_error`` zero between valids               ``test=workload``           ``fb_error`` changed without ``fb_valid``
one vector swallowed                           ``test=workload``           no ``fb_valid`` for the vector
``ring_out_valid`` high in ring reset          ``test=ring_reset``         ``ring_out_valid`` high in reset
error bit of every response cleared            ``test=registers``          read of 006 accepted
``smp_frame`` forced low                       ``test=stream``             ``dm_frame 0, smp_frame was 1``
core leaves reset one cycle late               ``test=core_reset``         no ``fb_valid`` for the first vector
``dm_soft`` bit 47 flipped                     ``test=workload``           expected and seen outputs differ
``STATUS.DONE`` read as 0                      ``test=update``             ``STATUS`` after the update reads 0080
one ``.out`` line changed                      ``test=stream``             expected and seen outputs differ
one ``.words`` line changed                    ``test=update``             ``SHADOW[4]`` reads 0000, expected 0001
a gap of 0 and a ``z`` digit in ``.in``        ``test=stream``,            line unparsed
                                               ``test=update``
a ``.coef`` line missing                       ``test=workload``           holds 23 words, the design has 24
a case that does not exist                     ``test=stream``             cannot open the file
``+watchdog_ns=5000``                          ``test=update``             watchdog
``update_abort.words`` holding a loaded set    ``test=update``             ``STATUS`` after the update reads 0020, expected 0090
``update_common.words`` holding ``abort``      ``test=update``             ``STATUS`` after an aborted update reads 0090,
                                                                           expected 00a0
``+period_ns=3.3``, so that ``rst_n`` rises     ``test=core_reset``         ``rst_n`` rose 1.100 ns into its ring cycle, too late
late in its ring cycle                                                     to count from it
solver: a word below −2048 sets the abort but  ``test=update``,            ``update_abort_mirror``: ``UPDATE_CYCLES`` 26358,
lets the solve go on to its end                ``case=update_abort,``      ``update_abort`` gave 25038 with its rows in the
                                               ``update_abort_mirror``     same cycles
update control: a ring shadow write accepted   ``test=load``               test mode: shadow write sent 13 cycles into the
during a load (``ARM_SWAP`` still held)                                    load answered after 13 cycles, not held (13
                                                                           outside a load)
solver: ``busy`` not cleared at the end of a   ``test=update``,            the update did not end
solve                                          ``case=update_coupled``,
                                               ``again``
=============================================  ==========================  =====================================================

The last three rows were edits of a copy of the RTL at L = 2 in a build folder
(the solver's ``WORD`` state going to ``NEXT`` instead of ``FINISH`` for a
negative word, ``ring_load_accept`` true in the load phase for writes, and
the solver's ``CLOSE`` state without its clear of ``busy``),
built with Verilator as ``scripts/update_at_three_taps.sh`` builds the bench.
An edit that let the load station see a held shadow write during the load,
while the request was still answered after it, passed the ``load`` run. The
write is then repeated once the load has ended, and the earlier copies lose
to the solver's words, so that edit changes nothing at the ports.

The three rows before those were run later than the first ones, on the RTL
at L = 2, with the bench binary of the sign-off bench check started from a
scratch directory that held a damaged copy of ``tests/cases``. The checks of
test mode, of the core reset's release on the ring side and of
``update_paced`` were seen to fail on the mutants that they were written for
(see Mutants).

Run times
~~~~~~~~~

The eleven runs took 8.2 s together in the sign-off bench check
(``--only lock,design,bench -j 2``), by the wall times that the simulator
printed for each run. The update runs and ``load`` take 7.0 s of it. A repeat
of the same runs on the shared host gave times up to a second apart for
single runs.

==========================================================================================  ======
run                                                                                         s
==========================================================================================  ======
``test=update,case=update_coupled,again``                                                   1.15
``test=update,case=update_zero,update_constant,update_paced``                               1.68
``test=update,case=update_fullscale,update_common,update_abort,update_abort_mirror``        2.50
``test=load``                                                                               1.67
the seven other runs                                                                        1.17
==========================================================================================  ======

The bench check took 135 s, most of it the build on two threads. The
eleven runs also passed with every register and memory of the RTL started
from random values (``+verilator+rand+reset+2``, seeds 2 and 3), on a build
of the bench made as ``scripts/update_at_three_taps.sh`` makes it.

Mutants
~~~~~~~

The sign-off mutant check (``--only coverage,mutants``) on the bench before
the additions above left six survivors, and caught 26 of 30 mutants drawn
over all modules and 18 of 20 in control logic. Three of the survivors now
fail a run. The other three change nothing that a specified use can see at
the ports, for the reasons below, and are left as they are.

======  ==========================================================  ==================================================
number  mutant                                                      answer
======  ==========================================================  ==================================================
15      capture: the readback return taken from the readback flag   survives, cannot be reached
        alone, without the count of outstanding reads
22      ring clock mux: ``test_mode`` stuck at 0 on the ``clk``     caught by ``test=registers`` (test mode)
        input
24      clock of the macro of rows 2560 to 2815 inverted at its     caught by ``update_paced``
        clock gate
30      solver: ``busy`` never falls after a solve                  changes only a clock-gate enable
104     core reset into the ring domain: first synchronizer stage   caught by ``test=core_reset`` (ring cycle 3)
        stuck at 1
110     solver: the upper bound of the ratio check stuck true       survives, cannot be reached (no capture gives a
                                                                    ratio of 512)
======  ==========================================================  ==================================================

Run again on the bench described here, the check caught 29 of 30 and 19 of
20 (one more proved equivalent), with 15 and 110 as the only survivors.
The RTL of other units had changed between the two runs, and mutant 30 was
no longer in the second draw.

The RTL has changed since (the solver among it), and the draw with it. On
the RTL as it stood for the additions above, the check was run twice
(``--only coverage,mutants -j 4``, about 9 minutes each):

====================================  ===========  ===========  =======================
bench                                 all          control      survivors
====================================  ===========  ===========  =======================
without the ``+again`` run            28 of 30     19 of 20     15, 27 (all), 109
                                                                (control)
with every addition above             29 of 30     19 of 20     15 (all), 108 (control)
====================================  ===========  ===========  =======================

Mutants 109 and 108 of these draws are mutant 110 of the earlier ones, the
upper bound of the ratio check, and the numbers move with the bench. Mutant
27 of the first draw (28 of the second) is new: the ``CLOSE`` arm of the
solver never clears ``busy``, and the solver now ignores ``start`` while
``busy`` is set, so a second update hangs in its solve. No run had started a
second update without a reset in between. The ``+again`` run does, and
caught it.

Mutant 22 leaves the ring side without any clock in test mode. Mutant 104
lets the ring side see the core leave reset one ring cycle early, so the
request of ring cycle 3 is served. Mutant 24 makes the macro act half a
cycle early, which shows only when another access to the same macro follows
a read by one cycle. A readback is always alone, and at 400 MBaud the walk
has fallen far behind the capture before row 2560, so only a capture that
the walk keeps up with shows it.

Mutant 15 needs walk reads still outstanding when a readback is issued, and
no input sequence gives that. The walk is held off while a readback waits or
is in flight, so the walk reads would have to be issued first. Walk reads are
issued only while ``STATUS.BUSY`` is set, and a ``CAPTURE_DATA`` request
decoded while ``BUSY`` is set is refused, so the readback would have to be
decoded before the update starts. The slave and the core domain hold one
request at a time, so ``START_UPDATE`` can only be decoded after the readback
has been answered. With no update running, nothing holds a readback back,
and it is issued and returns within a few cycles. A ring reset drops the
readback's response but not the read, and holding the ring reset for its
16 ns minimum and leaving it take about 36 ``clk`` cycles, longer than the
read. Test mode shortens a request to 11 cycles
but does not change this order. The count of outstanding reads in the
condition is therefore 1 whenever the readback flag is set, and the mutant
changes nothing at the ports. The capture unit-bench run issues such
readbacks (see Runs). On a copy of the capture with this mutant, kept out of
the repository, its first failure was a readback that took the data of the
walk read ahead of it (cycle 24), and the walk later stalled with one return
missing.

Mutant 30 touches a signal that only enables the solver's clock gate,
together with ``start`` and ``reset``. Held high after a solve, it clocks the
idle solver. The idle solver waits for ``start`` with ``finished`` and
``word_valid`` low, writes its accumulator and its register and word files
only in solve states, and reloads the pipeline registers that follow their
inputs, with their valid flags, before any of them is used. Only power
changes.

Mutant 110 lets a back-substituted ratio of 512 or more (2^33 in units of
2^−24) pass the write stage, and the word stage then aborts the solve one
cycle later with the same result. No capture gives such a ratio. B solves
the regularized least-squares problem of predicting a pair's errors from the
previous errors of all pairs, with δ on the diagonal, and the taps solve the
same problem for what B leaves, with the rows before row 0 and after row
4,095 taken as zero. For such a problem every coefficient is at most
\|f\| / (2 √δ), where \|f\|² is the target's sum of squares in normalized
units. That sum is below 2^24, so every back-step ratio stays below 128, plus
rounding. A search on the solver model (not kept in the repository) agreed:
sparse captures built at that bound, with pair 1 at 8 on four rows and pair 0
at 2,047 on the next row, reached 127.94, and 60 random sparse captures,
each improved over 60 steps, reached no more. Only the word check can abort a
back step of a real capture, so the order of the ratio and word checks
cannot be seen at the ports. The bench checks what the ports can show: the
``update_abort_mirror`` case aborts at the same operation as
``update_abort`` on the other side of the word format, and both must give the
same ``UPDATE_CYCLES`` (interface, Update). The solver unit-bench run
checks the order itself with hand-made statistics (see Runs). On a copy of
the solver with this mutant, kept out of the repository, both cases at the
ratio bound took 492 cycles at L = 2 and 508 at L = 3, and the run failed.

A ring write to ``SHADOW`` held during a load is reached only with the ring
side on ``clk`` (see Requests during a load), and is now checked there by
pass 3 of the ``load`` run.

Not checked
~~~~~~~~~~~

* A ring write to ``SHADOW`` held during a load with the ring side on
  ``ring_clk``, where the ports cannot reach it at L = 2 or 3. It is checked
  with the ring side on ``clk`` only (see Requests during a load).
* The order of the range check and the word check of a back step at the
  ports. No capture gives a ratio of 512 or more (see Mutants), and the order
  is checked only in the solver unit-bench run.
* An update dropped under ``OVERRIDE`` whose solve would have aborted.
* The order of a capture write and a walk read in one cycle. It is internal
  and shows only through correct update results, which ``update_paced``
  checks with the two meeting at every offset.
* An aborted update with the swap disarmed before it. The abort is checked
  only with a swap armed, which must stay armed.
* ``UPDATE_CYCLES`` saturating at 65,535 and ``SWAP_COUNT`` wrapping at 2^16.
* A request lost in a ring reset after the core had executed it. In the run
  the write had not reached the core (``CAPTURE_ROW`` read 0).
* Scan, which the bench holds low. ``scan_out`` is not judged, since it is
  tied low in the RTL but carries the chains after stitching. Test mode is
  checked only with ``scan_en`` low: register accesses in the ``registers``
  run and an update in pass 3 of the ``load`` run.
* Two updates in a row without a reset between them, except for
  ``update_coupled`` in the ``+again`` run, whose second pass has
  ``CANCEL_ENABLE`` clear. Every other update case and every pass of ``load``
  starts from its own reset.
* The data of a read refused with an error, which the interface leaves open.
* Writes of ``CAPTURE_ROW`` bits above bit 11, whose read-back the interface
  does not give.
* Nothing beyond sign-off's ``gatesim``, which runs every run of the bench on
  the synthesized and the final netlist from three random starts and from all
  ones (22 items, passed in run ``full1``).

Swap hold test
~~~~~~~~~~~~~~

``CONTROL.SWAP_HOLD`` (interface, Swap hold) is checked by the bench's twelfth
run, ``+test=swap_hold``. The test came with release 1.5, where the hold was a
metal-only change and the bench was release 1.4's with a patch applied. Since
release 1.6 the hold is in ``rtl/`` and ``tb/axc_tb.sv`` is that patched bench
byte for byte. The test was written from the interface sections Swap hold,
Registers, Resets and Meeting requests, without the hold's RTL.

The bench's predictor now follows the hold. Each accepted vector records the
hold as the bench knows it at that time. It is clear or set, or either while a
``CONTROL`` write that changes the bit is between its request and its
response, where the interface allows both. A flagged vector that sees the
hold set must not swap, so the vector after it must use the active set. One
that may see either value may swap or not. The deadline of an expected swap
applies only to a flagged vector that sees the hold clear. The test sends no
flagged vector while such a write is in flight, so that window is never
judged. The core reset clears the bench's hold with the rest of its model.

The ``swap_hold`` run takes these steps in order:

* It measures the delay of a ``CONTROL`` write as the ``load`` run does, and
  runs pass 0 of the ``load`` run. Its swap marks the end of the load of
  ``update_coupled`` (26,388 cycles after row 0 at L = 2).
* From a reset it sets ``CANCEL_ENABLE`` and ``SWAP_HOLD`` and runs
  ``update_coupled``, whose vectors are followed by random vectors, all of them
  flagged. ``STATUS`` must read ``DONE`` and ``SWAP_ARMED`` after the update.
  Every flagged vector after the load must leave the zero set active, and
  ``SWAP_COUNT`` must stay 0. The hold is then cleared, four unflagged vectors
  and a flagged one follow, and the loaded set must serve from the vector
  after the flag, with ``SWAP_COUNT`` 1 and ``SWAP_ARMED`` clear.
* From another reset it swaps in a random set and clears ``CANCEL_ENABLE`` for
  the capture. A write of ``CANCEL_ENABLE`` and ``SWAP_HOLD`` is aimed at the
  middle of the load. The first vector computed with ``CANCEL_ENABLE`` set
  shows where the write landed, which must lie from 14 + 4L to 2 cycles
  before the swap of pass 0, inside the load. The random vectors carry no flag until the
  response of that write and all carry one after it. The checks of the
  previous step follow, and ``UPDATE_CYCLES`` must equal that of the previous
  step.
* It sets the hold with ``OVERRIDE`` clear and then sends ``ARM_SWAP``. Sixteen
  flagged vectors must not swap, and the swap must follow the first flag
  after the hold clears.
* With a swap armed by ``ARM_SWAP`` under ``OVERRIDE``, a write of ``OVERRIDE``
  and ``SWAP_HOLD`` must disarm. ``ARM_SWAP`` with both set must arm, a shadow
  write must disarm, and ``ARM_SWAP`` must arm again. The write that clears the
  hold with ``OVERRIDE`` set must disarm too, so 16 flagged vectors with the
  hold clear must not swap. ``ARM_SWAP`` after that write must swap at the
  next flag.
* It arms a swap by ``ARM_SWAP`` with ``OVERRIDE`` clear and sets the hold with
  ``OVERRIDE`` clear, which must not disarm. A ring reset follows while 200
  flagged vectors pass. ``CONTROL`` must still read 5, and the swap must still
  be held.
* A core reset with the hold set and the swap armed. ``CONTROL``, ``STATUS`` and
  ``SWAP_COUNT`` must then read 0. ``ARM_SWAP``, with no ``CONTROL`` write in
  between, must be taken at the next flag (``SWAP_COUNT`` 1, ``SWAP_ARMED``
  clear).
* ``CONTROL`` is written and read back with each of the eight values of bits
  2 to 0, then with 0xFFFF, which must read 7, and 0xFFF8, which must read 0.

In run ``eco_bench_tb`` the two updates held 212 and 227 flagged vectors after
their loads. The aimed write was first seen at cycle 26,376 of the stream,
inside the 24 cycles of the load that ends before cycle 26,388. That check
rests on the bench's reading that a ``CONTROL`` write and the arm of a load
reach the vectors with the same delay. The interface gives no such figure.

No check of release 1.4 changed. Its runs send a ``CONTROL`` write with bit 2
set only with a nonzero hop (the write of 7 in ``ring_reset``, and any that
the random forwarding burst of ``registers`` draws). Such flits are forwarded
and not executed, so no expected read value changes.
Against release 1.4's bench the test changes the following lines of
existing code. With the hold clear each gives release 1.4's result.

=============================================  ==============================================  ==========================================
code                                           change                                          reason
=============================================  ==============================================  ==========================================
class ``Vector``                               new field ``hold``                              the hold that the vector may see
``core_drive``                                 records the bench's hold with each              the hold applies to accepted vectors
                                               accepted vector
``model_reset``                                clears the bench's hold                         the core reset clears ``SWAP_HOLD``
                                                                                               (interface, Resets)
``evaluate``: ``may_change``, ``must_change``  no swap after a flagged vector that sees the     interface, Swap hold, first
and the condition of a change                  hold set, and the deadline only after one       two rules
                                               that sees it clear
``evaluate``: the message of a mismatch        names a swap taken with the hold set            a clearer first message
``test_names``, the watchdog, one ``initial``  the ``swap_hold`` run, with a limit of          the bench's own form for a run
process                                        400 us
=============================================  ==============================================  ==========================================

The interface gives the read value of every ``CONTROL`` bit, and the
``swap_hold`` run checks it.

Runs on release 1.5's RTL (release 1.4's with the patches that commit 3b40fdc
keeps in ``eco/``, applied by its ``make eco-source``):

=========================================================================  ======================================================
command (``signoff run signoff/axc_eco.toml`` with)                        result
=========================================================================  ======================================================
``--only lock,design,bench -j 4 --out build/signoff/eco_bench_tb``         12 of 12 runs passed, ``swap_hold`` in 1.04 s of
                                                                           7.42 s for all twelve
``--only coverage,mutants -j 4 --out build/signoff/eco_mutants``           lines 1,074 of 1,086 (98.9 %), branches 463 of 469
                                                                           (98.7 %), mutants 29 of 30 and 19 of 20
=========================================================================  ======================================================

The lines and branches left uncovered are those of release 1.4. The
survivors are mutants 15 and 107, the readback return and the upper bound of
the ratio check (mutant 110 of the earlier draws), which Mutants argues. No
mutant of the draw lies in the hold logic, so the mutant check says nothing
about it.

With the hold in ``rtl/`` (release 1.6), ``signoff run signoff/axc.toml
--only lock,design,bench,coverage,mutants -j 6`` with its own ``--out`` gave
the same figures: all twelve runs passed, lines 1,074 of 1,086 (98.9 %) and
branches 463 of 469 (98.7 %) were covered, and mutants 29 of 30 and 19 of 20
were caught, with the same two survivors. Its draw puts no mutant on the
hold's lines either (one draw lands in ``axc_csr.sv``, on the capture row's
write), so the hand-made mutants below stay the only mutants of the hold.

The patched bench was built with Verilator against release 1.4's RTL, in a
build kept out of the repository. There the eleven runs of release 1.4
passed, and ``swap_hold`` failed with

::

   MISMATCH vector 11528 (cycle 57395): swapped after the flagged vector of
   cycle 57393 with SWAP_HOLD set, expected the active set ...

at the first flag after the load of the first held update. A copy of that
bench with the limit of 20 errors lifted, also kept out of the repository and
run with ``+keep_going``, printed 881 mismatches. Every step failed except the
core reset step, which release 1.4 passes because it has no hold. Among them
were ``CONTROL after the ring reset (001) reads 0001, expected 0005`` and the
read-back of the values 4 to 7, whose bit 2 read 0. The core reset step has
therefore not been seen to fail.

A review draw of mutants (``--only mutants --seed 2 -j 4 --out
build/signoff/eco_mutants_seed2``) caught 26 of 30 and 16 of 20. Neither
draw put a mutant on a line that the ECO changed. The eight survivors of the
review draw all lie in logic of release 1.4 and are not answered here:

======  ==========================================================================
number  mutant
======  ==========================================================================
7       predictor, pair 2: bit 65 of ``tap_stage`` stuck at 0
10      update control: ``!override`` stuck at 1 in the logic of ``arm``
13      CSR: ``csr_response`` stuck at 1 in the logic of ``cross_error``
22      ring reset synchronizer: first stage never reset
91      solver divider: ``start`` taken as always set for ``negative``
97      update control: ``counting`` never cleared
99      update control: ``!override`` stuck at 1 in the logic of ``result_aborted``
108     solver: ``multiply_valid`` stuck at 1 for ``accumulator_carry``
======  ==========================================================================

Not checked:

* A flagged vector accepted while a write that changes the hold is in flight,
  which the interface leaves open.
* The hold cleared during a load, and an update aborted or dropped with the
  hold set.
* The hold in test mode.
* The reference model. ``model/axc_model.py`` has no hold, and no case uses
  one, so the vectors after each capture are judged by the bench's predictor
  alone.
* The hold mutants on the gate netlist. They run on the RTL only.

Sign-off's ``gatesim`` ran the patched bench on the ECO's netlists in run
``full14`` (``signoff run signoff/axc_eco.toml -j 6``, its own ``--out``):
all twelve runs passed from each of the four starts (``seed1`` to ``seed3``
and ``ones``), on the synthesized netlist of the patched RTL and on the
ECO's final netlist.

Mutants of the hold logic
~~~~~~~~~~~~~~~~~~~~~~~~~

Since sign-off's draws on release 1.5 put no mutant on the hold logic, 15
mutants of its lines are drawn by hand in ``tests/cases/swap_hold_mutants``,
one patch each against ``rtl/``. ``run.sh`` builds the bench with Verilator at ``-O0`` on two threads, runs each mutant's named
tests and counts it killed only on a ``BENCH FAIL`` with a ``MISMATCH``
line. A patch that does not apply, a bench that does not build, a crash, a
time-out or a run without a verdict counts as not run, and the script fails
unless every mutant is killed and the unmutated bench passes. CI runs it.

==========================================  ==============================================================
mutant                                      first failure (``+test=swap_hold``)
==========================================  ==============================================================
take ignores the hold                       vector 11528 swapped after the flagged vector with SWAP_HOLD set
core reset keeps the hold                   CONTROL after the core reset reads 0004, expected 0000
CONTROL read without bit 2                  CONTROL after the ring reset reads 0001, expected 0005
CONTROL read with the hold at bit 3         CONTROL after the ring reset reads 0009, expected 0005
hold written from data bit 1                vector 1 still computed with the old set
hold written from data bit 3                vector 11528 swapped with SWAP_HOLD set
ring reset clears the hold                  vector 6 swapped with SWAP_HOLD set
hold disarms                                STATUS 10 after the update with the hold set, expected 90
hold blocks arming                          STATUS 10 after the update with the hold set, expected 90
a CONTROL write with the hold disarms       STATUS after SWAP_HOLD was set with the swap armed reads 0010
hold ignored with OVERRIDE set              vector 1 swapped with SWAP_HOLD set
hold misses the first flag                  vector 11531 mismatch
release misses the first flag               vector 5 still computed with the old set
OVERRIDE write setting the hold keeps arm   STATUS after SWAP_HOLD was set with OVERRIDE reads 0090
OVERRIDE write clearing the hold keeps arm  vector 1 mismatch
==========================================  ==============================================================

All 15 were killed (``swap hold mutants: 15 of 15 killed``, 13 minutes
beside a flow run). The script was seen to fail on bad inputs kept out of
the repository: a comment-only patch (``SURVIVED``), a patch that does not
apply, one that does not build and one with a combinational loop on the
take (``NOT RUN``), and a copy whose RTL patch lost the hold in the take,
where the unmutated run failed first.

The core reset step now has a bad input: with the mutant that keeps the hold
through the core reset, run with ``+keep_going``, its read-back, its
``SWAP_COUNT`` after a flag (0000, expected 0001) and its ``STATUS`` (0080,
expected 0000) fail. Only the ``swap_hold`` run catches these mutants. The
``registers``, ``core_reset`` and ``ring_reset`` runs pass on the read-back
mutants, the bit 3 write and the reset mutants, and only the bit 1 write
also fails ``registers``. Two pairs of mutants are first caught by the same
check (the take and the bit 3 write, the two arming mutants). A hold taken
one cycle late inside the core was not drawn, since the interface lets
vectors in flight during a CONTROL write see either value, so that mutant
would be equivalent.

Four-state run
--------------

``tests/xstate/run.sh`` simulates the whole block in Icarus from an unknown
start: both resets are held for 20 ring cycles and released, and then for 400
``clk`` cycles no control output (``fb_valid``, ``dm_valid``, ``dm_frame``,
``ring_out_valid``) may be unknown. The kit cells are the behavioural
stand-ins of the control unit bench, and the macros use the testbench's
model. ``tests/xstate/run_bad.sh`` runs the same check on a copy of the RTL in
which the east pipe's frame flags have lost their reset, and must see it fail.
Both run in CI. The check is on the RTL only; gate-level runs from random
starts are the sign-off command's ``gatesim``, which passed in run ``full1``.

Scan shift
----------

``tests/scan/run.sh`` writes the netlist of a placed or later database with
OpenROAD, without taps, fills and decaps, and shifts a random pattern through
all eight chains at once in Icarus. The database defaults to ``3_place.odb``
of run ``base``, and another can be given as the argument. Chain lengths and
polarity are read from ``scan_chains.txt`` in the same results folder (see
*Alien-crosstalk canceller: physical design*, section Scan). The L and SL
cells are renamed at run time onto the kit's RVT Verilog models, and the
macros use the testbench's model.

The bench holds ``test_mode``, ``scan_en``, ``rst_n`` and ``ring_rst_n`` high
and ``ring_clk`` low, so the ring slave's flops can shift only if the test
mode mux puts them on ``clk``, which runs at 5 ns. ``scan_in`` changes on the
falling edge, where ``scan_out`` is also sampled. Each ``scan_out[i]`` must
equal the bit that entered chain i as many cycles earlier as the chain has
flops, inverted when that count is odd. Unknown values count as wrong. The
run lasts the longest chain plus 32 cycles, so 32 or 33 bits leave each chain
after passing through every one of its flops.

The number of chain flops is the sum of the chain lengths in the report. It
must equal the netlist's SDFH and SDFL cells plus the spare flops
(DFFHQNx1) whose clock is live, and no flop may be listed twice, so a pass
means that every scan flop is on a chain. Before the simulation starts,
``tests/scan/write_netlist.tcl`` traces the clock pin of every flop in the
database back through buffers, inverters and clock gates. A clock is live
when it comes from a port or a logic cell (the test mode mux), and tied when
it reaches a tie cell or a ``spare_<index>_tie_low`` net. Every chain entry
that is not an SDFH or SDFL cell must be a DFFHQNx1 with a live clock. The
spare flops that still wait on their tie are left out of the count. A
metal-only ECO that builds a scanned register from a spare flop therefore
passes once the flop is clocked, stitched and listed in the report at its
place, with that chain's polarity turned over, since DFFHQNx1 has only QN.

The models of the scan flops and of DFFHQNx1 are wrapped with a 10 ps
clock-to-output delay. The netlist has no delays, and without them a flop
behind a clock gate, the test mode mux or a clock tree could see its edge
after its neighbour's output had already changed. Runs without the wrapper on ``3_place.odb`` and
``4_cts.odb`` passed as well, so it is a guard and not the fix of an observed
failure.

========================  ==========  =============  =======  =====  ========
database (run)            chains      flops          bits     wrong  run time
========================  ==========  =============  =======  =====  ========
``3_place.odb``, base     0 to 5      1,016          32       0      2 min 34 s
                          6 and 7     1,015, odd     33       0
``5_1_grt.odb``, base     0 to 5      1,016          32       0      3 min 32 s
                          6 and 7     1,015, odd     33       0
``6_final.odb``, full1    0 to 5      1,016          32       0      about 4 min
                          6 and 7     1,015, odd     33       0
========================  ==========  =============  =======  =====  ========

``make signoff`` runs it on the final database of variant ``eco``.

The 8,126 scan flops in both netlists are all on the chains. Chain 7 carries
the 80 ring slave flops and two reset stages of the ring domain, behind the
one lockup latch. The eight flops of the reset synchronizers stay outside
scan.

``tests/scan/run_bad.sh`` repeats the run on a copy of the netlist that
``tests/scan/break_chain.py`` has edited so that the middle flop of chain 3
(``cov_engine.sums_high[0][17]``) takes its predecessor's SI net, which drops
one flop from the chain. The run must fail on chain 3 alone. On
``3_place.odb`` it gave 14 wrong bits of 32 on chain 3 and none elsewhere.

``tests/scan/run_spare.sh`` checks a chain with a spare flop in it. It makes
two copies of the database with ``tests/scan/stitch_spare_case.tcl``, which
takes the unused spare flop nearest to a link of chain 5 on which flop A
drives the SI pin of flop B directly. The spare is put on A's clock net, its
D on A's scan output and its QN on B's SI, and the report gets the spare
after A with chain 5 one flop longer and of the other polarity. No scan mux
is built and nothing is placed or routed, so the copy serves only this
simulation. The run must pass on the copy, and it must fail before the
simulation when the original report is used (the spare is on no chain) and
on the second copy, whose spare keeps its clock on the tie. The script is
not run by CI.

Release 1.4's ``6_final.odb`` (variant ``eco``, chains of 1,000 and 999
flops) gave:

=====================================  =============================  ==============
run                                    result                         run time
=====================================  =============================  ==============
``run.sh``                             pass, 0 wrong                  4 min 20 s
``run_bad.sh``                         fail, chain 3 15 of 33 wrong   4 min 48 s
``run_spare.sh``, spare in the report  pass, chain 5 1,000 flops,     5 min 36 s for
                                       32 bits, 0 wrong               all three
``run_spare.sh``, original report      fail, spare on no chain
``run_spare.sh``, spare clock tied     fail, clock tied
=====================================  =============================  ==============

The spare was ``spare_59_flop_0``, 5.3 um from the link after flop 930 of
chain 5. The same stitched netlist with the plain DFFHQNx1 model in place of
its wrapper passed as well.

Not checked:

* Capture. ``scan_en`` is never low, so the D side of the scan mux and the
  clock gates' functional enables are not exercised.
* Timing. The shift paths and the lockup latch are left to static timing in
  mode ``shift``.
* The chain order. Only the length, the polarity and the total are compared
  with the report, so a chain through the right number of flops in another
  order would pass. This includes the place of a stitched spare flop.
* The source of a live clock. A spare flop clocked from any port or logic
  cell counts as live, even if that is not the clock of its chain.
* A spare flop as the middle flop of chain 3 or its predecessor.
  ``break_chain.py`` needs an SI pin on both and stops.
* A toggling ``ring_clk`` in test mode.
* The L and SL cells themselves. Their RVT twins stand in for them, which
  assumes the same logic function.
* Unloading. Only bits that the bench shifted in are compared, not values
  that the flops held before.

Icarus reports that it does not support ``ifnone`` on an edge-sensitive path
in the models of the reset synchronizer flops. The runs ignore specify blocks,
so this changes nothing. CI runs both scripts on the globally placed
database, whose chains are already stitched.
