Run int1: release 1.6's flow changes together, to global route
==============================================================

A build of commit 6ab21c7 from a clean clone with an empty build folder
(``make grt NUM_CORES=8``), the first with all of release 1.6's flow
changes together: the solver's multiply stage fenced for global placement
(run record *Run solver1*), the branch trees' BUFx12f roots and leaf
buffers without dummy loads and LVT taps (*Run power2*), and the clock
range on M6 and M7 (*Run trunk2*). It started at 04:03 UTC, reached the
tree step at 04:46 and the end of global route and its repair at 04:58.
Every figure is the flow's, on placement estimates up to the tree step and
global-route estimates after it.

Tree step
---------

=============================================  =========================  =========================
figure                                         ``t16`` (release 1.4's     ``int1``
                                               settings, no fence)
=============================================  =========================  =========================
``clk`` SS min / mean / max, skew (ps)         448.0 / 462.3 / 480.1,     441.4 / 456.9 / 469.5,
                                               32.0                       28.0
``clk`` FF min / mean / max, skew (ps)         308.4 / 318.1 / 334.3,     300.5 / 310.7 / 323.3,
                                               25.9                       22.8
``ring_clk`` SS mean, skew (ps)                176.6, 18.9                182.0, 26.8
hold buffers, func repair and shift step       921 + 422                  846 + 412 (1,258)
clock group estimate (mW)                      10.860                     8.467
SLVT cells in the clock network                166                        13
worst clock gate CLK slew at TT (ps)           30.7                       26.3
worst register clock slew at TT (ps)           47.3                       65.6
=============================================  =========================  =========================

The clock report passes at both corners, every SRAM within its window.
The clock network by item (``flow/tree_power.tcl``, mW): trunk 0.449,
builder roots 2.377, branch leaves 3.081, SRAM feeds 0.247, match stages
and delays 0.152, gate copies 0.055, ring tree 0.066, clock pins 2.020. At
the factor of run ``power2`` (0.803) the clock network reads 6.80 mW.

The worst register clock slew is an estimate on
``core_reset_ring_sync.first_stage``, clocked by the ring slave's leaf
buffer ``clkbuf_3_4__f_core_reset_ring_sync.clk`` at x 86.2 um, 84 um
from the flop at the west edge. Sign-off's limit is 60 ps at TT. The
timing ECO's clock round repairs clock pins above 50 ps at TT on sign-off's
extraction, but this estimate was not traced further here.

Global route
------------

No overflow after the extra iterations, 545,904 um of wire and 539,008
vias, with usage of 33.5 % on M2, 21.2 % on M3, 23.2 % on M4, 2.9 % on M5,
14.4 % on M6 and 0.7 % on M7. The router took the rule off one branch root
(``clknet_0_cov_engine.clock_gate.gated_clk_r1``, GRT-0273). The repair
after it inserted 15 buffers for 8 slew misses, ended setup at +20.091 ps
against its 20 ps margin (worst endpoint
``predictor.pairs[1].slicer.soft_value[11]``) and hold at +16.2 ps with 2
hold buffers.

Detailed route
--------------

``make route NUM_CORES=8 ROUTE_CORES=10`` and ``make final`` followed in
the same build (10 threads rather than the release's 14, since other runs
shared the machine). Detailed routing ended with 0 violations after
1 h 17 min, at a peak of 26.2 GB, with 679,856 vias.

The trunk layer check on the routed database (``5_route.odb``) reads 99.1 %
of the 13 trunk nets' 1,050.7 um and 99.9 % of the tap nets' 551.9 um on M6
and M7 under the rule, every net at 90.1 % or more (``clock_trunk_b1_1``,
with 5.1 um on M4), against 21.2 % in release 1.4. It still fails::

    trunk layers: FAIL clock_tap_4 has a patch 0.027 um wide on M6, not in the layer's width table

The router's patch, ``NEW M6 TAPER ( 304400 46864 ) RECT ( 27 -16 54 16 )``,
is 27 by 32 nm and abuts the east edge of the VIA67 landing at the end of a
32 nm M6 segment, so wire, landing and patch form one rectangle 1.809 um
long and 32 nm wide. The platform's deck, cut to its set-up and its M5, V5,
M6, V6 and M7 rules and run on 5 um windows of ``6_final.gds`` around the
patch and two unpatched trunk ends, drew no marker on the patch or its wire
(the only markers were on the supply grid's vias and an M5 wire cut by the
window's edge). Two copies of the patch, one standing alone and one moved
16 nm to bend the wire, raised M6.W.5 and M6.AUX.3. The check was at fault:
it took a patch's own shorter side as its width. It now judges a patch by
the rectangle that it forms with the net's own shapes on its layer, passes
on this database (99.1 % and 99.9 % as above), and fails on two new bad
copies, a patch that bends a trunk wire and one that stands alone. Of the
35 patches on M6 and M7 of the trunk and tap nets, 24 lie inside their
wire and 10 extend a wire end or a via landing, each merging into a
rectangle 32 nm wide. The deck's M6.W.4, M6.AUX.1, M6.AUX.2 and M6.AUX.4
have no code in the deck, and its rules below M5 were not run.

Sign-off's extraction, before the ECO
-------------------------------------

``signoff run signoff/axc.toml -D variant=base --only
parasitics,slack,clocks,power -j 8`` with its own ``--out`` on the routed
database (``base/6_final.odb``, before any timing ECO), then the clock report
and the power by group on its extraction and power table:

==========================================  =====================  =====================  ==============
figure                                      release 1.4 (signed    ``int1``, before the   aim
                                            off, run ``full12``)   ECO
==========================================  =====================  =====================  ==============
``clk`` SS min / mean / max, skew (ps)      429.9 / 445.2 /        385.2 / 402.1 /        mean 440,
                                            469.9, 40.0            419.3, 34.1            skew 45
``clk`` FF min / mean / max, skew (ps)      295.0 / 309.9 /        256.0 / 267.1 /        mean 295,
                                            331.0, 36.1            279.1, 23.2            skew 45
setup at SS, hold at FF (ps)                +10.2, +8.2            +23.9, +3.9            +20, +6
power: total, clock network (mW)            57.430, 9.108          54.841, 6.791          56.5, 8.2
hold buffers                                1,240                  1,260                  -
==========================================  =====================  =====================  ==============

``parasitics``, ``slack`` and ``power`` passed, and the clock report passes
at both corners, every SRAM in its window. ``clocks`` failed on the clock
slew at TT of three ring pins::

    fail slew/func/TT: 72.399 ps (at most 60), core_reset_ring_sync.first_stage$_DFF_PN0_/CLK; 3 of 8005 pins over

which is the ring leaf of the tree step above. Before the ECO the block
therefore misses only the hold margin that the ECO keeps (+3.9 against
+6 ps) and those three clock pins, both of which are the timing ECO's
work, so release 1.6's ECO will have nets to route. The mean insertion
landed within the trunk trial's range (409.3 and 274.2 ps expected, run
record *Run trunk2*).

Not done
--------

The timing ECO, the views, the rest of sign-off (``drc``, ``lvs``,
``routing`` among them) and the own checks other than the trunk layer
check, the clock report and the power by group did not run on this build.
The build ran at 10 threads for detailed routing, not the release's 14.
