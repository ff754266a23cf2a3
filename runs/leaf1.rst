Run leaf1: a leaf buffer of its own for far registers, and trial leaf2
=====================================================================

A trial of the tree step and global route on run ``int1``'s placement
(commit 6ab21c7's flow, with the change below), at 4 threads.

Cause
-----

Sign-off's clock report on run ``int1``'s routed database failed on three
ring registers at the west edge::

    fail slew/func/TT: 72.399 ps (at most 60), core_reset_ring_sync.first_stage$_DFF_PN0_/CLK; 3 of 8005 pins over

The tree builder hung them on the ring tree's leaf
``clkbuf_3_4__f_core_reset_ring_sync.clk`` at x 86.2 um together with ten
ring slave registers near x 100 um, so their clock pins sat on 84 um of
leaf wire. Of the 533 leaf nets of ``int1``'s tree, this was the only one
with a register more than 51 um from its driver (Manhattan).

Fix
---

``flow/cts_post.tcl`` gives the registers of a leaf that lie more than
``AXC_CLOCK_LEAF_REACH`` (60 um) from its buffer a leaf buffer of their own
(``AXC_CLOCK_LEAF_BUFFER``, BUFx12f LVT) at their centre, one on each side
of the old buffer, fed from the old buffer's input net. It runs after the
leaf balance and SRAM feeds and before the test clock input of the clock
mux is timed, so the mux still sees the ring tree as built.

Figures
-------

::

    clock tree: 3 registers west of clkbuf_3_4__f_core_reset_ring_sync.clk more than 60 um away move to clkbuf_leaf_reach_0
    clock tree: 1 leaf buffers added for far registers

==========================================  ================  ================
figure (flow estimates)                     ``int1``          ``leaf1``
==========================================  ================  ================
hold after the tree step (ps)               +15.5             +15.5
test clock input, off its target (ps)       43                48
global route overflow                       0                 0
setup, hold after global route (ps)         +20.1, +16.2      +20.1, +16.2
==========================================  ================  ================

Not done
--------

The trial was not routed or extracted. The clock slew of the three
registers on sign-off's extraction is read from the release run.

Trial leaf2: scan links between taps
------------------------------------

Run ``int1``'s sign-off extraction read its two worst hold endpoints on scan
links between taps, ``bank[2].pair.return_out_data[47]`` to ``bank[3]...[58]``
at +3.9 ps and ``bank[4]...`` to ``bank[5]...`` at +7.6 ps, both left at the
13 ps of the links' margin by the shift-mode hold step. Their launch and
capture clocks part above the taps, where the estimate reads less spread
than sign-off's extraction. ``flow/shift_hold.tcl`` now traces each link's
two flops to the tap above them and gives the links between taps delay
buffers ahead of SI until they reach ``AXC_SCAN_TAP_HOLD_MARGIN`` (17.5 ps,
int1's gap of 9.1 ps plus the 6 ps that the block keeps, rounded up) before
the other repairs. On ``leaf1``'s tree::

    shift hold: pass 0, 22 links between taps under 17.5 ps took a delay buffer each
    shift hold: 102 links between taps, 22 delay buffers added, 0 still under 17.5 ps

Global route after it had no overflow, with setup +20.1 ps and hold
+16.2 ps. Giving the same margin to every link between two leaf nets (959
links) took 244 buffers, and was not kept.

Trial slew1: a slew margin after global routing
-----------------------------------------------

Run ``int1``'s sign-off extraction read 79 pins over the 0.32 ns signal slew
limit (worst 0.348 ns), all loads of two nets of 95 loads driven by BUFx10
(``net5175`` and ``net7533``), which the timing ECO had to split. On
``leaf1``'s tree, the repair after global routing with ``SLEW_MARGIN`` = 15
inserted 18 buffers in 13 nets (15 in 8 without it) and left both nets
alone, since their estimate after global routing reads about 139 ps at the
loads. On ``int1``'s routed database at SS, sign-off's extraction gives
``net5175`` 18.3 fF of wire and 32.5 to 52.4 fF of pins, 348.4 ps at its
loads and 177.4 ps at its driver's input. The gap is not a margin's, so the
margin was not kept, and the cause was not traced further.
