Run full18: release 1.7
=======================

``make signoff NUM_CORES=8 ROUTE_CORES=14`` from a clean clone of commit
cfcf3f3 with an empty build folder and an empty HOME, run end to end as one
command, on a checkout that did not change while it ran (``/work/f18``),
with ``signoff run signoff/axc.toml --release`` on its build beside the own
checks. It started at 06:15 UTC and ended at 08:21 UTC (2 h 6 min). Commit
cfcf3f3 holds the RTL mend of the override case (32f4220), the flow's
fanout limit of 32 loads (36a3812), the timing ECO's changes of run
``full17`` and trial ``fan1`` (715f224, 37a1ef8, 01ca55a) and the removal
of a clock tap that clocks nothing (cfcf3f3).

The sign-off run with ``--record`` gave::

    SIGNOFF PASS axc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make`` ended with exit 0::

    signoff: 28 passed, 0 failed

that is the sign-off run and all 27 own checks, among them the trunk layer
check (1,001.6 of the trunk nets' 1,007.3 um, 99.4 %, and 554.2 of the tap
nets' 555.8 um, 99.7 %, on M6 and M7 under the rule), the rule wiring through
the ECO (80 nets, 2,333 shapes under their rules before and after), the LEF
pins against release 1.4's, the spare check (91 complete modules), the
update at three taps (``update_ns`` 31,296.0, limit 36,000) and the
placed-cell digest, committed as ``eco/release_1.7_placed.sha256``. The
release run, with its own ``--out`` on 6 threads, gave::

    SIGNOFF PASS axc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hold buffers number 1,246 named ``hold*`` (SRAM inputs 576, loop 347, scan
shift 245, crossings 44, other 24, stations 10), and 21 ``scan_tap_hold_*``
delay buffers of scan links between taps (92 links). The 32 clock gates'
clock pins read 24.3 ps at worst at TT. The SLVT share is 10.0 % of 63,374
cells, and 13 of the 734 cells that drive clock nets are SLVT, the trunk's
BUFx16f stages (a query of the final database). Power by group: clock
network 6.852 mW, registers 10.816 mW, hold buffers 0.175 mW, other logic
8.935 mW, SRAMs 4.041 mW and the 24 mW allowance.

Flow
----

Synthesis took 3.4 min, global placement 6.2 min, the tree step 10.6 min and
global routing 10.4 min. The tree step's trunk printed::

    clock trunk: 8 taps at a pitch of 63.36 um, 21 trunk buffers
    clock trunk: solver.clock_gate.gate on taps 4 5 6, 4 copies (6:776 5:691 4:145 7:6)
    clock trunk: predictor.shadow_gate.gate on taps 0, 0 copies (0:288)
    clock trunk: cov_engine.clock_gate.gate on taps 1 2 3 4 5, 9 copies (1:125 3:1061 2:716 4:762 5:144)
    clock trunk: taps without loads removed: 7

so tap 7 and its net are gone, which run ``full17`` and trial ``fan1`` had
left with their driver alone. The tree step's hold repair added 840
buffers and ended at +10.6 ps of hold in its estimate after the hook. Global
routing left no overflow (16.5 % of the resources used), at setup +20.1 ps
and hold +16.0 ps after its repair (8 buffers, 109 resized, 2 hold
buffers). Detailed routing took 37.7 min on 14 threads at a peak of
27.5 GB, with 22,205, 3,093, 2,279, 90, 1, 1 and 0 violations in its seven
iterations and 683,835 vias.

Timing ECO
----------

Sign-off's extraction of the routed database read setup +22.9 ps at SS,
hold +7.4 ps at FF, no signal pin over the 0.32 ns slew limit and no clock
pin over 60 ps at TT, so both rounds passed the database through::

    eco func: 0 pins over their slew limit, 0 over their capacitance limit
    eco func: 0 clock pins over 60.0 ps of slew at the typical corner
    eco func: no setup miss, no hold slack under 6.0 ps, no slew or clock slew miss, nothing to repair; the database passes through unchanged
    eco shift: no setup miss, no hold slack under 6.0 ps, no slew or clock slew miss, nothing to repair; the database passes through unchanged

The slew misses of run ``full17`` (120 pins on four placement-buffer nets of
64 to 115 loads) did not recur; trial ``fan1`` had shown that the flow's
fanout limit splits such nets. The ECO's changes for a pin without access and for a ruled net without wiring
did not run in this build, since the ECO routed nothing.

Sign-off
--------

=====================================  ========================  ========================
figure                                 release 1.6 (``full16``)  release 1.7 (``full18``)
=====================================  ========================  ========================
synthesized cells, placed cells        61,832, 63,388            61,823, 63,374
cell area, utilization (sign-off)      9,065.3 um², 55.0 %       8,948.0 um², 54.6 %
``clk`` SS min / mean / max, skew      384.6 / 401.1 / 415.0,    379.9 / 405.2 / 423.1,
                                       30.4 ps                   43.3 ps
``clk`` FF mean, skew                  266.1, 20.2 ps            268.9, 27.2 ps
setup SS ``func`` / ``shift``          +22.8 / +413.5 ps         +22.9 / +823.4 ps
hold FF ``func`` / ``shift``           +10.0 / +10.0 ps          +7.4 / +7.4 ps
power, bench workload                  54.843 mW                 54.819 mW
  clock network                        6.792 mW                  6.852 mW
  registers (sequential)               10.853 mW                 10.816 mW
static IR drop                         1.51 % (10.5 mV)          1.25 % (8.78 mV)
wire length, vias                      438,569 um, 679,920       444,562 um, 683,835
wire on M6, M7                         51,846 um, 1,759 um       52,108 um, 1,686 um
DRC (stock-class markers)              0 (45,984)                0 (44,916)
=====================================  ========================  ========================

The clock report passes at both corners with every SRAM within its window
(-21.0 to -2.1 ps from its station at SS). Coverage is 98.9 % of lines and
98.7 % of branches; the mutant draws catch 29 of 30 and 19 of 20, with
``capture.return_is_readback`` and ``solver.ratio_fits`` surviving as
before. Release 1.6's aims are met: mean insertion 405.2 and 268.9 ps
(aims 440 and 295 ps), skew 43.3 and 27.2 ps (45 ps), clock network
6.852 mW (8.2 mW), total 54.819 mW (56.5 mW), setup +22.9 ps (+20 ps) and
hold +7.4 ps in both modes (+6 ps). The SS skew is 13 ps wider than
release 1.6's; its cause was not traced.

Worst setup paths
-----------------

The worst 10 ``clk`` setup endpoints at SS in ``func`` on sign-off's
extraction (``flow/path_report.tcl`` on the final database, one path an
endpoint) fall in three classes, the covariance engine's multiplier (3),
the solver's divider (2) and the frame port (5):

======  =================================  ========================================
slack   startpoint                         endpoint
======  =================================  ========================================
+22.9   ``cov_engine.operand_a[11]``       ``cov_engine.product_sum[21]``
+27.7   ``cov_engine.operand_a[11]``       ``cov_engine.product_carry[22]``
+32.7   ``solver.ratio_address[0]``        ``solver.divider.magnitude[26]``
+34.4   ``cov_engine.operand_a[11]``       ``cov_engine.product_sum[20]``
+37.5   ``solver.ratio_address[0]``        ``solver.divider.magnitude[27]``
+38.1   ``smp_frame`` (port)               ``predictor.active[197]``
+38.8   ``smp_frame`` (port)               ``predictor.active[212]``
+39.4   ``smp_frame`` (port)               ``predictor.active[199]``
+40.0   ``smp_frame`` (port)               ``predictor.active[193]``
+40.2   ``smp_frame`` (port)               ``predictor.active[194]``
======  =================================  ========================================

Hand-off tables
---------------

The pin and chain tables (``doc/integration_pins.inc``), the clock table
(``doc/integration_clocks.inc``) and the bus plan's tables
(``doc/bus_plan_tables.inc``) were written from this run's final database by
the commands under *Alien-crosstalk canceller: integration notes*, section
Refreshing the figures. The layout picture is ``full18_layout.png``
(``flow/routed_image.py`` on the final GDS).
