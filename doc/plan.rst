Alien-crosstalk canceller: design plan
======================================

The canceller ``axc`` removes alien crosstalk from the four equalized pairs of
one 5GBASE-T port ahead of the slicer. It predicts each pair's noise from the
slicer errors of earlier symbols, subtracts the prediction, slices modulo 16
levels, and forms the new error. A background update captures 4,096 error
vectors in sixteen ``fakeram_256x64`` macros, accumulates their covariances,
solves for new coefficients and loads them into shadow registers, which become
active at a frame strobe. The chip has four instances, one per port, joined by
a register ring.

The block is flat, in ASAP7, clocked at 1.125 GHz (889 ps) at SS, 0.63 V,
100 C, and sits in a strip of about 7:1 between the port's transmit datapath
(north) and the next port's canceller (south). Ports, registers and the ring
protocol are specified in the interface document (*Alien-crosstalk canceller:
interface*). The fixed-point solver is specified in *Alien-crosstalk
canceller: coefficient solver*.

Targets
-------

=====================================  ==================================
item                                   target
=====================================  ==================================
core clock ``clk``                     889 ps at SS 0.63 V 100 C
setup and hold uncertainty             27 ps and 8 ps
ring clock ``ring_clk``                4 ns, asynchronous to ``clk``
scan shift (mode ``shift``)            5 ns on every clock, 8 chains
throughput                             one vector every two cycles
decision to next decision              2 cycles
west input to ``fb_*``                 at most 6 cycles
west input to ``dm_*``                 at most 8 cycles
coefficient update at three taps       at most 36 us from the first row
port delays                            west 360 ps, east 450 ps, ring 1.6 ns
utilization at RTL freeze              53 %
SLVT share                             at most 25 % of instances
signal layers                          M1 to M7 (M8 and M9 carry the grid)
static IR drop                         at most 2 % per rail
=====================================  ==================================

Number formats
--------------

These formats hold throughout. Every value is a two's-complement integer.

============================  ======  ============================================
value                         bits    meaning of one LSB
============================  ======  ============================================
sample ``y``                  12      the equalizer's LSB
soft value ``z``              12      as ``y``
decision ``d``                4       level index 0 to 15 (unsigned)
error ``e``                   12      as ``y``
capture word                  16      ``e`` sign-extended
coefficient (B and taps)      12      2^-10, so the range is [-2, 2)
product ``e * c``             24      2^-10 of the sample LSB
covariance sum                36      one LSB squared, summed over 4,096 rows
============================  ======  ============================================

The level spacing is Δ = 128, so the 16 PAM levels are a(j) = 256 j − 1920
for j = 0..15 and the modulo interval is 32Δ = 4096, which is exactly the
12-bit range. Modulo reduction is therefore the natural wrap of a 12-bit
word, and the slicer and the error are bit selections:

* the prediction sum is S = Σ_q B[p][q] e(k−1)[q] + Σ_{l=2..L+1} a_l[p] e(k−l)[p], exact;
* the soft value is z = bits 21:10 of (1024 y − S + 512), taken as 12-bit two's complement;
* the decision is d = z[11:8] with its top bit inverted;
* the error is e = y − a(d) modulo 4096. Bits 6:0 of ``e`` equal those of ``y``,
  and bits 11:7 are y[11:7] − {d ^ 8, 1} in 5-bit arithmetic.

With cancellation disabled, S is zero and z equals y. While the decisions
are right, the error is the noise estimate of the equalized sample, so it
does not depend on the coefficients in use, and a solve from captured errors
replaces the coefficients outright. A wrong decision moves the error by a
multiple of 256 and makes it depend on the coefficients through the
decision, so cancellation and updates are to be used only while the link's
decisions are reliable.

Errors of symbols before the first symbol after a reset are zero.

Coefficient words
-----------------

The shadow and active sets each hold 16 + 4L words, where L is the
parameter ``OLDER_TAPS``:

============  =================================  =====================
word index    coefficient                        use
============  =================================  =====================
4p + q        B[p][q], p, q = 0..3               pair p from pair q, lag 1
16 + Lp + l−2 a_l[p], l = 2..L+1                 pair p from itself, lag l
============  =================================  =====================

Prediction loop
---------------

The only hard loop is e(k−1) → e(k) across all four pairs, which closes in
two cycles with one register in between:

* stage A forms the Booth partial products of B[p][q] e(k−1)[q] and
  compresses them, with the row of ``1024 y + 512`` and the rows of the older-tap
  sum, into a few carry-save rows a pair;
* stage B finishes the compression, adds, slices and forms the error.

Each pair's copy of e(k−1) has its own register, kept through synthesis, so
that no register drives all 64 select gates. The older-tap sum uses errors at
least two symbols old and has exactly two cycles, since e(k−2) is registered
two cycles before stage A of symbol k at the highest rate.

A symbol's products are formed only in the two cycles after the previous
symbol enters the input register, never earlier, so that they see the
coefficient set chosen by then. At a frame strobe with a swap armed, the tap
words become active at the edge on which the flagged symbol enters the input
register and the matrix words one edge later. The flagged symbol is thus
predicted wholly from the old set and the symbol after it wholly from the new.

=============================  ============================================  =====  =====
path                           registers                                     cyc.   bound
=============================  ============================================  =====  =====
decision to next decision      error register, A, B                          2      2
west input to ``fb_*``         input, A, B, west output                      4      6
west input to ``dm_*``         input, A, B, two stations, east output        6      8
=============================  ============================================  =====  =====

The spare cycles are repair margin for the long east bus and are not spent in
the loop.

Update
------

An update is started by the ring command ``START_UPDATE``. It captures the
errors of 4,096 consecutive valid vectors into rows 0 to 4095, walks the rows
while they are being written, solves, and loads the shadow set.

Capture
   The first vector captured is the first error vector that leaves stage B
   after the command reaches the core. Row r lies in macro r[11:8] at address
   r[7:0], so macros fill in order along the strip from west to east.

Walk
   The covariance engine reads row k once it has been written and
   accumulates, with history registers holding rows k−1 to k−L−1 (zero before
   row 0), these sums over k = 0..4095:

   ==================  ===========================  =========================
   statistic           product                      count
   ==================  ===========================  =========================
   R0[p][q], p <= q    e(k)[p] e(k)[q]              10
   R_m[p][q], m=1..L   e(k)[p] e(k−m)[q]            16 L
   r_p(L+1)            e(k)[p] e(k−L−1)[p]          4
   ==================  ===========================  =========================

   That is 14 + 16L products a row: 46 at L = 2, 62 at L = 3. Eight MACs take
   ceil((14 + 16L) / 8) cycles a row, 6 at L = 2 and 8 at L = 3. The walk runs
   behind the capture and shares the memory request bus with it, the capture
   having priority, so the update takes 4,096 rows at the walk's rate plus the
   solve.

Solve
   The matrix comes first: R0 + δI = LDLᵀ, and each row of B solves
   B[p] (R0 + δI) = R1[p]. The older taps of pair p then predict what B
   leaves, u(k) = e(k) − B e(k−1). Their normal equations are T a = c, with T
   the L×L Toeplitz matrix of r_p(0..L−1) plus δI, and

   c(l) = r_p(l) − Σ_q B[p][q] R_{l−1}[q][p], for l = 2..L+1.

   The cross-pair terms at lags of two and more are measured, not assumed zero.
   With noise common to all pairs they are as large as the pair's own, and
   leaving them out makes the taps raise the residual (the common-noise case
   of the design review). Because the taps minimise what B leaves, with δ
   included, they never raise the residual of B alone on the statistics that
   they were solved from.

Abort and override
   A pivot at or below zero, or a coefficient outside its format, aborts the
   update, and the shadow set keeps its contents. With δ on every diagonal an
   all-zero capture gives zero coefficients, and a constant capture gives a
   matrix that predicts the constant and taps near zero. Neither aborts.
   The load, override and swap rules are in the interface document.

Update time, from the first captured row to the last shadow word, at
400 MBaud (2.8125 cycles a vector):

========  ===============  ==================  ========================
L         walk cycles      walk time           total with solve (est.)
========  ===============  ==================  ========================
2         4,096 x 6        21.85 us            about 24 us
3         4,096 x 8        29.13 us            about 31 us
========  ===============  ==================  ========================

The capture itself takes 11,520 cycles (10.24 us) and is hidden under the
walk.

Units
-----

================  ==========================================================
module            job
================  ==========================================================
axc               top: ports, reset synchronizers, clock mux, unit wiring
axc_predictor     input register, the four pair slicers, active and shadow
                  coefficients, west output register
axc_east_pipe     two stations and the east output register of ``dm_*``
axc_capture       capture row counter, request-bus arbiter (capture writes,
                  walk reads, readback)
axc_bank_pair     one pair of macros with its request station, read-return
                  station, decode and clock gates (eight copies)
axc_sram          one ``fakeram_256x64`` behind its wrapper
axc_cov_engine    eight MACs, row history, the 14 + 16L accumulators
axc_solver        fixed-point LDLᵀ solves and the coefficient word stream
axc_update_ctrl   update sequence, load gating, swap arming, status
axc_ring_slave    ring flits, forwarding, the request handshake (ring side)
axc_csr           core side of the handshake and the register file
axc_clock_gate    ICG cell wrapper, test enable on ``scan_en``
axc_sync          two-stage synchronizer
axc_reset_sync    reset synchronizer, asynchronous assertion
axc_clock_mux     clock mux cell wrapper (``ring_clk`` or ``clk`` in test mode)
================  ==========================================================

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every unit in the core domain takes ``clk`` and an active-high synchronous
``reset``, and gated units take ``test_enable`` (``scan_en``) for their clock
gates.

Predictor and coefficient load. The predictor has one shadow write port
(``load_valid``, ``load_index[5:0]``, ``load_data[11:0]``), a level input
``swap_armed`` and a one-cycle output ``swap_done`` when it swaps, and read
ports for the shadow and active words (``read_index`` in, ``shadow_data`` and
``active_data`` out, combinational). Its outputs towards the east pipe are
``soft_valid``, ``soft_frame``, ``soft_data[47:0]`` and ``soft_decision[15:0]``,
and towards the capture ``error_valid`` and ``error_data[47:0]``, all from
stage B. ``cancel_enable`` forces S to zero when low.

Memory request bus. One request a cycle leaves the arbiter at the west end of
the macro row: ``request_valid``, ``request_write``, ``request_row[11:0]``,
``request_data[63:0]``. Each pair registers it once in its channel and passes
it east. A read returns on an OR chain that runs west through a register in
each channel, as ``return_valid`` and ``return_data[63:0]``. A pair returns
data only for its own rows and drives zeros otherwise. Reads are issued in
row order, so returns arrive in order and never meet on the chain; a read to a
pair west of the last one waits until that read has returned.

Statistics. The engine presents the sums by index to the solver with two
cycles of latency (``stat_index`` in, ``stat_data[35:0]`` out), since the
engine registers the index beside the sums before the read select. Indices: R0 in
the order (0,0) (0,1) (0,2) (0,3) (1,1) (1,2) (1,3) (2,2) (2,3) (3,3) at 0..9;
R_m[p][q] at 10 + 16(m−1) + 4p + q; r_p(L+1) at 10 + 16L + p.

Solver. ``start`` begins a solve from the engine's sums. ``finished`` pulses
at its end with ``aborted``. Without an abort the solver then streams its
16 + 4L words in index order as ``word_valid``, ``word_index``, ``word_data``,
one a cycle, which the update control passes to the predictor through one
station or drops.

Register requests. The ring slave hands a request to the core as
``csr_request`` (one cycle), ``csr_write``, ``csr_address[10:0]``,
``csr_wdata[15:0]``, and the register file answers after one or more cycles
with ``csr_response``, ``csr_error`` and ``csr_rdata[15:0]``.

Clocks, resets and test
-----------------------

``clk`` enters at mid-height on the west edge and has one tree. Clock gates,
behind ``axc_clock_gate`` with their test enable on ``scan_en``, gate each
macro (with its chip enable), the covariance engine, the solver and the
shadow registers. Every functional gate enable is forced on while its
domain's reset is asserted, so gated registers see the synchronous reset.

``ring_clk`` drives only the ring slave near the west edge. In test mode
``axc_clock_mux`` puts that logic on ``clk``, so one clock shifts all eight
chains.

Each reset pin enters an ``axc_reset_sync`` of two flip-flops with asynchronous
assertion and synchronous release, and its output then passes through two
ordinary flip-flops of the same domain. The second of these drives every
synchronous reset and every forced gate enable, so assertion is synchronous
as well as release, and no register or clock gate sees an asynchronous edge on
a data or enable input. ASAP7 scan flip-flops have no asynchronous reset, so
every other register resets synchronously. Each reset pin also enters a
synchronizer of the other domain, with asynchronous assertion, for the ring
handshake, and the other domain sees that reset, like its own, through two
ordinary flip-flops after that synchronizer.

A reset of one domain alone leaves the other running. The core ignores
``smp_valid`` and drives ``fb_valid`` and ``dm_valid`` low while in reset; the
ring slave drops incoming flits and drives ``ring_out_valid`` low.

Scan has eight chains, stitched by placement, each starting and ending at the
west edge. The scan ports stand in the RTL, with ``scan_out`` tied low until
stitching. No chain ends on a synchronizer's first stage.

Size
----

The first synthesis of the whole block at three taps gave 67,969 cells
(run ``trial``). Each tap costs more than first estimated, because the engine
accumulates the full 4x4 covariances at every lag (16 sums of 36 bits a tap)
and the predictor's tap tree grows with it. Two taps come nearest the planned
50,000 instances, so ``OLDER_TAPS`` is 2. At two taps synthesis gives 60,613
cells and 64,739 instances after placement (run ``base``). The update then
takes 23.4 us; at three taps it takes 31.2 us, within the 36 us bound.

Floorplan
---------

The outline, macro row, pins, power grid and clock tree are derived in
*Alien-crosstalk canceller: physical design*. In short:

* the core is (standard cells of the scan netlist + macros) / 0.53, at 7:1,
  which gave 506.9 x 73.4 um in run ``base``;
* the sixteen macros stand in eight face-to-face pairs along the south edge,
  the west macro of each pair mirrored, with a 12 um channel between their pin
  edges for the pair's stations, gates and hold buffers, from about 100 um
  into the core;
* the prediction loop, the input and return registers, the ring slave and the
  control sit in the west zone, and the engine, solver and ``dm_*`` stations in
  the band above the macros;
* pins are on the west and east edges only, the west edge interleaving each
  pair's ``smp_data`` and ``fb_*`` bits with ``clk`` near mid-height.

RTL freeze and outline
----------------------

The RTL was first frozen at commit 0b649d9. It is the
RTL of run ``full1``, which went through the whole flow and a whole sign-off
run (*Alien-crosstalk canceller: physical design*, and the run records). That
run called for no RTL change to meet a target: its misses are 14.9 ps of
setup and 0.5 ps of hold on the routed database, and the register
correspondence of sign-off's ``rtl`` check, which comes from how synthesis
names the flops of unpacked arrays. Both stand on the pending list. Turning
those arrays into packed ones would let the check pair the flops; that is the
one RTL change left open, and it changes no function.

The outline is the one that 53 % utilization gives for that RTL, computed by
``flow/outline.tcl`` from the scan-inserted netlist of run ``full1``:

==================================  ================
standard cells of the netlist       7,900.3 um²
scan twins (flops to SDFH)          + 592.4 um²
sixteen ``fakeram_256x64``          11,235.8 um²
total / 0.53                        37,223.4 um²
core at 7:1, whole row pairs/sites  506.898 x 73.440 um (37,226.6 um², 6.90:1)
die (2.16 um margin)                511.218 x 77.760 um
==================================  ================

The core is fixed from here for closure: ``AXC_CORE_SIZE`` in
``flow/config.mk`` holds it, and ``flow/outline.tcl`` uses it and prints the
core that the netlist alone would give beside it.

After the freeze the RTL was changed once, for the misses that sign-off of
run ``full1`` reported. The engine registers the statistics select beside its
sums (read latency two cycles), the solver and engine clock gates take their
enables from one flop, every register array is packed so that sign-off can
pair its flops, and the prediction loop's compressor trees are written by
hand (proved equal to the generated ones by ``tests/equiv/heaps.sh``). No
function changed beyond the statistics read's latency, and the outline stayed
as above. The changed netlist reads 53.3 % on the frozen core (run
``full3``, where the outline script gives 509.868 x 73.440 um for it alone).

Timing budget of the loop
-------------------------

At the slow corner a stage has 889 ps less 27 ps of uncertainty, about 70 ps
of scan-flop clock-to-output, 20 ps of setup, 18 ps for the scan mux, 5 %
derate and about 15 ps of skew, which leaves roughly 700 ps of logic before
routing. In a placement of the predictor alone, stage A had 562 ps of logic
and stage B 614 ps, with 205 ps and 138 ps of slack. In the whole block (run
``base``) no loop path is among the worst after placement.
