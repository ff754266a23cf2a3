Run full4: make signoff from a clean checkout, SIGNOFF PASS
===========================================================

``make signoff NUM_CORES=8`` in a clean clone of commit 21f1f0f, with an
empty build folder and an empty ``HOME``, run end to end as one command
(started 14:10 UTC, ended 17:35 UTC, 3 h 25 min, exit 0). The RTL and the
flow up to the routed database are those of run ``full3``; what changed is
the timing ECO stage (``scripts/eco.sh``, ``flow/eco.tcl``: slew repair
with sign-off's extraction at three corners, far clock sinks moved to a
nearby leaf, a second round in ``shift``) and the sign-off configuration (the
``shift`` reset crossing entry, an empty pending list). Every stage ran on 8
threads except detailed routing and the ECO, which ran on 14.

Flow
----

Synthesis gave 61,807 standard cells and 16 macros. Global route had no
overflow, at the same usage as ``full3`` (M2 34.07 %, M3 20.84 %, M4
26.06 %, M6 18.41 %, 584,831 um). Detailed routing took 51 min on 14
threads (28.5 GB peak) and ended with no violation, 712,586 vias, the same
count as ``full3``::

    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 51:00.96[h:]min:sec. CPU time: user 35152.47 sys 851.33 (1176%). Peak memory: 28535716KB.

Timing ECO
----------

The ``func`` round read sign-off's extraction of the routed database at SS,
TT and FF (``signoff run --only parasitics``) and found the misses that
``full3`` had failed on::

    eco func: 50 pins over their slew limit, 0 over their capacitance limit
    eco func: 6 clock pins over 60.0 ps of slew at the typical corner
    eco func:   solver.scan_pipe[2]$_SDFF_PP0_/CLK 110.2 ps
    ...
    eco func: solver.scan_pipe[2]$_SDFF_PP0_/CLK (110.2 ps) moves from net8807 to clknet_leaf_53_solver.clock_gate.gated_clk, whose driver is 56.3 ps apart
    eco func: 11 clock pins moved to another leaf, 0 clock buffers inserted
    eco func: after the slew round, 0 pins over their slew limit, 0 clock pins over 50.0 ps at the typical corner
    eco func: 15 instances new, resized or moved; 39 nets to route again
    eco func: the router ends with 0 violations

Its estimate went from setup +12.1 ps and hold −5.0 ps to +17.4 ps and
+4.7 ps. The ``shift`` round, on sign-off's extraction of that result, found
nothing to repair and passed the database through (its estimate: hold
+4.5 ps). These are the same edits as trial ``eco6`` on ``full3``'s
database (``eco4.rst``).

Views
-----

``make views`` wrote one session a corner and read them back
(``scripts/check_views.sh``): ``func`` slow setup +19.1 ps, hold +22.7 ps;
``func`` fast hold +3.7 ps; PASS, and the bad copies failed.

Sign-off
--------

The whole ``signoff run signoff/axc.toml --record`` of ``make signoff``
(1,600 s) ended::

    PASS  crossings    8 of 8 items passed, 232 s
    PASS  electrical   13 of 13 items passed, 373 s
    PASS  slack        42 of 42 items passed, 385 s
    PASS  clocks       13 of 13 items passed, 822 s
    PASS  rtl          6 of 6 items passed, 1520 s
    PASS  drc          3 of 3 items passed, 1524 s
    PASS  mutants      2 of 2 items passed, 1585 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS axc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv``. Figures from its report:

==========================================  ==================  ==================
figure (sign-off)                           ``full3``           ``full4``
==========================================  ==================  ==================
setup, ``func`` SS                          +11.9 ps            +19.1 ps
hold, worst of both modes (``func`` FF)     +5.1 ps             +3.7 ps
hold, ``shift`` FF                          -                   +4.5 ps
signal slew, worst (limit 0.32 ns)          0.336 ns, 57 pins   0.276 ns, none over
clock-pin slew at TT (limit 60 ps)          110.2 ps, 6 pins    51.2 ps, none over
``clk`` port-register skew at SS (44.45)    39.7 ps             31.2 ps
``clk`` skew at SS                          109 ps              101.5 ps
power (bench workload)                      56.2 mW             56.19 mW
static IR drop                              1.30 %              1.30 % (9.1 mV)
signal wire                                 473,482 um          473,149 um
cell area (no fill, decaps, taps)           9,454.37 um²        9,457.04 um²
placed cells                                69,215              69,225
DRC                                         no violation        no violation (44,997 stock markers)
==========================================  ==================  ==================

Coverage (98.9 % of lines, 98.7 % of branches), mutants (96.7 %, and 95 % in
control), the bench figures, 56.0 % utilization and the outline are as in
``full3``.

Own checks
----------

``scripts/full_checks.py`` closed with ``signoff: 11 passed, 0 failed``: the
floorplan check, the SLVT share (9.4 % of 69,225 instances), the clock
reports at both corners, the scan shift of all eight chains through the
final netlist, the hold classes, the pin order (269 pins), the views'
bad-input check, the four-state run and the update at three taps
(31,296 ns).

Clock at SS with the flow's extraction of the final database
(``scripts/clock_report.sh`` in ``make signoff``; run ``full5`` read the same
figures with sign-off's extraction): the
``clk`` registers arrive at 391.4 / 425.7 / 502.1 ps (minimum, mean,
maximum; skew 110.7 ps, against 118.6 ps in ``full3``, since the far sinks
moved), and the SRAMs from −17.9 to +49.2 ps of their stations.

Hold buffers by class (``scripts/hold_classes.sh``): SRAM inputs 1,172,
stations 172, scan shift 5,532, loop 839, crossings 65, other 120; 7,900
in all, against 7,898 in ``full3`` (the ECO's six hold buffers against
four).

Not run or not checked
----------------------

* The clock pins of clock gates are not held to 60 ps by sign-off and were
  not read here; ``full3`` had 13 gates over 60 ps at TT (the worst 140 ps).
* The ECO's buffer fallback for far clock sinks did not run: every far pin
  found a leaf.
* The DRC deck ran on the windows that sign-off draws.
* The databases of ``full3`` were not on this machine, so ``full4``'s routed
  database was compared with ``full3``'s by its figures (usage, via count,
  hold classes), not byte for byte.
