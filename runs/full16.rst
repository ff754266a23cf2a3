Run full16: release 1.6
=======================

``make signoff`` from a clean clone of commit ae0081c with an empty build
folder and an empty HOME, run end to end as one command on 8 threads (14
for detailed routing and the timing ECO), on a checkout that did not
change while it ran (``/work/f16``), with ``signoff run signoff/axc.toml
--release`` on its build beside the own checks. It started at 09:37 UTC.

The sign-off run with ``--record`` gave::

    SIGNOFF PASS axc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make`` ended with exit 0 after 4 h 53 min (17,601 s)::

    signoff: 27 passed, 0 failed

that is the sign-off run and all 26 own checks, among them the trunk layer
check (99.9 % of the trunk nets' 1,048.0 um and of the tap nets' 552.1 um
on M6 and M7 under the rule), the rule wiring through the ECO (85 nets,
2,579 shapes under their rules before and after), the LEF pins against
release 1.4's, the spare check (91 complete modules) and the placed-cell
digest, committed as ``eco/release_1.6_placed.sha256``. The release run,
``signoff run signoff/axc.toml --release`` with its own ``--out``, ran
beside the own checks on 6 threads and gave::

    SIGNOFF PASS axc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hold buffers number 1,282 named ``hold*`` (SRAM inputs 576, loop 352, scan
shift 280, crossings 44, other 22, stations 8), against release 1.4's
1,240, and 22 ``scan_tap_hold_*`` delay buffers of scan links between taps.
The 33 clock gates' clock pins read 25.2 ps at worst at TT. The SLVT share
is 10.4 % of 63,388 cells, and 13 of the 738 cells that drive clock nets are
SLVT, the trunk's BUFx16f stages (a query of the final database). Power by group: clock network 6.792 mW,
registers 10.853 mW, hold buffers 0.180 mW, other logic 8.978 mW, SRAMs
4.041 mW and the 24 mW allowance.

Flow
----

Synthesis took 5.3 min, global placement 9.1 min, the tree step 18.0 min
and global routing 18.5 min. The shift-mode hold step gave 22 of the 102
scan links between taps a delay buffer, as in trial ``leaf2``, and the tree
step gave the three ring reset flops their own leaf buffer. Global routing
left no overflow, at setup +20.1 ps and hold +16.2 ps after its repair.
Detailed routing took 1 h 14 min on 14 threads at a peak of 27.3 GB, with
21,701, 2,852, 2,166, 89, 5, 2, 2 and 0 violations in its eight iterations
and 679,828 vias.

Timing ECO
----------

Sign-off's extraction of the routed database read setup +22.8 ps at SS,
hold +8.3 ps at FF, no clock pin over 60 ps at TT (the ring reset flops'
clock slew of run ``int1`` is gone), and 59 pins over the 0.32 ns signal
slew limit, the loads of the two 95-load nets of run ``int1`` (``net5175``,
``net7533``). The rounds::

    eco func: 59 pins over their slew limit, 0 over their capacitance limit
    eco func: 0 clock pins over 60.0 ps of slew at the typical corner
    eco func: 10 instances new, resized or moved; 19 nets to route again
    eco func: the router ends with 0 violations
    eco func: 21 nets rerouted, 85 nets given their routing under their rule back
    eco shift: 2 instances new, resized or moved; 4 nets to route again
    eco shift: the router ends with 0 violations
    eco shift: 4 nets rerouted, 85 nets given their routing under their rule back

The functional round split the two nets with 6 buffers and added 4 hold
buffers, taking hold from +8.3 to +10.0 ps in its estimate; its route took
19.5 min at a peak of 29.5 GB. The shift round started at hold +8.5 ps and
added 2 hold buffers. Both hold repairs come from the release commit's
slack comparison in seconds (README, open items): with picoseconds, the
functional round would have repaired hold too, since its slew round had
begun a repair, but the shift round would have passed the database
through. In all 25 nets were rerouted, the 23 changed ones and two
neighbours, and no net with a rule was moved.

Sign-off
--------

=====================================  ========================  ========================
figure                                 release 1.4 (``full12``)  release 1.6 (``full16``)
=====================================  ========================  ========================
synthesized cells, placed cells        61,807, 64,027            61,832, 63,388
cell area, utilization (sign-off)      9,200.5 um², 55.3 %       9,065.3 um², 55.0 %
``clk`` SS min / mean / max, skew      429.9 / 445.2 / 469.9,    384.6 / 401.1 / 415.0,
                                       40.0 ps                   30.4 ps
``clk`` FF mean, skew                  309.9, 36.1 ps            266.1, 20.2 ps
setup SS ``func`` / ``shift``          +10.2 / +740.3 ps         +22.8 / +413.5 ps
hold FF ``func`` / ``shift``           +10.0 / +8.2 ps           +10.0 / +10.0 ps
power, bench workload                  57.430 mW                 54.843 mW
  clock network                        9.108 mW                  6.792 mW
  registers (sequential)               10.881 mW                 10.853 mW
static IR drop                         1.43 % (10.0 mV)          1.51 % (10.5 mV)
wire length, vias                      462,269 um, 688,917       438,569 um, 679,920
wire on M6, M7                         65,068 um, 271 um         51,846 um, 1,759 um
DRC (stock-class markers)              0 (43,170)                0 (45,984)
=====================================  ========================  ========================

The clock report passes at both corners with every SRAM within its window,
and at SS the port registers lie within 3.7 ps of their clock's mean. Every aim
of release 1.6 is met: mean insertion 401.1 and 266.1 ps (aims 440 and
295 ps), skew 30.4 and 20.2 ps (45 ps), clock network 6.792 mW (8.2 mW),
total 54.843 mW (56.5 mW), setup +22.8 ps (+20 ps) and hold +10.0 ps in
both modes (+6 ps).


Worst setup paths
-----------------

The worst 10 ``clk`` setup endpoints at SS in ``func`` on sign-off's
extraction (``flow/path_report.tcl`` on the final database, one path an
endpoint) fall in two classes, the solver (5) and the ports (5):

======  ===================================================  =====================================
slack   startpoint                                           endpoint
======  ===================================================  =====================================
+22.8   ``solver.ratio_address[1]``                          ``solver.divider.magnitude[27]``
+28.7   ``solver.ratio_address[1]``                          ``solver.divider.magnitude[26]``
+29.6   ``solver.divider.dividend[33]``                      ``solver.divider.partial[3]``
+31.0   ``smp_frame`` (port)                                 ``predictor.active[259]``
+31.3   ``smp_frame`` (port)                                 ``predictor.active[252]``
+31.3   ``solver.divider.dividend[33]``                      ``solver.divider.partial[7]``
+31.4   ``smp_frame`` (port)                                 ``predictor.active[277]``
+31.5   ``smp_frame`` (port)                                 ``predictor.active[255]``
+31.6   ``smp_frame`` (port)                                 ``predictor.active[263]``
+31.6   ``solver.ratio_address[0]``                          ``solver.divider.magnitude[21]``
======  ===================================================  =====================================

The multiply stage's path of releases 1.4 and 1.5 (``operand_digit`` to
``multiply_sum``, +10.2 ps) is not among them. No station, loop or SRAM
path is in the ten.
