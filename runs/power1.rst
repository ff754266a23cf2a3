Run power1: smaller roots for the branch trees
==============================================

A trial of the tree step on the placement of run ``full13`` (release 1.4's
flow inputs, its ``3_place.odb`` and ``3_place.sdc``), in the flow's own
environment (``do-cts``, flow variant ``pw1``) on 3 threads, with one
setting changed: the tree builder's root buffer below the taps
(``-root_buf`` in ``CTS_ARGS``) is BUFx12f in place of BUFx24. The baseline
is ``full13``'s own tree step on the same placement. The shift-mode hold
step, routing and sign-off did not run on the trial.

Cause
-----

Release 1.4's clock network took 9.108 mW at sign-off against 7.680 mW in
release 1.3 (run record *Run full12*). The tree builder runs on the 34 nets
below the taps and starts each of them with its root buffer, so the tree
step of ``full13`` drives the clock nets with 148 BUFx24 (release 1.3's
single tree had 16). A net below a tap has at most 400 registers
(``AXC_CLOCK_NET_SINKS``) and stands within one region of 63 um, so a
BUFx24 there drives a few leaf buffers over short wires.

Figures
-------

Arrivals from ``flow/clock_report.tcl`` on each ``4_cts.odb`` with placement
estimates; clock-driving cells and power from ``flow/tree_power.tcl`` (TT,
placement estimates, OpenSTA's default activities, so the figures rank the
two trees and are not sign-off's power); hold buffers from the step's own
repair (``RSZ-0032`` in ``4_1_cts.log``):

======================================  =========================  =========================
figure                                  ``full13`` (BUFx24 roots)  ``pw1`` (BUFx12f roots)
======================================  =========================  =========================
``clk`` SS min / mean / max, skew       452.7 / 465.7 / 480.8,     449.2 / 461.5 / 473.9,
                                        28.1 ps                    24.7 ps
``clk`` FF min / mean / max, skew       310.7 / 321.2 / 335.8,     305.6 / 315.6 / 326.7,
                                        25.1 ps                    21.0 ps
SRAMs from their stations, SS / FF      −20.2 to −3.2 /            −20.3 to −2.1 /
                                        −18.1 to −8.3 ps           −14.6 to −6.5 ps
clock-driving cells: BUFx24, BUFx12f,   148, 16, 454, 96           0, 164, 454, 116
BUFx16f (LVT), BUFx4f
delay match rounds, branches (SS)       412.3 to 460.0,            390.5 to 453.9,
                                        446.1 to 467.8 ps          442.1 to 463.0 ps
hold buffers of the tree step           831                        943
worst hold after the step's repair      +15.70 ps                  +14.68 ps
power, group Clock (estimate)           11.34 mW                   10.57 mW
power, total (estimate)                 222.9 mW                   222.4 mW
tree step time (``4_1_cts``)            18 min on 8 threads        40 min on 3 threads
======================================  =========================  =========================

What it shows
-------------

The smaller roots cut the clock group's estimated power by 0.77 mW (6.8 %)
and took nothing from the tree: the mean arrives 4.2 ps earlier at SS and
5.6 ps earlier at FF, the skew is 3.4 and 4.1 ps smaller, and every SRAM
stays in its window. The step added 112 more hold buffers (943 against 831);
at release 1.4's 0.15 uW a buffer (0.184 mW for 1,240 at sign-off) they cost
about 0.02 mW.

Not done
--------

- The trial was not routed, and sign-off's power did not run on it, so its
  saving at sign-off is not known; at the estimate's 0.77 mW release 1.4's
  57.430 mW would fall to about 56.7 mW, still above the 56.19 mW aim.
- The shift-mode hold step did not run, so the hold buffers of that step
  are not counted.
- The change is not in the flow: release 1.4 keeps BUFx24 roots.
