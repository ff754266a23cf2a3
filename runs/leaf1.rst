Run leaf1: a leaf buffer of its own for far registers
=====================================================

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
