Run trunk2: the clk trunk held on M6 and M7, a routed trial
===========================================================

In release 1.4 the router put the trunk of ``flow/clock_trunk.tcl`` mostly
on M4 (run record *Run full13*), and nothing held it on M6. This run chooses
the trunk's width and layers from the layers' resistance, picks a way to hold
the trunk there, and tries it on a routed trial of the release 1.6 RTL's
placement. The aims for release 1.6 are a mean ``clk`` insertion of at most
440 ps at SS and 295 ps at FF, with at most 45 ps of skew at both corners.

The trial started from a build of the current RTL up to placement (its
``3_place.odb``) and ran ``make cts NUM_CORES=4`` on it
(42 min 44 s, exit 0). Everything after the tree step ran by hand in scratch
sessions on 4 threads, as listed under Commands. The trial's databases and
logs are in the ``trial`` folder of the build (``/var/cache/axc-trunk``).

Width and layer
---------------

The resistance per micron comes from three sources: the flow's layer RC
(``flow/rc.tcl``, the platform's values), sign-off's extraction rules, and
the wire's physical cross-section. The extraction figures were read by
extracting one 63.36 um wire of each kind on an empty block with the same
rules file and cut resistances as sign-off:

==========================  ==================  ===================  ================
wire                        flow layer RC       sign-off extraction  physical, by
                            (ohm/um, fF/um)     (ohm/um)             width (ohm/um)
==========================  ==================  ===================  ================
M4, 24 nm                   20.3, 0.189         18.04                18.0
M6, 32 nm                   11.9, 0.176         11.88                11.9
M6, 160 nm                  (width from NDR)    11.91                2.38
M7, 32 nm                   12.5, 0.147         12.51                12.5
M7, 160 nm                  (width from NDR)    12.54                2.50
==========================  ==================  ===================  ================

The extraction rules hold one width a layer (32 nm on M6 and M7), so a
160 nm wire is extracted with the resistance of a 32 nm one (754.6 against
753.1 ohm for the 63.36 um wire), and its capacitance is the same as well
(6.04 against 6.03 fF alone over the substrate). A rule 160 nm wide would
therefore show nothing in sign-off's figures.

One trunk stage was then timed in OpenSTA: a BUFx16f in SLVT driving
63.36 um of wire into the next BUFx16f, in a chain of five, with the via
stacks at both ends. The capacitance per micron of a 32 nm wire (0.12 to
0.14 fF/um) is that of release 1.4's extracted trunk nets, and 0.185 fF/um
for 160 nm is an assumed plate term on top, not a figure of the rules:

==================================  ================  ================
wire of one stage                   SS stage (wire),  FF stage (wire),
                                    ps                ps
==================================  ================  ================
M4, 24 nm, release 1.4's layer      28.7 (7.3)        21.1 (7.3)
M5, the flow's clock estimate       29.9 (7.9)        22.0 (7.9)
M6, 32 nm at 64 nm spacing          26.3 (5.5)        18.8 (5.4)
M7, 32 nm at 64 nm spacing          26.1 (5.5)        18.7 (5.4)
M6, 160 nm, physical                24.3 (2.5)        16.0 (2.6)
M6, 160 nm, as sign-off extracts    26.3 (5.5)        18.8 (5.4)
==================================  ================  ================

Release 1.4's routed stages are slower than this model, since the router
added M5 detours and the extraction saw neighbours, but they show the same
order. Through sign-off's extraction (``scripts/trunk_trace.sh`` on its
final database with ``SS.spef`` and ``FF.spef``) the single-load stage on M6
(``clock_trunk_1`` to ``clock_trunk_2``) took 28.8 ps at SS and 21.1 ps at
FF, and the stages on M4 took 35.4 to 36.1 ps and 26.3 to 27.7 ps.

We keep the committed rule ``clock_trunk`` (minimum width, double spacing)
and put the trunk on M6 and M7. The layer alone gains 6 to 8 ps a stage at
SS in release 1.4's data. The wide rule's further 2 ps a stage would not be
seen by sign-off, and it would need bar vias of 160 nm on V5 and V6 (the
cut classes exist in the technology LEF, but no via is defined with them)
and 72 nm spacing.

Holding the trunk
-----------------

This OpenROAD has no per-net layer range: the global router's layers are set
for the whole block, for signals and for clocks
(``dbBlock::setMinLayerForClock``), and the clock range applies to every
``CLOCK`` net that has no register clock pin. With the corner's timing
loaded the router found 768 clock nets. Sorted by their loads, 767 of them
are 13 trunk nets, 8 tap nets, 199 inner nets of the branch trees (roots and
inner levels, with gates and buffers as loads) and 547 leaf nets.

A per-net attempt routed the 13 trunk nets again after a normal global route
(``global_route -start_incremental``, the clock range raised to M6-M7, one
load pin of each net disconnected and connected again,
``global_route -end_incremental``). It routed no net again and left the
guides as they were, so it was dropped. That session had no timing loaded.

The flow change is therefore the clock range itself:
``MIN_CLK_ROUTING_LAYER = M6`` in ``flow/config.mk``, which the floorplan
writes into the database through the platform's ``fastroute.tcl``. The rule
in ``flow/clock_trunk.tcl`` is unchanged.

Global route of the tree step's database
----------------------------------------

``pin_access`` and ``global_route`` with the flow's arguments, on the tree
step's ``4_cts.odb`` with the slow corner's timing loaded, once with the
clock range of release 1.4 (M4-M7) and once with M6-M7. Guide length counts
each guide's long side, so the pin stacks (the M1 to M3 columns, and M4 and
M5 with the raised range) appear as short lengths on every layer:

===============================  =========================  =========================
guides (um)                      clock range M4-M7          clock range M6-M7
===============================  =========================  =========================
13 trunk nets                    1,221.5: M4 898.9,         1,246.6: M6 1,043.7,
                                 M5 114.6, M6 151.6         M7 108.9
8 tap nets                       877.8: M4 387.6,           949.6: M6 409.8,
                                 M5 381.3, M6 14.8          M7 383.0
199 inner nets                   6,221.0: M4 2,761.7,       7,149.5: M4 586.5,
                                 M5 1,948.3, M6 33.6        M5 742.1, M6 2,644.8,
                                                            M7 1,698.6
547 leaf nets                    24,776.2                   24,821.2
block wire length                572,131 um                 575,636 um (+3,505)
block vias                       543,347                    545,029 (+1,682)
usage M2 / M3 / M4 / M5          33.9, 20.4, 26.3, 4.1 %    35.8, 21.3, 25.7, 3.0 %
usage M6 / M7                    17.3, 0.05 %               16.0, 0.73 %
overflow at the end              0                          0
router time                      24 s                       4 min 20 s
===============================  =========================  =========================

The cost falls on the inner nets: 928 um (15 %) more guide length, every pin
of them now a stack to M6, and a router that needed two rounds of extra
iterations to clear its overflow. In those rounds it took the rule off two
branch roots to relieve congestion::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_cov_engine.clock_gate.gated_clk_r5
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_solver.clock_gate.gated_clk_r2_1

The tap nets move to M6 and M7 too. The leaf nets stay on M2 and M3.

Detailed route of the trunk
---------------------------

From the M6-M7 guides, the 21 trunk and tap nets were routed in detail
alone: in a scratch copy every other signal net was removed (the cells, the
power grid and the pins stay as obstacles). The router and the extraction
took 15 min 28 s on 4 threads, at 9.5 GB peak, with markers 99, 2 and 0 by
iteration (76 of the first 99 on M6: 38 of metal spacing, 24 of end-of-line
keep-out). Its wire::

    Total wire length on LAYER M4 = 21 um, M5 = 14 um, M6 = 1312 um, M7 = 435 um
    Total number of vias = 596

The trunk layer check on this database (``trial/trunk_B.odb``) passes:

=================================================  ============  ============  =======
nets                                               length (um)   ruled on M6   share
                                                                 and M7 (um)
=================================================  ============  ============  =======
13 trunk nets, this trial                          1,037.8       1,037.3       100.0 %
8 tap nets, this trial                             585.0         575.6         98.4 %
13 trunk nets, release 1.4 (``base/6_final.odb``)  1,041.9       220.4         21.2 %
=================================================  ============  ============  =======

Lengths leave out the wire within 1 um of each cell on the net (the via
stacks at its pins). Every trunk net has 99.6 % or more of its own length
on M6 and M7.

Deck on the trunk's windows
---------------------------

The trial's routed DEF was streamed with the flow's ``do-gds-merged`` (flow
variant ``trunk_B`` of the trial folder), and a band of the layout covering
the 115 windows of 10 um (counted from the die's origin) that the trunk and
tap nets' wires cross was cut out with 2 um to spare. The flow's deck was
run on it in a run-time copy set to 4 threads. The whole deck did not finish
(it stood in its well rules after 10 minutes and was stopped), so the copy
that ran holds the deck's set-up and its rules from M4 up (M4 to M9, V3 to
V9). In the 115 windows:

====================  =======  ===============================================
rule                  markers  place
====================  =======  ===============================================
M6.W.*, M7.W.*        0
M6.S.*, M7.S.*        0
M6.AUX.3, M7.AUX.3    0        (the rules that forbid a bend on these layers)
V5.M6.*, V6.M7.*      0
V4.M5.AUX.2           25       two columns of cuts at x 267.28 and 391.43 um,
                               0.768 um apart, none at a trunk via
M8.S.8                1        power grid
M9.S.8                19       power grid
====================  =======  ===============================================

Outside those windows, in the band, the same rules and V5.M6.AUX.2 (3),
V6.M7.AUX.2 (28), V7.M8.AUX.2 (189) and V8.W.1 (36) marked the band's cut
edges and the grid. None of the 115 windows has a marker on a trunk wire.

Delay and insertion
-------------------

The trunk's and taps' nets were extracted from the routed trial as sign-off
extracts (the same rules and cut resistances) and read over placement
estimates for every other net of the tree step's database. On release 1.4
the same mix (its trunk nets from sign-off's ``SS.spef``, estimates
elsewhere) read a mean of 446.7 ps against sign-off's 445.2 ps.

Stage by stage, from one buffer's output to the next one's (ps):

============================  ===========  ===========  ===========  ===========
stage                         SS, r1.4     SS, M6       FF, r1.4     FF, M6
============================  ===========  ===========  ===========  ===========
root to trunk_1               31.0         25.3         23.3         18.0
trunk_1 to trunk_2            28.8         26.7         21.1         19.3
trunk_2 to trunk_3            36.1         26.6         27.7         19.1
trunk_3 to trunk_4            35.4         28.5         26.3         20.1
trunk_4 to b0_1               39.1         30.6         30.2         22.5
b0_1 to b0                    41.8         29.6         31.8         20.8
b0 to b00                     33.6         30.3         24.0         21.9
b00 to tap 0                  27.6         26.0         18.5         17.4
b11 to tap 7                  23.6         31.4         16.5         21.2
taps' outputs                 291.2 to     249.8 to     211.6 to     174.3 to
                              308.3        255.5        227.2        177.6
============================  ===========  ===========  ===========  ===========

The wire part of a full stage on M6 is 4.9 to 7.8 ps at SS, against 8.6 to
14.5 ps on release 1.4's M4. In this tree step ``clock_tap_7_buffer`` is a
BUFx24 in LVT, which makes its own stage the slowest.

The same was done for the trunk routed alone from the M4-M7 guides
(``trial/trunk_A.odb``: M4 1,162 um, M5 434 um, M6 163 um, 13.9 % of the
trunk on M6 and M7, the check fails). Its stages came out as fast as those
on M6 (24.9 to 29.8 ps at SS for the full stages), because alone on M4 its
nets were extracted with 92.0 fF against 112.0 fF on M6, for about the same
length (the cause of that gap was not traced). Release 1.4's routed trunk
had 143.5 fF. The +25 % row below is a plain bound on the missing
neighbours. The rows
marked "scaled" give the trial's nets that environment: the M4 route with
each net's capacitance of release 1.4, the M6 route with the ratio of its
one net that release 1.4 also routed on M6 (``clock_trunk_1``, 8.58 against
7.07 fF, x 1.21). They are an extrapolation, not a route:

=============================================  ===============  ===============
``clk`` registers (7,916), mean and skew, ps   SS               FF
=============================================  ===============  ===============
placement estimates only                       462.3            318.1
M4-M7 route alone, extracted                   396.1, 33.1      269.7, 26.3
M6-M7 route alone, extracted                   395.4, 34.6      264.7, 27.4
M6-M7 route, capacitance +25 %                 411.6            275.7
M4-M7 route, scaled to release 1.4             432.0, 32.7      295.4, 23.7
M6-M7 route, scaled x 1.21                     409.3, 34.8      274.2, 27.1
aim                                            440, 45          295, 45
=============================================  ===============  ===============

In every row the trunk and tap nets are extracted and every other net is
estimated. The taps' outputs at SS span 251.2 to 258.6 ps for the M4 route
alone, 283.1 to 291.2 ps scaled, and 262.4 to 267.9 ps for the M6 route
scaled.

So in this trial the layer gains almost nothing while the trunk has no
neighbours (0.7 ps at SS, 5.0 ps at FF), and the gain shows only once the
routed environment's capacitance is put back: 22.7 ps at SS and 21.2 ps at
FF on the scaled rows, with the M4 route then at the FF aim and the M6 route
19.5 ps inside it. The skew comes from placement estimates below the taps,
which read run ``full6``'s tree 30 ps wider than its extraction (run record
*Run trunk1*).

Trunk layer check
-----------------

``scripts/trunk_layers.sh DATABASE`` (``flow/trunk_layers.tcl``) reads each
trunk net (the output of a ``clock_trunk_*_buffer``) and tap net (of a
``clock_tap_*_buffer``) from a routed database, prints a table of lengths by
layer outside the via stacks and the totals, and fails when:

* less than 80 % of the trunk nets' length, or of any one trunk net's, lies
  on M6 or M7 under the net's own rule;
* any wire, patch or via landing of those nets is narrower or wider than an
  entry of its layer's width table (from the technology LEF);
* a net has no rule, no wire, a path under another rule, or a wire item that
  the check does not read;
* the database cannot be read, or it holds no trunk net.

``tests/cases/trunk_layers_bad/run.sh ROUTED.odb PLACED.odb`` first needs the
check to pass on the routed database, then makes bad copies of it through
DEF and odb and needs each to fail with its own message. On the trial's
database and placement it passed::

    moved_to_m4: trunk layers: FAIL clock_trunk_b1 has 53.4 % of its 129.2 um on M6 and M7 under its rule (at least 80 %)
    wide_m6: trunk layers: FAIL clock_trunk_b1 has a wire 0.064 um wide on M6 at (383.484, 46.544), not in the layer's width table
    virtual_wire: trunk layers: FAIL clock_trunk_1 has a wire item of kind 3 that this check does not read
    unreadable: Error: trunk_layers.tcl, 12 trunk layers: cannot read .../unreadable.odb: database file is not an OpenDB Database
    no_trunk: Error: trunk_layers.tcl, 78 trunk layers: no trunk net in .../no_trunk.odb
    trunk_layers_bad: PASS (the check failed on every bad copy)

One run of 64 um moved to M4 leaves the trunk as a whole at 94 %, so the
per-net limit is what catches it.

The rule is read from the wire's own paths. The timing ECO routes with the
trunk's rule taken off and puts it back on the net only, so on release
1.4's ``eco/6_final.odb`` no trunk path is under its rule and the check
fails (0.0 %), while on ``base/6_final.odb`` it reads 21.2 %.

Commands
--------

.. code-block:: text

   make cts NUM_CORES=4
   openroad -threads 4 trial/grt_methods2.tcl        # pin access, global route at M4-M7 and M6-M7
   openroad -threads 4 trial/trunk_route.tcl         # trunk and taps alone from grt_B and grt_A, detailed route, extraction
   bash scripts/trunk_layers.sh trial/trunk_B.odb
   bash tests/cases/trunk_layers_bad/run.sh trial/trunk_B.odb flow/results/asap7/axc/base/3_place.odb
   make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=trunk_B do-klayout_tech do-klayout do-gds-merged
   $PYTHON_EXE trial/drc_windows.py ... asap7_beol_threads4.lydrc   # band of the trunk's windows
   openroad trial/trace_mixed.tcl, trace_mixed2.tcl  # estimates, trunk SPEF over them (as routed, +25 %, scaled), SS and FF
   bash scripts/trunk_trace.sh eco/6_final.odb SS.spef slow (and FF.spef fast), release 1.4

Not done
--------

* The flow with ``MIN_CLK_ROUTING_LAYER = M6`` was not run: no floorplan,
  repair at global route, detailed route of the block, ECO, extraction or
  sign-off. The trial set the same clock range in its own session.
* The trunk was routed in detail without the block's other signal nets,
  so neither the router's effort next to them nor their coupling is known;
  the +25 % and scaled rows stand in for the coupling.
* The stage table's before column is release 1.4's routed trunk, on
  another placement. The trial's own M4 route ran alone, without the
  neighbours that made release 1.4's trunk slow, and the scaled rows that
  stand in for them are an extrapolation.
* Only the deck's rules from M4 up ran, on the windows of the M6-M7 route
  alone. Its front-end rules did not finish, and the M4 route was not
  checked.
* No per-net way to hold the trunk was found: the incremental reroute
  routed nothing, and guides written by hand were not tried. The whole clock
  range therefore carries the inner nets' cost above, with two branch roots
  losing their rule in global routing.
* The check leaves out wire within 1 um of every cell on a net, so a short
  run on a lower layer beside a buffer is not counted against the trunk.
* The check does not run in CI. ``make signoff`` runs it on the ECO's final
  database, where it fails for the reason above until the ECO keeps the rule
  on the trunk's paths.
