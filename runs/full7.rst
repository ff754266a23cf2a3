Run full7: the new tree routed, and an ECO that did not converge
================================================================

``make signoff`` in a build folder that held run ``full6``'s stages, with the
flow of commit 08875e7 (the committed ``flow/config.mk`` differs from the one
that ran only in a comment). The flow settings had changed, so synthesis,
floorplan and placement ran again, and placement came out byte for byte as
``full6``'s. The tree step, ``shift`` hold, global route and detailed route
ran on 8 and 14 threads, and the timing ECO stopped in its first round, so
views, sign-off and the own checks did not run. The figures below are
sign-off's extraction of the routed database before the ECO (the ECO's own
extraction, ``signoff/eco_parasitics``), read with the project's reports.

Hold buffers
------------

=====================================  ===========  ==========
step                                   ``full6``    ``full7``
=====================================  ===========  ==========
repair after the tree (``func``)       7,159        1,610
``shift`` hold                         85           474
repair after global route              350          417
before the ECO                         7,594        2,501
=====================================  ===========  ==========

With the scan links false in ``func`` and repaired to 12.5 ps in ``shift``,
the scan links carry 316 of the 2,501 buffers (on their worst paths). Global
route had no overflow, and detailed routing ended at 0 violations after 32
minutes (27.9 GB).

Clock tree
----------

From ``scripts/clock_report.sh`` with sign-off's extraction:

=================================  =======================  =======================
figure                             SS                       FF
=================================  =======================  =======================
``clk``, 7,915 registers           391.6 / 429.6 / 497.7    251.1 / 284.2 / 346.9
``clk`` skew                       106.1 ps (110.7)         95.8 ps (101.3)
SRAMs from their stations          −37.4 to +39.3 ps        −33.0 to +27.2 ps
=================================  =======================  =======================

The figures in parentheses are ``full6``'s. The mean insertion moved by
+3.9 ps at SS and −0.9 ps at FF. The SRAM window failed on
``bank[2].pair.east_sram.macro`` at both corners: its gate's buffer was fed
from ``clknet_3_5_0_clk_regs`` over a 200 um reach, and the extraction read
it about 40 ps later than the placement estimate had. Every SRAM gate's clock
pin read 6.5 to 12.9 ps of slew at TT (up to 140.6 ps in ``full6``); the
covariance engine's gate read 62.8 ps (61.7 ps in ``full6``), on a BUFx16f
94 um away, so ``scripts/gate_clock_slew.sh`` failed on 1 of 19 gates.

Hold gap on the new tree
------------------------

``scripts/hold_gap.sh`` on this run's global-route database against the
routed database and its extraction at FF (compare run record *Run full6 hold
gap*):

===================================  =====  =======  =======  ==========  ======
class                                count  gap p95  gap p99  near p99    buffered
===================================  =====  =======  =======  ==========  ======
scan links inside one leaf           7,484  2.8      5.3      2.8         2
scan links between leaves            502    8.5      15.3     13.8        177
SRAM inputs                          1,184  25.6     30.5     37.4        920
loop                                 4,917  4.2      8.9      6.6         598
stations                             1,016  13.6     18.8     7.6         359
===================================  =====  =======  =======  ==========  ======

"Near" is over the endpoints that the flow estimated under 26 ps. The
reordered chains keep 7,484 of 7,986 links inside a leaf, and the in-leaf
links' near gap (2.8 ps at the 99th percentile) supports the 12.5 ps margin
within 0.3 ps. The SRAM inputs' gap grew from 19.0 to 30.5 ps with the SRAM
clocks' estimate error, and the worst hold before the ECO was −18.3 ps, on an
SRAM input.

Setup
-----

The worst setup slack at SS was +1.4 ps (+12.1 ps in ``full6`` at the same
point), from ``cov_engine.product_sum[219]`` to ``cov_engine.high_carry[6]``:
the launch clock arrives 67.2 ps after the capture clock (33.1 ps back from
reconvergence), and the launching SDFHx1 drives 29.2 fF with 238.8 ps of
slew.

The ECO
-------

The ``func`` round moved 16 register clock pins to other leaves, added 14
slew buffers and 50 hold buffers and upsized one flop. Detailed routing then
stopped on pins without access (DRT-1231) on the SE pins of
``solver.registers[108]`` and ``cov_engine.product_carry[155]``, two cells
that the round had not changed. Clearing the nets of those cells and routing
again, three times, ended at 846 markers (409 shorts), unchanged over the
last eight iterations, and the ECO stopped. Commit e134936 replaces that
retry: on DRT-1231 every signal wire but the clock trunks' is taken up and
the block is routed again.

Changes for the next run (commit 14c60f0): the SRAM gates' buffers are fed
within 80 um through up to three delay buffers, and the buffer that drives a
functional clock gate alone is upsized.
