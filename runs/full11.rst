Run full11: spares and the clock trunk routed clean, stopped at the ECO's extraction
===================================================================================

``make signoff`` from a clean checkout of commit 909f44b (run ``full10``'s
flow with the trunk's nets on a rule of double spacing only), with an empty
build folder and an empty HOME, on 8 threads and 14 for detailed routing.
It ended after 61 minutes, in the ECO stage, with ``make`` exit 2.

Up to the routed database every stage passed. The tree step and the repairs
inserted 831 hold buffers after the tree, 335 and 23 in ``shift`` and 25 at
global route, 1,214 in all against 2,043 at the same point in run
``full9``. Global routing had no overflow (569,090 um), and detailed routing
cleared its markers in seven iterations, 30 minutes on 14 threads::

    full11: 23407 3275 2072 56 4 4 0

The ECO begins with sign-off's extraction of the routed database, whose
``parasitics`` check failed at every corner::

    fail SS: 21 of 63700 loaded nets have no or partial parasitics (unrouted or open?): clock_tap_7, clock_tap_6, clock_tap_5, clock_tap_4, clock_tap_3 and 16 more

The 21 nets are the trunk's and the taps' nets. Their SPEF sections are
complete (every pin on the resistor network), but each net had the name of
the buffer that drives it, and the timer's SPEF reader took the net's nodes
(``clock_tap_7:63``) for pins of the instance ``clock_tap_7``
(``STA-1652 pin clock_tap_7:63 not found``), which left the nets partly
annotated. The trunk's buffers now carry the suffix ``_buffer`` (commit
d72244c), and run ``full12`` started from a clean checkout of that commit.

Sign-off on the routed database, without the ECO
------------------------------------------------

To learn early what the rest of sign-off makes of the new tree, the routed
database of this run, with the 21 buffers renamed by odb and nothing else
changed, was given to ``signoff run signoff/axc.toml -D variant=probe`` (a
scratch variant holding that database, its GDS and the synthesized
netlist), without the ECO. It gave SIGNOFF FAIL with 26 checks passed,
``equiv``, ``structure``, ``lvs``, ``clocks``, ``gatesim`` and ``power``
among them (the gate copies and the spares need no entry), and three
failed:

* ``electrical``: 19 pins over the 0.32 ns slew limit at SS, on a NAND2x1
  driving 86 um and a BUFx10 driving 100 loads; the ECO's slew round
  repairs such pins (31 pins in run ``full9``);
* ``slack``: one hold miss of 4.8 ps at SS, from ``scan_in[7]`` to the first
  flop of its chain, which the ECO's hold round repairs;
* ``record``: power 57.428 mW against the recorded 56.227 mW, and wire
  length 462,260 um against 484,030 um, both beyond 2 %.

The clock report on the same database with sign-off's extraction:

.. code-block:: text

   clock report: clk, all registers   7915 pins  min  427.3  mean  443.4  max  467.8  skew   40.5 ps   (SS)
   clock report: clk, all registers   7915 pins  min  294.3  mean  308.4  max  329.2  skew   34.9 ps   (FF)
   clock report: 16 SRAMs, from their stations: earliest -21.5 ps, latest -2.9 ps (SS)
   clock report: 16 SRAMs, from their stations: earliest -20.6 ps, latest -8.6 ps (FF)

So the skew met its aim of 60 ps at both corners, routed, but the mean
came out 11.6 ps later than release 1.3's at SS and 23.3 ps at FF, where
the placement estimate had read it earlier (trial t5 of *Run trunk1*). The
power table by group puts the rise in the clock network (9.106 mW against
7.680 mW): the tree builder, run on 34 branch nets, gave each its own root
and fan-out buffers (104 BUFx24 and 314 leaf BUFx16f, against 16 and 248 in
run ``full9``).
