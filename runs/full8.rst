Run full8: release 1.3 candidate, signed off with two own-check misses
======================================================================

``make signoff`` from a clean checkout of commit d29957d with an empty build
folder and an empty HOME, run end to end as one command (06:03 to 08:24,
NUM_CORES 8, detailed routing on 14 threads, 26.5 min and 28.2 GB). Sign-off
(``--record``) gave **SIGNOFF PASS**, 28 passed (not applicable: ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults``, ``record``). The own checks
ended ``signoff: 11 passed, 4 failed``:

* the clock report at SS and FF, on one net only: ``clock_delay_37_y`` has no
  parasitics in sign-off's extraction, because the leaf balance left that
  delay buffer driving nothing after it moved its leaf again. Every SRAM
  stood inside its window (below).
* the gate slew: ``cov_engine.clock_gate.gate/CLK`` read 64.9 ps at TT, on a
  BUFx24 94 um away (the 18 other gates 5.8 to 38.0 ps).
* the gate slew's bad case: forty times the resistance and capacitance of an
  SRAM gate's net, which now has a buffer beside it, no longer takes that gate
  over 60 ps (checked by hand on this build at four and at forty times), so
  the bad copy is not bad enough. It stays listed as a miss.

Commit fb720be removes unloaded delay buffers and moves the engine gate's
buffer halfway to the gate; run ``full9`` builds it.

Against release 1.2
-------------------

======================================  ========================  ======================
figure                                  release 1.2 (``full6``)   ``full8``
======================================  ========================  ======================
hold buffers                            7,944                     2,197
  scan shift                            5,548                     416
  SRAM inputs                           1,174                     780
  loop                                  840                       712
  stations                              182                       102
  crossings                             80                        61
  other                                 120                       126
placed cells                            69,269                    63,643
cell area                               9,460.2 um²               9,059.0 um²
``clk`` at SS, min / mean / max         391.5 / 425.8 / 502.2     389.5 / 428.3 / 479.3
``clk`` skew at SS                      110.7 ps                  89.8 ps
``clk`` at FF, min / mean / max         253.2 / 285.1 / 354.6     251.0 / 283.4 / 335.9
``clk`` skew at FF                      101.3 ps                  84.9 ps
SRAMs from their stations, SS           −17.9 to +49.2 ps         −31.6 to +16.5 ps
SRAMs from their stations, FF           −19.9 to +36.8 ps         −39.0 to +4.4 ps
clock gates over 60 ps at TT            13 of 19, 140.6 ps        1 of 19, 64.9 ps
power, bench workload                   56.190 mW                 56.176 mW
  clock network                         7.300 mW                  7.633 mW
  registers                             10.824 mW                 10.982 mW
  hold buffers                          0.828 mW                  0.257 mW
  SRAMs (library and 24 mW allowance)   28.041 mW                 28.041 mW
  other logic                           9.197 mW                  9.264 mW
setup, SS                               +19.7 ps                  +22.2 ps
hold, FF (``func``, ``shift``)          +9.3 ps, +9.1 ps          +9.3 ps, +9.3 ps
clock-pin slew at TT (sign-off)         56.0 ps                   49.3 ps
port skew (sign-off figure)             70.6 ps                   49.4 ps
wire length                             473,282 um                484,230 um
======================================  ========================  ======================

Hold classes from ``scripts/hold_classes.sh``, clocks from
``scripts/clock_report.sh`` and ``scripts/gate_clock_slew.sh`` on sign-off's
extraction, power from ``scripts/power_groups.sh``, the rest from sign-off's
``report.json``. Release 1.2's figures are from run record *Release 1.2*.

What changed them
-----------------

* Scan links: chains reordered leaf by leaf after the tree (7,484 of 7,984
  links inside one leaf) and repaired in ``shift`` to their own 12.5 ps
  margin. Before the ECO the flow had inserted 1,417 hold buffers after the
  tree, 491 and 32 in ``shift`` and 210 after global route (7,159, 85 and
  350 in ``full6``); the ECO added 8 in ``func`` and 2 in ``shift`` and
  rerouted without a pin-access stop.
* Clock tree: the balance took the skew at placement from 133.8 to 78.1 ps
  (mean +4.3 ps); routed, the skew fell by 20.9 ps at SS and 16.4 ps at FF,
  and the means moved +2.5 ps and −1.7 ps. The 60 ps aim is missed: the
  tree's fourth-level buffers stand near the ends of the strip and the
  middle's leaves hang on long wires (run record *Run tree2*).
* SRAM gates on buffers of their own: 5.8 to 8.3 ps of slew at their clock
  pins. Each SRAM stands within the window at both corners.
* Power fell by only 0.014 mW: the hold buffers' 0.57 mW went, and the clock
  network gained 0.33 mW (93 delay buffers of the balance, 16 SRAM gate
  buffers and 8 delay buffers ahead of them) and the registers 0.16 mW.

Not done
--------

The hold gap was not measured again on this run (it was on ``full7``, the
first routed run of the new tree).

``signoff run signoff/axc.toml --release -j 6`` on this build: **SIGNOFF
PASS**, 29 passed, ``record`` 23 of 23 (not applicable: ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults``). The gate slew's bad case
was changed afterwards (commit 324bfba) to slow the solver gate's net, and on
this build it then failed both bad copies as it should.
