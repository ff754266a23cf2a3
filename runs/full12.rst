Run full12: release 1.4, spare cells and the clock trunk
========================================================

``make signoff`` from a clean checkout of commit d72244c with an empty build
folder and an empty HOME, run end to end as one command on 8 threads (14 for
detailed routing), on a checkout that did not change while it ran. It took
2 h 3 min (detailed routing 26 min, peak 28.1 GB) and ended with exit 0::

    SIGNOFF PASS axc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 17 passed, 0 failed

The flow up to the routed database is run ``full11``'s, with the trunk's
buffers renamed, and routed the same (markers 23,407, 3,275, 2,072, 56, 4, 4,
0). The ECO's slew round repaired 24 pins over the 0.32 ns limit, its hold
rounds added 15 buffers in ``func`` and 11 in ``shift``, and the router
ended with no marker. It rerouted 89 changed nets without their non-default
rule.

Figures
-------

From the own checks on sign-off's extraction and sign-off's figures:

======================================  ========================  ========================
figure                                  release 1.3 (``full9``)   release 1.4 (``full12``)
======================================  ========================  ========================
spare modules, cells, area              none                      91, 1,274, 136.7 um²
placed cells, cell area                 63,551, 9,053.6 um²       64,027, 9,200.5 um²
utilization (sign-off)                  54.9 %                    55.3 %
``clk`` SS min / mean / max, skew       400.7 / 431.8 / 504.4,    429.9 / 445.2 / 469.9,
                                        103.7 ps                  40.0 ps
``clk`` FF min / mean / max, skew       260.8 / 285.1 / 356.1,    295.0 / 309.9 / 331.0,
                                        95.3 ps                   36.1 ps
worst clock gate slew at TT             55.9 ps (19 gates)        36.3 ps (35 gates)
SRAMs from their stations, SS           −30.1 to +12.3 ps         −21.5 to −2.9 ps
SRAMs from their stations, FF           −24.4 to −2.0 ps          −20.6 to −8.6 ps
hold buffers                            2,092                     1,240
  scan shift, SRAM inputs, loop         393, 836, 635             279, 516, 367
  stations, crossings, other            85, 55, 88                31, 27, 20
port skew, SS, ``func`` / ``shift``     30.3 / 69.1 ps            10.2 / 24.3 ps
power                                   56.226 mW                 57.430 mW
  clock network                         7.680 mW                  9.108 mW
  registers                             10.978 mW                 10.881 mW
  hold buffers                          0.251 mW                  0.184 mW
  SRAMs (library and 24 mW allowance)   28.041 mW                 28.041 mW
  other logic                           9.276 mW                  9.215 mW
setup, SS                               +22.3 ps                  +10.2 ps
hold, FF, ``func`` / ``shift``          +10.3 / +8.3 ps           +10.0 / +8.2 ps
clock-pin slew at TT (sign-off)         45.8 ps                   35.4 ps
static IR drop                          1.30 %                    1.43 %
wire length                             484,032 um                462,269 um
======================================  ========================  ========================

The spare check found every module with its mix on the final database::

    spare check: TIELOx1_ASAP7_75t_L      91
    spare check: INVx1_ASAP7_75t_L       182
    spare check: DFFHQNx1_ASAP7_75t_L    182
    spare check: 91 modules, 1739 rows within 25.0 um of a module
    spare check: PASS

The gate slew's bad case found the gate with the most capacitance on its
clock net by query and failed as it should::

    gate_slew_bad: longest clock gate net: solver.clock_gate.gate_r1_1/CLK clock_tap_1 0.016344 pF
    slow: gate clock slew: FAIL solver.clock_gate.gate_r1_1/CLK 303.7 ps (at most 60 ps)

What it gained and what it missed
---------------------------------

The trunk took the skew from 103.7 to 40.0 ps at SS and from 95.3 to 36.1 ps
at FF, under the aim of 60 ps, and the port registers now sit within 7 ps of
the mean. Hold buffers fell by 852, most in the SRAM inputs and the loop.
Two aims were missed. The mean insertion is 13.4 ps later at SS and 24.8 ps
later at FF than release 1.3's, a change of the clock interface, and power
rose by 1.20 mW, all of it in the clock network (the tree builder's roots
and fan-out buffers on 34 branch nets, the gate copies and the SLVT trunk).
Setup at SS has +10.2 ps, inside the solver, against +22.3 ps.

Hold gap
--------

``scripts/hold_gap.sh`` on this run's global-route and final databases
(sign-off's FF extraction, 4 threads) ended with ``hold gap: PASS``, and
``scripts/scan_link_gap.py`` on its table gave::

    scan link gap: inside one leaf                              7118    2.3    4.8    9.7
    scan link gap: inside one leaf, estimate under bound        5096    1.6    2.3    3.8
    scan link gap: between leaves                                855    5.1   10.7   20.6
    scan link gap: between leaves, estimate under bound          648    3.6    7.7   10.0

The in-leaf 99th percentile of the decided links is 2.3 ps, which with the
ECO's 10 ps gives 12.5 ps, against 12.7 ps on ``full9`` (*Run full9 hold
gap*). The scan links' margin stays at 13 ps, the larger of the two.

The layout picture is ``full12_layout.png`` and the clock distribution
``full12_clock.png`` (``scripts/clock_image.sh``).

Not done: the power of smaller branch roots and the cause of the later mean
were not traced.
