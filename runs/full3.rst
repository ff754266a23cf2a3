Run full3: the release candidate, make signoff from a clean checkout
====================================================================

``make signoff NUM_CORES=8`` in a clean clone of commit 1a4b60b, with an
empty build folder, run end to end as one command (started 00:17 UTC). The
RTL is the one of that commit: the statistics read registered in the engine,
both clock-gate enables from one flop, packed arrays, and the hand-written
compressor trees. Every stage ran on 8 threads except detailed routing and
the ECO, which ran on 14.

Synthesis, floorplan and placement
----------------------------------

Synthesis gave 61,823 cells (61,807 standard cells and 16 macros), 15.7 %
SLVT (``scripts/vt_share.py``), against 60,613 and 13.1 % in run ``full1``.
The outline script now reads the netlist at 53 % as a core of 509.868 x
73.440 um, and the frozen core of 506.898 x 73.440 um was kept::

    Outline: the netlist at 53 % gives a core of 509.868 x 73.440 um
    Outline: frozen core 506.898 x 73.440 um

``flow/stations.tcl`` packed each pair's 127 station flops (62 request, 65
return) into its channel before global placement, which took 9 min 22 s
(5 min 38 s in ``full1``)::

    stations: pair 0, 127 flops in x 120.906 to 128.880 um, y 36.990 to 44.160 um
    ...
    stations: pair 7, 127 flops in x 438.966 to 446.960 um, y 36.990 to 44.160 um

Clock tree and repair
---------------------

The SRAM clock gates were hung on the register tree where each SRAM is
clocked with its station, −16.6 to +31.8 ps from the station's mean arrival
before repair. Repair after the tree (11 min 44 s) ended at 0.0 ps of setup
against its 20 ps margin and +15.3 ps of hold, with 7,159 hold buffers; the
hold step in ``shift`` added 85 for +16.0 ps.

Global route
------------

No overflow (M2 34.1 %, M3 20.8 %, M4 26.1 %, M6 18.4 % of capacity), 585 mm
of wire (537 mm in ``full1``; the packed stations add wire). Repair with
global-route parasitics started at −15.5 ps (the solver's divider) and ended
at +20.1 ps, its margin met, with 350 more hold buffers (17 min 49 s).

Detailed route and finish
-------------------------

Detailed routing (14 threads, 1 h 18 min, 28.3 GB) reached no violations::

    [INFO DRT-0199]   Number of violations = 21951.
    [INFO DRT-0199]   Number of violations = 3222.
    [INFO DRT-0199]   Number of violations = 2250.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 473463 um.
    Total number of vias = 712586.

Timing ECO
----------

``scripts/eco.sh`` read the routed database with sign-off's extraction at
both corners. Setup was met and hold missed on three scan paths::

    eco func: before
    worst slack max 12.1
    worst slack min -7.6
    0 |  0 |  0 |  0 | +0.0% | -7.562 | -7.562 | solver.words[9]$_SDFFE_PP0P_/SI
    final | 0 | 4 | 0 | +0.0% | 5.097 | 0.000 | bank[0].pair.return_out_data[41]$_DFF_P_/D
    eco func: 4 instances new, resized or moved; 8 nets to route again
    eco func: 19 nets routed without their non-default rule

The router went from 10 violations to 4, 1 and 0 in four iterations (about
25 min, 26 GB)::

    eco func: the router ends with 0 violations
    eco func: after (placement estimates on the changed nets, extraction on the rest)
    worst slack max 12.1
    worst slack min 5.1

Views
-----

``make views`` wrote the views from variant ``eco`` and read them back
(``scripts/check_views.sh``)::

    views check: func slow: clocks clk ring_clk, worst setup slack 11.9 ps, worst hold slack 27.1 ps
    views check: shift slow: clocks clk, worst setup slack 616.1 ps, worst hold slack 17.4 ps
    views check: func fast: clocks clk ring_clk, worst setup slack 192.1 ps, worst hold slack 5.1 ps
    views check: shift fast: clocks clk, worst setup slack 853.1 ps, worst hold slack 5.1 ps
    views check: PASS

Sign-off
--------

The whole ``signoff run signoff/axc.toml --record`` of ``make signoff``
(32 min) ended::

    FAIL  crossings    6 of 7 items passed
      fail unlisted/shift: 8 crossings with no [[crossing]] entry: ring_rst_n (asynchronous)
           to ring_reset_sync.synced_reset_n (clk), rst_n (asynchronous) to core_reset_sync.synced_reset_n (clk)
    FAIL  electrical   9 of 13 items passed
      fail slew/func/SS: 13 pins over; worst place6243/A 0.3362 ns (at most 0.32)
      fail slew/func/FF: 44 pins over; worst _085059_/B 0.335 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    FAIL  clocks       11 of 13 items passed
      fail slew/func/TT: 110.16 ps (at most 60), solver.scan_pipe[2]$_SDFF_PP0_/CLK; 6 of 8004 pins over
    PASS  rtl          6 of 6 items passed
    SIGNOFF FAIL axc (not signed off): 25 passed; failed: crossings, clocks, electrical;
           not applicable: frozen, antenna, rebuilt, levels, faults, record

(``electrical`` and ``clocks`` fail alike in ``shift``.) Both earlier misses
are gone: ``slack`` passes in every mode and corner (setup +11.9 ps at SS,
hold +5.1 ps at FF), and ``rtl`` pairs every register, output and SRAM input.
Main figures: power 56.2 mW on the bench workload (28.0 mW in the SRAMs,
7.3 mW in the clock network), static IR drop 1.30 % (9.1 mV), 473 mm of
signal wire, no router violation, DRC without violation (44,999 markers in
rules that stock blocks break too), LVS clean, coverage 98.9 % of lines and
98.7 % of branches, mutants 96.7 % and 95 %, 69,215 placed cells, 56.0 %
utilization, clock skew 109 ps and port-register skew 78 ps at SS.

The three failures:

* ``crossings``: with ``scan_en`` free in ``shift``, the reset pins reach
  their synchronizers' functional inputs there too, and the reset entry was
  for ``func`` only. A reset entry for ``shift`` now stands in
  ``signoff/axc.toml`` with its reason.
* ``clocks``: the six flops sit on ``net8807``, which a BUFx16f
  (``wire8820``) drives from a leaf of the solver's gated clock. The flow's
  wire repair after the tree put it there (and ``wire8819`` on ``clk``
  itself); no repair of clock slew follows it.
* ``electrical``: a few long nets read up to 16 ps over the 0.32 ns limit in
  the extraction. The flow repairs slew on estimates, and the ECO stage only
  repairs setup and hold.

The last two are on ``signoff/pending`` with these causes. A fix needs
another pass of the flow (slew margin in repair, no wire buffers on clock
nets) or a slew round in the ECO stage, which did not fit in this run.

Own checks
----------

``scripts/full_checks.py`` passed the floorplan check, the SLVT share
(9.4 % of the final netlist), the clock reports at both corners and the hold
classes. Two checks stopped on the script, not on the design: the scan shift
check found no chain list in variant ``eco`` (``scripts/eco.sh`` now copies
it) and the pin order check had no output folder (``scripts/full_checks.py``
now makes it). Both were then run by hand on the same build: the pin order
check passed (269 pins, west 170, east 99), and so did the scan shift of all
eight chains through the final netlist (7,994 scan flops; chains 0 and 1 of
1,000 flops, 2 to 7 of 999, which invert). The views' bad-input check, the
four-state run and the update at three taps (31,296 ns) passed in
``make signoff``, which closed with ``signoff: 8 passed, 3 failed`` after
3 h 57 min (exit 2).

Clock at SS with sign-off's extraction (``scripts/clock_report.sh``):

==============================  ======================  ======================
figure                          ``full1``               ``full3``
==============================  ======================  ======================
``clk`` registers, min / mean   419.9 / 454.9 / 515.6   391.4 / 425.7 / 510.0
/ max (ps)
``clk`` skew                    95.7 ps                 118.6 ps
``dm_*`` registers from mean    +14.4 ps                −1.9 ps
SRAMs from their stations       +0.0 to +54.3 ps        −17.9 to +49.1 ps
==============================  ======================  ======================

Hold buffers by class (``scripts/hold_classes.sh`` on the final databases):

=============  =========  =========
class          ``full1``  ``full3``
=============  =========  =========
SRAM inputs    1,812      1,172
stations       90         172
scan shift     5,040      5,530
loop           665        839
crossings      51         65
other          51         120
all            7,709      7,898
=============  =========  =========

The SRAM-input class fell by a third with the stations in their channels;
the scan-shift and loop classes grew with the hold margin (16 ps, against
15) and the wider skew, so the total did not fall.

Sign-off again, and the release run
-----------------------------------

With the ``shift`` reset entry and the two slew misses on the pending list,
a second whole ``signoff run signoff/axc.toml --record`` on the same build
(commit 6ee2bd9's configuration, 38 min beside the release run) gave::

    PASS  crossings    8 of 8 items passed
    OPEN  electrical   9 of 13 items passed
    OPEN  clocks       11 of 13 items passed
    SIGNOFF OPEN axc (not signed off): 26 passed; open: clocks, electrical

and wrote ``runs/signoff.csv``. ``signoff run signoff/axc.toml --release`` on
the same build, run beside it, gave::

    PASS  record       23 of 23 items passed
    SIGNOFF FAIL axc (not signed off): 27 passed; failed: clocks, electrical

So the release candidate is not signed off. What was not run: a second pass
of the flow with a slew fix, and the DRC deck outside the windows that
sign-off draws.
