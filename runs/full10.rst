Run full10: the first full run with spares and the clock trunk, stopped in detailed routing
==========================================================================================

``make signoff`` from a clean checkout of commit 14964d8 (spare cells, the
clock trunk of trial t5 in *Run trunk1*, the scan links' margin of 13 ps)
with an empty build folder and an empty HOME, on 8 threads and 14 for
detailed routing. It was stopped in detailed routing, 62 minutes in.

The stages up to global routing passed. The placement check counted the
182 spare flops on their own ties and was otherwise clean. The tree step
built the trunk as in the trial::

    clock trunk: 8 taps at a pitch of 63.36 um, 21 trunk buffers
    clock trunk: solver.clock_gate.gate on taps 1 2 3 4 5, 6 copies (1:484 3:69 4:153 2:793 5:120)
    clock trunk: cov_engine.clock_gate.gate on taps 2 3 4 5 6 7, 10 copies (2:286 4:808 3:583 5:377 6:540 7:206 1:7)
    clock match: round 2, branches 405.0 to 425.1 ps, 26 delay buffers

Repair after the tree inserted 20 hold buffers, hold repair in ``shift``
316 and 27, and repair at global route 3. Global routing ended with no
overflow (569,159 um of wire).

Detailed routing then stalled. The markers fell to 77 by the 16th
iteration and rose again to 119 and 90 in the next ones, while release 1.3
had none after the 7th::

    full10: 23297 3720 2613 324 190 152 134 122 122 117 109 109 97 88 85 85 77 119 102 90
    full9:  22744 3350 2284 89 1 1 0

All 78 markers of the 20th iteration's report are ``Rect Only`` on M4 and
M5, at the vias of the trunk's and taps' nets (``clock_trunk_root``,
``clock_trunk_b01``, ``clock_tap_3`` and others). Those nets carried a rule
of double width and double spacing. A wire of double width meets a via of
standard size in a shape that is not a rectangle, which the kit's rules
forbid, and no iteration can route it otherwise. The rule was changed to
double spacing alone, as the tree builder's own root nets have (commit
909f44b), and run ``full11`` started from a clean checkout of that commit.

What was not done: nothing after detailed routing ran, so this run gives no
sign-off figure.
