Run swap2: the release 1.5 ECO with kept wires, signed off on a trial build
==========================================================================

Trial ``swap2`` ran ``make eco-swap-hold`` at commit 8205648 on run
``full13``'s build of release 1.4 (commit d72244c, whose placed-cell digest
equals the committed one), and then ``signoff run signoff/axc_eco.toml``
without ``--record``. It is not a ``make signoff`` from a clean checkout,
and the project's own checks did not run on it.

Route of the changed nets
-------------------------

The route tool (physical design notes, section Routing the changed nets)
now keeps the wire of every changed net that only gained pins and routes a
branch from the new pins to a junction on it. Its log::

    eco route: _000396_, wire kept: branch eco_branch_3 from spare_19_nand2/B to a junction on M2 at 100662 49356 100702 49374, 17.49 um from the new pins
    eco route: clknet_leaf_6_clock_region_1_1, wire kept: branch eco_branch_7 from spare_19_flop_0/CLK to a junction on M4 at 90687 54000 90735 54024, 0.75 um from the new pins
    eco route: _000622_, routed anew: its wire reaches a pin of swap_hold_qn
    ...
    eco route: 4 markers of listed nets, 81 of other nets alone left as they were
    eco route: round 1 left 4 markers of the listed nets; routing again with keep-outs there
    eco route compare: 237629 lines and net statements equal, 28 listed nets with the scratch routing
    eco route: 0 markers of listed nets, 81 of other nets alone left as they were
    eco route: PASS .../swap_hold/6_1_fill.odb

Nine nets kept their wires and 19 were routed anew. Each round's route took
6.5 minutes on 4 threads (peak 4.0 GB) and ended with no marker of the
router; the checker on the spliced database (2.5 minutes, 11.8 GB) found 4
corner-spacing markers after the first round, on nets routed anew
(``_027094_``, ``swap_hold_qn``, ``spare_19_tie_low``,
``spare_20_tie_low``), and none after the second. The same input routed
outside the flow a few minutes before gave no marker in its first round, so
the router's result on 4 threads does not repeat exactly. The 81 other
markers of the region are, marker for marker, those that the checker finds
on release 1.4's final database over the same box. The whole stage, with
the final report, the GDS and the chain list, took 28 minutes.

Sign-off
--------

``signoff run signoff/axc_eco.toml -j 8`` (40 minutes)::

    PASS  frozen       14 of 14 items passed, 413 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS axc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

* ``goals``: cells added, removed, resized and moved 0 (at most 0), nets
  rerouted 28 (at most 30).
* ``routing``: 0 opens, shorts and rule violations; ``drc``: 0 violations
  (43,194 markers in rules that stock blocks break too); ``lvs`` passed.
* ``slack``: setup +10.2 ps at SS (``solver.operand_digit[9]`` to
  ``solver.multiply_sum[22]``, release 1.4's path), hold +10.0 ps at FF in
  ``func`` and +8.1 ps at FF in ``shift``.
* ``power`` 57.432 mW, ``ir`` 1.43 % (10.0 mV), ``equiv``, ``rtl``,
  ``gatesim`` and ``bench`` against the patched RTL passed.
* ``record``: 23 of 23 figures within the bars of the ``axc_eco`` rows that
  trial ``swap1`` recorded.

Pictures
--------

``swap2_region.png`` (``scripts/eco_image.sh``): the ECO's region, x 44 to
116 um, with the placed cells, the 13 used spares and the 28 changed nets'
wires, kept wires included.

Comparison on a bad input
-------------------------

On this trial's DEFs the comparison with the kept-net list passes; with the
first ``NEW M`` line of ``_000396_``'s kept routing deleted from the output
DEF it fails::

    eco route compare: listed net _000396_: routing differs from the scratch session's
    eco route compare: FAIL 1 differences

``tests/cases/eco_route/run.sh`` on release 1.4's final database (run
``full13``'s build, 33 minutes) passed: the routed case, the kept case
(``net5112`` gains spare module 30's NAND input, keeps its wire and gets a
branch to a junction on M4 0.51 um away; the other four nets are routed
anew), the kept net's dropped line failing the comparison, the round trip,
the held geometry, and the unrouted, open, spacing, moved, listed and
dropped-wire bad cases failing as they should.

Own checks
----------

After sign-off, part of ``make signoff``'s own checks of the ECO ran by hand
on this database with the sign-off's extraction (``build/signoff/swap2``),
all passing: the clock report at both corners (``clk`` skew 40.0 ps at SS
and 36.1 ps at FF, +0.0 ps against release 1.4's), the ECO's paths (worst
setup at SS +244.1 ps, the read-back; worst hold +30.1 ps, the next state
in ``shift`` at FF; the swap gate +310.4 ps setup and +146.4 ps hold), the
spare check with the ECO's table (88 complete modules, 1,739 of 1,739 rows
within 25 um of one, 13 used cells), the scan shift of all eight chains
(chain 3 with ``spare_19_flop_0``, 1,000 flops, not inverting, 0 wrong),
slew at the clock gates and the hold classes. Not run on it: power by
group, pin order, the views and their bad cases, the LEF comparison and
the bad cases of the scan shift, spare check and ECO paths.
