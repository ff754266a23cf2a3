Release 1.2: the figures that later changes are measured against
================================================================

Release 1.2 is run ``full6`` (recorded at commit aa56e3a), whose build folder
was made by ``make signoff`` of commit f0fb288 on the build folder of run
``full5``. The hand-off is ``eco/6_final.odb`` with its netlist and SPEF, and
sign-off judged it with its own extraction at SS, TT and FF. We measured the
figures below again from that build folder, which is kept read-only at
``/var/cache/axc-full5``, so that a later change can be set beside them.

What was run
------------

Every report read ``flow/results/asap7/axc/eco/6_final.odb`` of that build on
4 threads, and each ended with its PASS or DONE line. The hold, clock and
gate slew reports were run as committed at 69818bc, because the working tree
held uncommitted edits to the clock and gate slew reports. The power report
is new with this record. Nothing was built, routed or signed off again.

* ``scripts/hold_classes.sh`` on the database.
* ``scripts/clock_report.sh`` with sign-off's extraction, ``SS.spef`` at
  ``slow`` and ``FF.spef`` at ``fast``.
* ``scripts/gate_clock_slew.sh`` with sign-off's ``TT.spef``, once at its
  default limit of 60 ps and once with ``GATE_SLEW_LIMIT=0``, so that all 19
  gates are listed.
* ``scripts/power_groups.sh`` with sign-off's per-instance power table of the
  bench workload at TT (``signoff/axc/power/instances.tsv``) and
  ``signoff/axc/report.json``.
* ``placed_cells`` and ``cell_area_um2`` read from that ``report.json``.

Figures
-------

===============================================  ===================================  ==============================
figure (run ``full6``)                           value                                source
===============================================  ===================================  ==============================
hold buffers                                     7,944                                ``scripts/hold_classes.sh``
hold buffers, scan shift                         5,548                                ``scripts/hold_classes.sh``
hold buffers, SRAM inputs                        1,174                                ``scripts/hold_classes.sh``
hold buffers, loop                               840                                  ``scripts/hold_classes.sh``
hold buffers, stations                           182                                  ``scripts/hold_classes.sh``
hold buffers, other                              120                                  ``scripts/hold_classes.sh``
hold buffers, crossings                          80                                   ``scripts/hold_classes.sh``
``clk`` insertion at SS, 7,915 register pins     391.5 / 425.8 / 502.2 ps             ``scripts/clock_report.sh``
``clk`` skew at SS                               110.7 ps                             ``scripts/clock_report.sh``
``clk`` insertion at FF, 7,915 register pins     253.2 / 285.1 / 354.6 ps             ``scripts/clock_report.sh``
``clk`` skew at FF                               101.3 ps                             ``scripts/clock_report.sh``
``ring_clk`` at SS, 89 register pins             161.5 / 165.3 / 176.5 ps, skew 15.0  ``scripts/clock_report.sh``
``ring_clk`` at FF, 89 register pins             96.3 / 99.6 / 108.4 ps, skew 12.1    ``scripts/clock_report.sh``
SRAM clock from its station, SS                  −17.9 to +49.2 ps                    ``scripts/clock_report.sh``
SRAM clock from its station, FF                  −19.9 to +36.8 ps                    ``scripts/clock_report.sh``
clock gates over 60 ps of clock-pin slew at TT   13 of 19, worst 140.6 ps             ``scripts/gate_clock_slew.sh``
power, bench workload                            56.190 mW                            ``scripts/power_groups.sh``
power, clock network (746 instances)             7.300 mW, 13.0 %                     ``scripts/power_groups.sh``
power, registers (8,004)                         10.824 mW, 19.3 %                    ``scripts/power_groups.sh``
power, hold buffers (7,944)                      0.828 mW, 1.5 %                      ``scripts/power_groups.sh``
power, SRAMs (16), library                       4.041 mW, 7.2 %                      ``scripts/power_groups.sh``
power, SRAMs, allowance of 16 × 1.5 mW           24.000 mW, 42.7 %                    ``scripts/power_groups.sh``
power, other logic (52,575)                      9.197 mW, 16.4 %                     ``scripts/power_groups.sh``
placed cells                                     69,269                               ``report.json``
cell area (no fill, decaps, taps)                9,460.2 um²                          ``report.json``
===============================================  ===================================  ==============================

Insertion is given as min / mean / max over the register clock pins, and an
SRAM's clock is measured against the mean arrival of its station, the
registers that drive its inputs or take its outputs.

The power table that sign-off writes holds the 16 SRAMs with their library
power only. Its ``power_mw`` adds 1.5 mW for each SRAM, the ``macro_mw`` of
the ``[power]`` section of ``signoff/axc.toml``, so the report adds the same
allowance and its total, 56.1897 mW, equals ``power_mw``. The allowance is a
figure of the configuration and not of the workload. The split of the rest
is internal 19.851 mW, switching 10.106 mW and leakage 2.233 mW. The clock
network counts 300 dummy loads of the tree builder (``clkload*``), and its
7.300 mW matches sign-off's own ``clock_power_mw``. The 107,165 fill, decap
and tap cells draw nothing in the table.

SRAM clock arrival
------------------

=================================  ========  ===========  ========  ===========
SRAM                               SS (ps)   station SS   FF (ps)   station FF
=================================  ========  ===========  ========  ===========
``bank[0].pair.east_sram.macro``   471.4     +10.3        325.2     +3.0
``bank[0].pair.west_sram.macro``   471.6     +10.5        325.4     +3.3
``bank[1].pair.east_sram.macro``   496.4     +29.3        332.1     +7.5
``bank[1].pair.west_sram.macro``   466.4     −0.7         316.5     −8.2
``bank[2].pair.east_sram.macro``   460.0     +4.5         311.4     −2.6
``bank[2].pair.west_sram.macro``   460.7     +5.2         311.9     −2.1
``bank[3].pair.east_sram.macro``   423.8     −7.1         278.9     −13.6
``bank[3].pair.west_sram.macro``   429.9     −1.0         281.1     −11.3
``bank[4].pair.east_sram.macro``   408.8     +7.1         271.3     +3.7
``bank[4].pair.west_sram.macro``   417.7     +16.0        273.0     +5.4
``bank[5].pair.east_sram.macro``   441.3     +23.6        294.3     +10.0
``bank[5].pair.west_sram.macro``   401.3     −16.5        264.4     −19.9
``bank[6].pair.east_sram.macro``   390.2     −17.9        253.9     −17.1
``bank[6].pair.west_sram.macro``   457.3     +49.2        307.8     +36.8
``bank[7].pair.east_sram.macro``   436.5     +15.3        288.8     +5.5
``bank[7].pair.west_sram.macro``   437.0     +15.7        289.0     +5.8
=================================  ========  ===========  ========  ===========

Each station has 126 registers. No SRAM is clocked more than 50 ps ahead of
its station, the clock report's bar, at either corner.

Clock-pin slew of the clock gates at TT
---------------------------------------

=============================================  ==========  =========================
clock gate                                     slew (ps)   clock net
=============================================  ==========  =========================
``bank[0].pair.east_sram.clock_gate.gate``     140.6       ``clknet_4_6_0_clk_regs``
``bank[0].pair.west_sram.clock_gate.gate``     140.2       ``clknet_4_6_0_clk_regs``
``bank[1].pair.west_sram.clock_gate.gate``     112.0       ``clknet_4_12_0_clk_regs``
``bank[2].pair.west_sram.clock_gate.gate``     103.8       ``clknet_4_13_0_clk_regs``
``bank[2].pair.east_sram.clock_gate.gate``     103.6       ``clknet_4_13_0_clk_regs``
``bank[6].pair.west_sram.clock_gate.gate``     92.5        ``clknet_4_15_0_clk_regs``
``bank[5].pair.east_sram.clock_gate.gate``     70.7        ``clknet_4_8_0_clk_regs``
``bank[1].pair.east_sram.clock_gate.gate``     64.3        ``clknet_leaf_128_clk_regs``
``bank[4].pair.east_sram.clock_gate.gate``     62.7        ``clknet_3_5_0_clk_regs``
``bank[7].pair.east_sram.clock_gate.gate``     61.7        ``clknet_4_8_0_clk_regs``
``cov_engine.clock_gate.gate``                 61.7        ``clknet_1_1_0_clk``
``solver.clock_gate.gate``                     61.5        ``clknet_1_0_0_clk``
``bank[7].pair.west_sram.clock_gate.gate``     61.0        ``clknet_4_8_0_clk_regs``
``bank[5].pair.west_sram.clock_gate.gate``     48.0        ``clknet_3_5_0_clk_regs``
``bank[3].pair.west_sram.clock_gate.gate``     41.6        ``clknet_4_15_0_clk_regs``
``bank[3].pair.east_sram.clock_gate.gate``     30.0        ``clknet_4_14_0_clk_regs``
``bank[6].pair.east_sram.clock_gate.gate``     29.8        ``clknet_3_5_0_clk_regs``
``bank[4].pair.west_sram.clock_gate.gate``     23.1        ``clknet_4_14_0_clk_regs``
``predictor.shadow_gate.gate``                 18.7        ``delaynet_1_clk``
=============================================  ==========  =========================

Sign-off does not judge these pins. The 13 gates above 60 ps are open, as in
the record of run ``full6``.

Not measured here
-----------------

* Slacks, signal slew, IR drop, wire and DRC were not measured again. They
  are sign-off's figures in the record of run ``full6``, section "Sign-off
  and own checks".
* The power report reads sign-off's table and does not compute power. The
  activity and the SRAM allowance are sign-off's.
