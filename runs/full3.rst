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
