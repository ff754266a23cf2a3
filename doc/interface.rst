Alien-crosstalk canceller: interface
====================================

This note specifies what is seen at the ports and registers of ``axc``. The
number formats, the prediction and the update are defined in the design plan
(*Alien-crosstalk canceller: design plan*, sections Number formats and
Update). Bit 0 is the least significant bit of every bus.

Ports
-----

===================  =====  ====  =====================================================
port                 bits   dir   meaning
===================  =====  ====  =====================================================
``clk``              1      in    core clock, 889 ps
``rst_n``            1      in    core reset, active low, asynchronous assertion
``ring_clk``         1      in    ring clock, 4 ns, asynchronous to ``clk``
``ring_rst_n``       1      in    ring reset, active low, asynchronous assertion
``smp_valid``        1      in    a sample vector is on ``smp_data``
``smp_frame``        1      in    with ``smp_valid``: first symbol of a frame
``smp_data``         48     in    pair p's 12-bit sample in bits 12p+11:12p
``fb_valid``         1      out   one cycle for each accepted vector
``fb_decision``      16     out   pair p's level index in bits 4p+3:4p
``fb_error``         48     out   pair p's error in bits 12p+11:12p
``dm_valid``         1      out   one cycle for each accepted vector
``dm_frame``         1      out   ``smp_frame`` of that vector
``dm_soft``          48     out   pair p's soft value in bits 12p+11:12p
``dm_decision``      16     out   as ``fb_decision``
``ring_in_valid``    1      in    a flit is on ``ring_in_data`` (``ring_clk``)
``ring_in_data``     32     in    flit from the previous slave
``ring_out_valid``   1      out   a flit is on ``ring_out_data`` (``ring_clk``)
``ring_out_data``    32     out   flit to the next slave
``test_mode``        1      in    scan test: the ring logic runs on ``clk``
``scan_en``          1      in    scan shift enable, also the clock gates' test enable
``scan_in``          8      in    chain inputs
``scan_out``         8      out   chain outputs
===================  =====  ====  =====================================================

``clk``, the west ports and the east ports are timed against ``clk``; the
ring ports against ``ring_clk``. In functional mode ``test_mode`` and
``scan_en`` are low. With ``test_mode`` high and ``scan_en`` low the ring side
runs on ``clk`` and the core works as in functional mode.

Sample stream
-------------

A vector is accepted in each cycle in which ``smp_valid`` is high and the core
is out of reset. Vectors may arrive in any pattern with at least one idle
cycle between two of them, so at most one every two cycles; a vector that
follows the previous one directly is outside this specification. The four
pairs of the vector are processed together. Each vector is predicted wholly
with or wholly without cancellation.

For each accepted vector the block drives ``fb_valid`` for one cycle exactly 4
cycles after ``smp_valid`` (counting the cycle in which ``smp_valid`` is high
as 0), with the decisions and errors of that vector, and ``dm_valid`` for one
cycle exactly 6 cycles after, with its soft values, decisions and frame flag.
Between valid cycles the data outputs hold their last values.

``fb_error`` and ``dm_soft`` follow the formulas of the design plan exactly,
with the coefficient set in use. With ``CANCEL_ENABLE`` clear the prediction is
zero.

Coefficient sets and the swap
-----------------------------

The block holds an active set, used by the slicers, and a shadow set, written
either by an update's load or over the ring. A swap copies the whole shadow
set into the active set.

* A swap is armed by a complete load from an update, or by the ring command
  ``ARM_SWAP``. It happens at the next accepted vector with ``smp_frame`` set,
  and disarms. The flagged vector is predicted wholly with the old set, and
  the next vector wholly with the new set.
* An update's load writes every shadow word, in index order, one a cycle.
  It disarms the swap at its first word and arms it after its last, unless
  ``OVERRIDE`` was set at any time during the load. PHASE shows 4 one cycle
  before the load disarms the swap, and a frame strobe in that cycle may
  still swap the armed set.
* ``OVERRIDE`` is sampled when the solve ends, also when it aborts. If it is set,
  the solver's result is dropped whole: no shadow word is written, the arming
  is unchanged, the abort checks are not applied, and ``DROPPED`` is set.
* A write of CONTROL with ``OVERRIDE`` set (whether or not it was set
  before), or any ring write to a shadow word, disarms the swap until the next
  ``ARM_SWAP``.
* A ring write to a shadow word, or ``ARM_SWAP``, that arrives during a load is
  held until the load has ended and then takes effect; its response comes
  after that. With ``OVERRIDE`` clear, a ring write to a shadow word is
  refused at once with an error response, also during a load, and changes
  nothing, the arming included.
* An aborted update writes no shadow word and leaves the arming unchanged.

So only a complete set from one source becomes active: a frame strobe can
never activate a set that is partly written.

Swap hold
~~~~~~~~~

CONTROL bit 2, ``SWAP_HOLD``, lets firmware keep the active set while the
link retrains or while it reads diagnostics, without losing a swap that an
update has armed.

* While ``SWAP_HOLD`` is set, an accepted vector with ``smp_frame`` set does
  not swap. The arming is unchanged (``STATUS.SWAP_ARMED`` stays set),
  SWAP_COUNT does not count, and that vector and the ones after it are
  predicted with the active set.
* The first accepted vector with ``smp_frame`` set after ``SWAP_HOLD`` has
  cleared swaps if the swap is still armed, exactly as without the hold.
* The hold changes no other rule. Loads and ``ARM_SWAP`` arm, and loads,
  shadow writes and CONTROL writes with ``OVERRIDE`` set disarm, as above,
  whether the hold is set or not, and a swap is still never taken while a
  load writes a word.
* A write of CONTROL with ``OVERRIDE`` set disarms whether it sets or clears
  ``SWAP_HOLD``. With ``OVERRIDE`` set, software times the swap by
  ``ARM_SWAP`` itself, so the swap is armed by an ``ARM_SWAP`` issued after
  the write that clears the hold. The hold serves swaps armed by an update's
  load, or by ``ARM_SWAP`` with ``OVERRIDE`` clear.
* The core reset clears ``SWAP_HOLD``. A ring reset alone leaves it.

A write of CONTROL takes effect in the core before its response leaves the
block. A frame vector accepted after the response of the write that sets (or
clears) the hold sees the new value, and one accepted before the request was
sent sees the old value. Between the two, either may apply.

Update
------

``START_UPDATE`` begins an update when none is running. Like a write of
CONTROL, ``START_UPDATE`` reaches the core before its response leaves the
block. The capture starts
with the first error vector that leaves the slicers after the command has
reached the core, and takes 4,096 consecutive accepted vectors. The walk,
solve and load follow as the design plan describes. ``STATUS.PHASE`` shows the
step: PHASE becomes 2 within two cycles of the last row's write, 3 when the
walk ends and 4 when the solve ends. At the end ``DONE``, ``ABORTED`` or ``DROPPED`` is set, and
``UPDATE_CYCLES`` gives the number of ``clk`` cycles from the write of row 0 to
the last shadow word (or to the end of the solve when nothing was loaded),
saturating at 65,535. ``START_UPDATE`` during an update is refused with an
error response and changes nothing.

The walk, the solve and the load take a number of cycles that does not depend
on the captured errors, except that an abort ends the solve with the operation
that failed (*Alien-crosstalk canceller: coefficient solver*, sections Aborts
and Operation order). Two updates whose rows are written in the same cycles
therefore give the same ``UPDATE_CYCLES`` when both load, and when both abort
at the same solver operation.

The capture memory can be read over the ring while no update runs. A
readback request during an update is refused with an error response. The
capture memory keeps its rows through a core reset; rows not yet written read
undefined data.

Ring flits
----------

The ring carries one 32-bit flit a ``ring_clk`` cycle, qualified by
``*_valid``.

=======  ==============  ========================================================
bits     field           meaning
=======  ==============  ========================================================
31:30    kind            0 read request, 1 write request, 2 read response,
                         3 write response
29       error           in a response: the request was refused or cut by a reset
28:27    hop             see below
26:16    address         register address
15:0     data            write data, or read data in a read response (0 otherwise,
                         and in every error response)
=======  ==============  ========================================================

Forwarding. A request with hop 0 is for this slave. A request with any other
hop is forwarded with the hop decremented. A response is forwarded with the
hop incremented modulo 4. A slave sends its own responses with hop 0, so the
hop of a response that reaches the master counts the slaves that forwarded
it, which identifies the port that sent it. Forwarded flits leave
``ring_out_*`` one ``ring_clk`` cycle after they arrive.

Requests for this slave. The slave holds one request at a time, from its
arrival until its response has left, and passes it to the core domain. Its response has the request's address, kind plus 2, and
hop 0. It leaves on the first cycle in which the slave has no flit to forward.
A request that arrives while one is held, or while the core domain is in
reset, is turned in place into an error response, in the same cycle slot as a
forwarded flit would take.

Latency. With ``ring_clk`` at 4 ns, the response to a register read or write
leaves ``ring_out_*`` 6 or 7 ``ring_clk`` cycles after its request arrives,
and that of a capture read at most 11 cycles after (the farthest banks take
longest). In test mode, with the ring side on ``clk``, they take 11 or 12 and
at most 32 ``clk`` cycles, and up to two more for a request that arrives
within two cycles of the previous response. A request held during a load waits in addition for
the load's end, at most 16 + 4L cycles of ``clk``, and a response waits for
a cycle in which the slave has no flit to forward.

Registers
---------

Addresses are 11 bits and data 16 bits. A write to an address that is not
writable, or a request to an address that is not mapped, gets an error
response and changes nothing. Reads have no side effects.

=============  ===============  ======  =====  =============================================
address        name             access  reset  fields
=============  ===============  ======  =====  =============================================
0x000          ID               R       -      0xAC00 + ``OLDER_TAPS``
0x001          CONTROL          RW      0      bit 0 CANCEL_ENABLE, bit 1 OVERRIDE,
                                                bit 2 SWAP_HOLD
0x002          COMMAND          W       -      bit 0 START_UPDATE, bit 1 ARM_SWAP (reads 0)
0x003          STATUS           R       0      see below
0x004          UPDATE_CYCLES    R       0      cycles of the last update, saturating;
                                                while an update runs, the count so far
                                                (0 until row 0 is written)
0x005          SWAP_COUNT       R       0      swaps since reset, modulo 2^16
0x008          CAPTURE_ROW      RW      0      bits 11:0, the row for readback
0x010 + p      CAPTURE_DATA[p]  R       -      pair p's 16-bit word of row CAPTURE_ROW
0x040 + i      SHADOW[i]        RW      0      shadow word i, sign-extended on read
0x080 + i      ACTIVE[i]        R       0      active word i, sign-extended
=============  ===============  ======  =====  =============================================

Word i runs over 0..15 + 4L (design plan, Coefficient words). Writes to
SHADOW take bits 11:0. CAPTURE_DATA is refused during an update.

A write of CONTROL writes its defined bits together and ignores the others.
CONTROL reads ``{13'd0, SWAP_HOLD, OVERRIDE, CANCEL_ENABLE}``.

STATUS fields:

=====  ============  ===============================================================
bit    name          meaning
=====  ============  ===============================================================
0      BUSY          an update is running
3:1    PHASE         0 idle, 1 capture and walk, 2 walk, 3 solve, 4 load
4      DONE          the last update loaded the shadow set
5      ABORTED       the last update was aborted by the solver
6      DROPPED       the last update's result was dropped (override)
7      SWAP_ARMED    a swap is armed
=====  ============  ===============================================================

DONE, ABORTED and DROPPED clear when an update starts.

Resets
------

Each reset is asynchronous in assertion and synchronous in release. Hold each
reset low for at least four ``ring_clk`` cycles, and at least 16 ns.
``ring_clk`` has a period of 4 ns or more: the block is timed at 4 ns, and
the handshake between the domains does not depend on the ratio of the
clocks.

Core reset alone (``rst_n``). The core goes into reset two ``clk`` cycles after
``rst_n`` falls and leaves it four cycles after it rises. In reset it ignores
``smp_valid``, drives ``fb_valid`` and ``dm_valid`` low, and clears every core
register: coefficients, control (``SWAP_HOLD`` too), status, the update, the
error history. From the third ``clk`` edge after ``rst_n`` falls,
``fb_valid`` and ``dm_valid`` are low, and no earlier vector appears. The
ring keeps forwarding flits. A request for this slave sampled at the first
two ``ring_clk`` edges after ``rst_n`` falls is held and answered with an
error, and is never executed. From the third edge after the fall to the
fourth edge after the rise, such a request gets an error response in place;
from the fifth edge it is taken. A request that the core had not answered
when its reset came gets an error response in the slave's first free cycle
from the fourth ``ring_clk`` edge after ``rst_n`` falls, and is never executed
after the reset.

Ring reset alone (``ring_rst_n``). The ring side goes into reset two
``ring_clk`` cycles after ``ring_rst_n`` falls and leaves it four cycles after
it rises. In reset it drops incoming flits and drives ``ring_out_valid`` low. A request in flight is lost with no response;
if the core had already executed it, its effect stays. The core keeps
processing samples and any update carries on. CONTROL, ``SWAP_HOLD``
included, keeps its value.

First cycle after a reset. A vector offered in the first cycle after the core
leaves reset is accepted. A flit offered in the first ``ring_clk`` cycle after
the ring side leaves reset is accepted.

Meeting requests
----------------

=======================================  ===================================================
requests that meet                       outcome
=======================================  ===================================================
ring write to SHADOW during a load       held until the load ends, then written; disarms
``ARM_SWAP`` during a load               held until the load ends, then arms
``OVERRIDE`` set during a load           the load finishes writing, and does not arm
override set when the load starts        result dropped whole, DROPPED, arming unchanged
``START_UPDATE`` during an update        error response, no effect
frame strobe during ring SHADOW writes   swaps only if armed, which a shadow write prevents
CAPTURE_DATA read during an update       error response
capture write and walk read, one cycle   the capture write goes first, the read next cycle
two requests for this slave              the second is answered with an error response
request while the core is in reset       error response
frame strobe, armed, ``SWAP_HOLD`` set   no swap, still armed, SWAP_COUNT unchanged
load ends with ``SWAP_HOLD`` set         arms; swaps at the first frame strobe after the
                                         hold clears
``ARM_SWAP`` with ``SWAP_HOLD`` set      arms; swaps at the first frame strobe after the
                                         hold clears, unless a CONTROL write with
                                         ``OVERRIDE`` set has disarmed it
CONTROL write with ``OVERRIDE`` set,     disarms, whether ``SWAP_HOLD`` is set or cleared;
``SWAP_HOLD`` set or cleared             an ``ARM_SWAP`` after the write that clears the
                                         hold arms again
=======================================  ===================================================

Revision history
----------------

=======  ==================================================================
release  change of the interface
=======  ==================================================================
1.4      the interface of this document without ``SWAP_HOLD``
1.5      CONTROL bit 2, ``SWAP_HOLD``, and the swap hold rules above, added
         as a metal-only change of release 1.4
1.6      none against release 1.5: ``SWAP_HOLD`` is now in the RTL
1.7      none in the rules above; release 1.6 breaks them in one case,
         which 1.7 mends: a CONTROL write with ``OVERRIDE`` set that
         reaches the core in the cycle of a load's last word lets the
         load arm the swap
=======  ==================================================================

Up to release 1.4 CONTROL bit 2 does not exist. It reads 0, a write to it has
no effect, CONTROL reads ``{14'd0, OVERRIDE, CANCEL_ENABLE}``, and a frame
strobe swaps whenever the swap is armed, so the four rows of *Meeting
requests* that name ``SWAP_HOLD`` do not apply. The ID is the same in every
release. Software tells release 1.4 from releases 1.5 and 1.6 by writing
0x4 to CONTROL and reading bit 2 back. Releases 1.5 and 1.6 behave alike and
cannot be told apart by software.
