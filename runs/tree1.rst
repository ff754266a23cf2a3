Run tree1: a faster tree, SRAMs clocked with their stations, stations in their channels
=======================================================================================

Trials on the netlist of run ``full1`` (its synthesized results and
floorplan, copied from variant ``base``), against the hold buffers and the
clock figures of that run. Flow variants in ``build/flow``:

========  ================================================================
variant   what ran
========  ================================================================
``h4t``   the tree builder alone on ``full1``'s placement, with the SRAM
          gates hung, for several settings; no repair
``h4b``   ``full1``'s placement; the new tree, the SRAM gates matched to
          their stations, 20 ps margins; clock tree, repair and ``shift``
          hold (stopped before global route)
``h4c``   as ``h4b`` with a hold margin of 16 ps
``h4a``   all of it from ``full1``'s floorplan: stations packed in their
          channels, placement, the tree, repair, ``shift`` hold and global
          route
========  ================================================================

Each ran on 3 threads (two at a time), with the settings and scripts as
committed with this record; only ``h4c`` overrides ``HOLD_SLACK_MARGIN`` on
the command line. Detailed routing and sign-off were not run.

Clock tree
----------

Clock insertion and skew of ``clk`` at SS in ``func``, placement estimates
(``scripts/clock_report.sh``); ``full1`` routed is sign-off's extraction:

=================================  ======================  =========  ===============
database                           insertion (ps)          skew (ps)  SRAMs from
                                   min / mean / max                   stations (ps)
=================================  ======================  =========  ===============
``full1``, tree and repair         460.4 / 490.0 / 574.4   114.0      −12.7 to +51.5
``full1``, routed (extracted)      419.9 / 454.9 / 515.6   95.7       +0.0 to +54.3
``h4t``, new tree, no repair       387.9 / 422.1 / 483.2   95.3       −1.9 to +53.5
``h4b``, tree and repair           394.8 / 423.7 / 506.9   112.1      −43.2 to +44.1
``h4a``, tree and repair           374.5 / 422.4 / 513.8   139.3      −23.0 to +27.0
=================================  ======================  =========  ===============

The ``h4t`` row has the SRAM gates hung as before (one level above the
nearest flop's leaf). Matching each gate to its station's mean arrival then
gave −25.8 to +23.4 ps in ``h4b`` and −21.9 to +25.3 ps in ``h4a`` when it
ran; repair and legalization moved those to the figures above. In ``h4a``
the east port registers (``dm_*``) sit +20.0 ps from the mean (+35.0 in
``full1``). The tree's mean insertion fell by 68 ps; the skew did not fall
after repair.

Placement estimates on M5 read ``full1``'s routed tree 35 ps above its
extraction (and 85 ps above with the mean RC of the layers the clock routed
on), so ``set_wire_rc -clock -layer M5`` stays.

Stations
--------

Station flops between their pair's macros, from ``flow/station_report.tcl``:

====  ==============  =====================  =====================  ===================
pair  channel x (um)  ``full1`` request,     ``h4a`` request,       ``h4a`` median x, y
                      return in channel      return in channel      request; return (um)
====  ==============  =====================  =====================  ===================
0     118.9 to 130.9  53 of 62, 65 of 65     62 of 62, 65 of 65     124.3, 42.3; 124.3, 37.9
1     164.3 to 176.3  27 of 62, 56 of 65     62 of 62, 65 of 65     169.5, 42.3; 169.7, 37.9
2     209.8 to 221.8  39 of 62, 24 of 65     62 of 62, 65 of 65     215.2, 42.3; 215.2, 37.9
3     255.2 to 267.2  45 of 62, 37 of 65     62 of 62, 65 of 65     260.7, 42.3; 260.7, 38.7
4     300.6 to 312.6  2 of 62, 58 of 65      62 of 62, 65 of 65     306.2, 42.3; 306.2, 38.7
5     346.1 to 358.1  1 of 62, 62 of 65      62 of 62, 65 of 65     351.6, 42.3; 351.6, 38.7
6     391.5 to 403.5  3 of 62, 0 of 65       62 of 62, 65 of 65     397.0, 42.3; 397.0, 38.7
7     437.0 to 449.0  34 of 62, 0 of 65      62 of 62, 65 of 65     442.4, 42.3; 442.4, 38.7
====  ==============  =====================  =====================  ===================

The first ``h4a`` placement used exclusive fences: the global placer left
15,266 cells over the macros (169 in ``full1``) and the station flops in
clumps just outside the fences, and detailed placement was stopped after
8 minutes twice (once with the fences, once with the flops moved into them).
With the flops packed and held FIRM, detailed placement took 81 s, nothing
stood over a macro, and ``scripts/check_floorplan.py`` was clean. The cost
is wirelength: 393.6 mm legalized against 346.7 mm in ``full1`` (+13.5 %),
and global placement took 14 minutes against 6.

Hold buffers
------------

Hold buffers by class (``scripts/hold_classes.sh``) after the tree and its
repair. ``full1`` and ``h4a``/``h4b`` include the ``shift`` hold step; ``h4c``
was stopped before it, so it has no crossing buffers.

==============  =========  =========  =========  =========
class           ``full1``  ``h4b``    ``h4c``    ``h4a``
hold margin     15 ps      20 ps      16 ps      20 ps,
                                                 16 ps in
                                                 ``shift``
==============  =========  =========  =========  =========
scan shift      4,683      8,245      5,627      7,379
SRAM inputs     1,752      1,250      1,284      723
loop            586        896        834        1,063
stations        80         102        81         174
crossings       51         100        0          94
other           41         76         63         51
all             7,193      10,669     7,889      9,484
==============  =========  =========  =========  =========

The SRAM inputs fell by 27 % with the gates matched to their stations
(``h4c``), and by 59 % with the stations in their channels as well
(``h4a``; pair 6 from 108 to 18 buffers, pair 4 from 183 to 30). Every other
class rose. Between ``h4b`` and ``h4c`` only the margin differs, and 4 ps
of it cost 2,780 buffers, most on the scan links. Against ``full1``,
``h4c`` still has 944 more scan buffers and 248 more on loops for one more
picosecond of margin, so the new tree seems to cost hold on short paths,
but the tree and the margin were not tried apart.

Flow figures after the tree and repair: ``h4b`` setup met at its 20 ps
margin, hold +9.3 ps; ``h4c`` setup met, hold +5.2 ps; ``h4a`` setup met,
hold −56.0 ps on scan links that repair in ``func`` could not mend
(RSZ-0064), which the ``shift`` step then took from −56.0 to +16.1 ps with
554 buffers. The tree step took 25 to 29 minutes on 3 threads, against
8 minutes on 8 in ``full1``, most of it in hold repair.

What failed or is unchecked
---------------------------

* Global route of ``h4a`` (``do-5_1_grt``, with the 16 ps hold margin) was
  still running when this record was written; its figures are not in it.
  No variant was routed in detail or signed off, so the margins are untried
  at sign-off.
* ``h4a`` repaired after the tree with a 20 ps hold margin and its ``shift``
  step with 16 ps, because the setting changed while it ran.
* The skew after repair (112 to 139 ps) is no better than ``full1``'s
  (114 ps), and the scan and loop classes rose. Whether the tree or the
  margin causes it was not separated (a run with the stock tree settings at
  16 ps would tell).
* A trunk of our own was not built, because the skew of the new tree is
  local to neighbouring leaves and not along the strip.
* The SRAM gates are matched to their stations once, before repair, and
  repair and legalization move them by up to 20 ps afterwards.
* The classes follow each buffer to its first registers and take the first
  class that fits, so a buffer shared by two kinds of path counts once.
  ``loop`` means that the register is among its own startpoints, not that
  the hold-critical path is the loop.
