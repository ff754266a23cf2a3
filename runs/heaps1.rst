Run heaps1: hand-written compressor trees at placement
======================================================

The generated compressor trees of the prediction loop were replaced by
hand-written word-level 3:2 and 4:2 stages (``axc_predictor_csa``,
``axc_predictor_csa42``), with the sample, negate and tap words compressed
early and joined at the third level of stage A. The new RTL (the predictor
of commit 1f21775, the other units as in run ``full1``) was synthesized and
placed in flow variant ``h2b`` with the flow settings of run ``full1``, on 4
threads. Its trees were proved equal to the generated ones by
``tests/equiv/heaps.sh`` (all eight comparisons, 54 s).

Slack of the decision loop at the slow corner, ideal clock, placement
parasitics, against run ``full1``'s placed database:

==================================  ==================  ==================
path                                ``full1``           ``h2b``
==================================  ==================  ==================
stage A (predictor registers to     +131.8 ps           +93.7 ps
``stage_a``)
stage B (``stage_a`` to predictor   +9.5 ps             +19.9 ps
registers), the loop's worst
block worst setup                   −8.5 ps             +11.1 ps
predictor flops                     1,991               1,955
synthesized cells, area             60,613, 18,907.8    62,475, 19,065.6
                                    um²                 um²
placed core cells, area             64,721, 8,728.6     66,529, 8,884.1
                                    um²                 um²
==================================  ==================  ==================

Stage A is about two XOR delays deeper than the generated tree and loses
38 ps, but stays far above stage B, which gains 10 ps from the smaller stage
A register. The 1,862 more cells are the predictor's, since the rest of the
RTL was unchanged; a synthesis of each module alone puts most of them in the
tap trees (98 cells a pair at two taps).

A first placement in variant ``h2`` with the station fences of an earlier
trial of run ``tree1`` stopped in detailed placement (DPL-0036, 504
instances outside any fence), so its figures are not used; the stations are
now packed and held rather than fenced.
