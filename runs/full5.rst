Run full5: make signoff again, and the release run on its build
================================================================

``make signoff NUM_CORES=8`` in a clean clone of commit 37d6709, with an
empty build folder and an empty ``HOME``, run end to end as one command
(started 18:04 UTC, ended 19:48 UTC, 1 h 44 min, exit 0). Commit 37d6709
differs from commit 21f1f0f, which run ``full4`` built, only in run records
and the README, so every flow input is the same. The run was made because
the build of ``full4`` was lost with its machine before its release run
ended. Beside it ran only a CI run at low priority (minutes 8 to 21) and,
after the ECO, a few short reports. It took half the time of ``full4``
(detailed routing 25 min against 51); what ran beside ``full4`` was not
recorded, so the difference is not explained here.

Flow
----

Every stage ran on 8 threads, and detailed routing and the ECO on 14.
Detailed routing took 25 min 14 s (28.4 GB peak) and ended with no
violation::

    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 25:14.45[h:]min:sec. CPU time: user 17263.57 sys 878.90 (1197%). Peak memory: 28388052KB.

Global route and its repair ended at setup +0.0 ps and hold +16.0 ps
(350 hold buffers in that step), as in ``full4``.

Timing ECO
----------

The ``func`` round printed the same lines as in run ``full4``: 50 pins over
their slew limit and 6 clock pins over 60 ps at TT before (the worst
``solver.scan_pipe[2]$_SDFF_PP0_/CLK`` at 110.2 ps), 11 clock pins moved to
another leaf and no clock buffer inserted, no pin over its limit after the
slew round, 15 instances new, resized or moved, 39 nets routed again, and::

    eco func: the router ends with 0 violations

The ``shift`` round found nothing to repair::

    eco shift: no setup, hold, slew or clock slew miss, nothing to repair; the database passes through unchanged

Sign-off and own checks
-----------------------

The whole ``signoff run signoff/axc.toml --record`` of ``make signoff`` took
892 s and ended::

    SIGNOFF PASS axc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` byte for byte as run ``full4`` had (the
clone's work tree was clean afterwards), so every recorded figure repeated:
setup +19.1 ps (``func``, SS), hold +3.7 ps (``func``, FF; +4.5 ps in
``shift``), power 56.19 mW, cell area 9,457 um², wire 473,149 um.
``scripts/full_checks.py`` closed with ``signoff: 11 passed, 0 failed``; the
hold classes (7,900 in all: SRAM inputs 1,172, stations 172, scan shift
5,532, loop 839, crossings 65, other 120), the SLVT share (9.4 % of 69,225
instances) and the update at three taps (31,296 ns) are those of ``full4``.

Release run
-----------

On the same build, in the same clone, ``signoff run signoff/axc.toml
--release -j 8 --out build/signoff/release`` (19:55 to 20:08 UTC) ended::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS axc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures read afterwards on this build
-------------------------------------

* ``scripts/clock_report.sh`` with sign-off's extraction (``SS.spef``,
  ``FF.spef``) gave the same figures as with the flow's extraction in
  ``make signoff``: ``clk`` registers 391.4 / 425.7 / 502.1 ps at SS (skew
  110.7 ps) and 253.2 / 285.1 / 354.5 ps at FF (skew 101.3 ps), SRAMs
  −17.9 to +49.2 ps (SS) and −19.9 to +36.8 ps (FF) from their stations.
* ``scripts/pin_order.sh`` and ``scripts/bus_report.sh`` wrote the pin and
  bus tables of the integration notes and the bus plan; the pin check passed.
* ``scripts/gate_clock_slew.sh`` with sign-off's extraction at TT: 19 clock
  gates, 13 over 60 ps, the worst
  ``bank[0].pair.east_sram.clock_gate.gate/CLK`` at 140.6 ps (net
  ``clknet_4_6_0_clk_regs``). On the routed database before the ECO, with
  its own extraction, it printed the same 13 gates. With that extraction
  rewritten without the net ``clknet_4_6_0_clk_regs`` it failed as it must::

      gate clock slew: net clknet_4_6_0_clk_regs of bank[0].pair.east_sram.clock_gate.gate/CLK has no parasitics

Not run or not checked
----------------------

* The DRC deck ran on the windows that sign-off draws.
* The databases of ``full4`` were not on this machine, so the two runs were
  compared by their logs and recorded figures, not byte for byte.
