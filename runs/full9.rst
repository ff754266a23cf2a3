Run full9: release 1.3
======================

``make signoff`` from a clean checkout of commit fb720be with an empty build
folder and an empty HOME, run end to end as one command (07:32 to 09:40,
2 h 8 min, NUM_CORES 8, detailed routing on 14 threads, 29.5 min and
28.2 GB). While it ran, the checkout was brought to commit 324bfba, whose
only change outside documents and run records is the gate slew's bad case
(``tests/cases/gate_slew_bad/run.sh``), which the own checks read at the end;
no flow input differs between the two commits. Sign-off (``--record``) gave
**SIGNOFF PASS**, 28 passed (not applicable: ``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``faults``, ``record``), and the own checks
``signoff: 15 passed, 0 failed``, the clock report at SS and FF, the gate
slew and both bad cases among them.

Against release 1.2 and run full8
---------------------------------

======================================  ========================  ======================  ======================
figure                                  release 1.2 (``full6``)   ``full8``               ``full9``
======================================  ========================  ======================  ======================
hold buffers                            7,944                     2,197                   2,092
  scan shift                            5,548                     416                     393
  SRAM inputs                           1,174                     780                     836
  loop                                  840                       712                     635
  stations                              182                       102                     85
  crossings                             80                        61                      55
  other                                 120                       126                     88
placed cells                            69,269                    63,643                  63,551
cell area                               9,460.2 um²               9,059.0 um²             9,053.6 um²
``clk`` at SS, min / mean / max         391.5 / 425.8 / 502.2     389.5 / 428.3 / 479.3   400.7 / 431.8 / 504.4
``clk`` skew at SS                      110.7 ps                  89.8 ps                 103.7 ps
``clk`` at FF, min / mean / max         253.2 / 285.1 / 354.6     251.0 / 283.4 / 335.9   260.8 / 285.1 / 356.1
``clk`` skew at FF                      101.3 ps                  84.9 ps                 95.3 ps
SRAMs from their stations, SS           −17.9 to +49.2 ps         −31.6 to +16.5 ps       −30.1 to +12.3 ps
SRAMs from their stations, FF           −19.9 to +36.8 ps         −39.0 to +4.4 ps        −24.4 to −2.0 ps
worst clock gate at TT                  140.6 ps (13 over 60)     64.9 ps (1 over 60)     55.9 ps (none over)
power, bench workload                   56.190 mW                 56.176 mW               56.226 mW
  clock network                         7.300 mW                  7.633 mW                7.680 mW
  registers                             10.824 mW                 10.982 mW               10.978 mW
  hold buffers                          0.828 mW                  0.257 mW                0.251 mW
  SRAMs (library and 24 mW allowance)   28.041 mW                 28.041 mW               28.041 mW
  other logic                           9.197 mW                  9.264 mW                9.276 mW
setup, SS                               +19.7 ps                  +22.2 ps                +22.3 ps
hold, FF, ``func`` / ``shift``          +9.3 / +9.1 ps            +9.3 / +9.3 ps          +10.3 / +8.3 ps
clock-pin slew at TT (sign-off)         56.0 ps                   49.3 ps                 45.8 ps
port skew (sign-off figure)             70.6 ps                   49.4 ps                 69.1 ps
wire length                             473,282 um                484,230 um              484,032 um
static IR drop                          1.30 %                    1.30 %                  1.30 %
======================================  ========================  ======================  ======================

Hold classes from ``scripts/hold_classes.sh``, clocks from
``scripts/clock_report.sh`` and ``scripts/gate_clock_slew.sh`` on sign-off's
extraction, power from ``scripts/power_groups.sh``, the rest from sign-off's
``report.json``.

Hold buffers by step: 1,472 after the tree, 414 and 53 in ``shift``, 104
after global route, 45 and 3 in the ECO's two rounds. The ECO routed without
a pin-access stop.

What was met and what was not
-----------------------------

* Scan-shift class 393, under the aim of 1,000.
* Every clock gate at most 60 ps at TT (solver's gate 55.9 ps, the engine's
  28.1 ps with its buffer moved halfway; SRAM gates under 13 ps).
* Every SRAM within 50 ps ahead of and 25 ps behind its station, at SS and
  FF.
* The mean insertion within 10 ps of release 1.2's: +6.0 ps at SS, +0.0 ps
  at FF. The port registers sit within 6 ps of the mean.
* Missed: the skew aim of 60 ps (103.7 ps at SS, 95.3 ps at FF). Moving the
  engine gate's buffer halfway changed the balance's course, and the routed
  skew came out 13.9 ps (SS) and 10.4 ps (FF) above ``full8``'s, 7.0 and
  6.0 ps under release 1.2's. Its cause and attempts are in run record *Run
  tree2* and the README's open items.
* Missed: power below 56.19 mW. It is 56.226 mW, 0.036 mW above; the hold
  buffers saved 0.58 mW and the clock network took 0.38 mW of it back, with
  the registers 0.15 mW and the other logic 0.08 mW.
* The hold gap was not measured again on this run.

Release run
-----------

``signoff run signoff/axc.toml --release -j 6`` on this build: **SIGNOFF
PASS**, 29 passed, ``record`` 23 of 23 (not applicable: ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults``).
