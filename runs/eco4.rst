Runs eco4 to eco6: clock and data slew in the ECO stage
=======================================================

Flow variants ``eco4``, ``eco5`` and ``eco6``, made by ``scripts/eco.sh`` and
``flow/eco.tcl`` from the routed database of run ``full3`` (variant ``base``,
``6_final.odb``) with sign-off's extraction of that database at SS, TT and
FF. Run ``full3`` had failed two checks on that database, which the ECO
stage then did not repair:

- ``electrical``: 13 pins at SS and 44 at FF over the 0.32 ns slew limit,
  worst 0.336 ns at ``place6243/A``. The worst nets are long, resistive and
  heavily loaded (``place5969``, a ``BUFx10`` on the reset tree, drives 123
  pins and 84 fF; 17 ps at its output, 331 ps at the far pins at FF).
- ``clocks``: 110.2 ps at ``solver.scan_pipe[2]`` and 6 of 8,004 register
  clock pins over 60 ps at TT. The tree builder clusters registers by its
  buffers' load limit with no diameter (CTS-0090), and some leaves reach a
  register 90 to 150 um from the rest. ``scan_pipe[2]`` sat 150 um from
  ``wire8820``, which drives it and two flops beside the leaf driver.

Run eco4: a buffer in series
----------------------------

The first form of the round read the typical corner too, gave the far
sinks of each leaf a ``BUFx12f`` halfway to their centroid (4 buffers, 11
pins), and ran ``repair_design`` with 10 % margin (7 nets, 8 buffers and
one resize), then the usual hold repair (5 buffers). The router started at
338 violations and ended at none. Sign-off on it
(``signoff run --only parasitics,slack,clocks,electrical -D variant=eco4``)::

    PASS  slack        42 of 42 items passed
    FAIL  electrical   13 of 17 items passed   (only the four pending rows, now empty)
    FAIL  clocks       10 of 15 items passed
      fail port_skew/func/SS/clk: 0.056115 ns (at most 0.04445), east_pipe.decision[3]$_SDFFE_PP0P_/CLK at 0.4524, mean 0.3962

Both slew misses were gone (clock slew 46.3 ps at most, data slew 0.276 ns
at most), but the buffer added its delay to ``east_pipe.decision[3]``, a
port register that already had the latest arrival (0.4358 ns at SS in
``full3``), and took it past the 44 ps that sign-off allows around the mean.

Run eco5: a miss that sign-off did not see
------------------------------------------

The two-round stage (``func``, then ``shift`` on its result) was started on
``eco4``. Its first round read setup at −19.3 ps and 43 failing endpoints,
where sign-off had read +19.5 ps on the same path (``smp_valid`` to
``predictor.active[268]``), and it began to repair them. The round was
stopped. The cause was the order of reading: the SDC places its port delays
at the register whose clock arrives nearest the mean, and the round read the
SDC before the SPEF, so that register was chosen without wire parasitics and
came out 68 ps after the mean once the SPEF was read. The round now reads
the SPEF first, as sign-off does.

Run eco6: far sinks moved to a nearby leaf
------------------------------------------

The round now moves each register clock pin over 50 ps at TT to another
leaf of the same clock gate or root whose driver lies within 40 um, the one
whose driver switches nearest in time to its own leaf's, and keeps the
buffer only where no such leaf exists. On ``full3``'s database all 11 pins
found a leaf; ``scan_pipe[2]`` moved to the solver leaf beside it, whose
driver switches 56 ps before ``wire8820``::

    eco func: east_pipe.decision[3]$_SDFFE_PP0P_/CLK (76.3 ps) moves from clknet_leaf_126_clk_regs to clknet_leaf_89_clk_regs, whose driver is 1.0 ps apart
    eco func: solver.scan_pipe[2]$_SDFF_PP0_/CLK (110.2 ps) moves from net8807 to clknet_leaf_53_solver.clock_gate.gated_clk, whose driver is 56.3 ps apart
    eco func: 11 clock pins moved to another leaf, 0 clock buffers inserted

``repair_design`` then buffered 7 nets (8 buffers, one resize) and hold
repair added 6 buffers, 15 cells in all with 39 nets rerouted; the router
went from 388 violations to none. The shift round, on sign-off's extraction
of that result, found nothing to repair and passed it through, the first
time that path ran on a database without misses::

    eco shift: 0 pins over their slew limit, 0 over their capacitance limit
    eco shift: 0 clock pins over 60.0 ps of slew at the typical corner
    eco shift: no setup, hold, slew or clock slew miss, nothing to repair; the database passes through unchanged

Sign-off on ``eco6`` (``signoff run --only parasitics,slack,clocks,electrical
-D variant=eco6 -j 3``) passed every item of the three checks; the only
failures were the six pending rows, which sign-off asks to remove since
nothing fails under them any more.

=====================================  ==============  ==========  ==========
item (sign-off)                        full3           eco4        eco6
=====================================  ==============  ==========  ==========
signal slew, worst (ns, limit 0.32)    0.336 (57 pins) 0.276       0.276
clock pin slew at TT (ps, limit 60)    110.2 (6 pins)  46.3        51.2
``clk`` port skew at SS (ps, ≤ 44.45)  39.7            56.1        31.2
setup, ``func`` SS (ps)                +11.9           +19.5       +19.1
hold, worst of both modes, FF (ps)     +5.1            +5.1        +3.7
=====================================  ==============  ==========  ==========

Not checked
-----------

* Only ``slack``, ``clocks`` and ``electrical`` were run on ``eco4`` and
  ``eco6``; the whole sign-off of the same stage is run ``full4``.
* The buffer fallback of the clock step did not run in ``eco6``, since every
  far pin found a leaf; it ran only in its first form in ``eco4``.
* The clock pins of clock gates are not held to the 60 ps by sign-off and
  not repaired here. At TT, 13 gates read over 60 ps in ``full3``, the worst
  140 ps at ``bank[0].pair.west_sram.clock_gate.gate/CLK``.
* The clusters without a diameter are the tree builder's; the flow's tree
  step was not changed, so a later tree can leave other far sinks for this
  step.
