Run full17: release 1.7, not completed
======================================

``make signoff`` from a clean clone of commit f7601c3 (the update control's
arming mend and the three-tap update check) with an empty build folder and
an empty HOME, on 8 threads (14 for detailed routing and the timing ECO),
in ``/work/f17``. It started at 23:12 UTC and stopped in the timing ECO's
functional round with exit 2. Two later attempts resumed the same build at
commits 715f224 and 37a1ef8, whose changes touch only ``flow/eco.tcl``, so
``make`` kept every stage up to the routed database (inputs unchanged) and
ran the ECO again; both were stopped by hand when the router had stalled.
No sign-off run, release run or own check was made on a final database, and
release 1.7 is not built.

Flow to the routed database
---------------------------

Synthesis took 2.4 min, global placement 4 min, the tree step 9 min and
global routing 7 min on this machine. Global routing left no overflow, at
setup +20.6 ps after its repair (the flow's estimate, with a margin of
20 ps) and hold +16.0 ps after the shift step. Detailed routing took
26.7 min on 14 threads at a peak of 27.1 GB, with 21,488, 3,057, 2,039, 74,
5 and 0 violations in its six iterations.

Timing ECO
----------

Sign-off's extraction of the routed database read setup -0.4 ps at SS,
hold +7.0 ps at FF and 120 load pins over the 320 ps signal slew limit.
The misses are the loads of four nets driven by the flow's placement
buffers (``place5233`` BUFx10 with 115 loads, ``place5457`` BUFx10 with 88,
``place5215`` BUFx6f with 66, ``place5819`` BUFx5 with 64), up to 341.6 ps,
and one net of one load at 321.6 ps. The rounds::

    eco func: 120 pins over their slew limit, 0 over their capacitance limit
    eco func: after the slew round, 0 pins over their slew limit, 0 clock pins over 50.0 ps at the typical corner
    eco func: 13 instances new, resized or moved; 26 nets to route again
    eco func: routing stopped on pins without access (Pin cov_engine.sums_low\[116\]$_SDFFE_PP0P_/SE does not have access point); 63280 nets lose their wires and the block is routed again
    eco func: the router ends with 76 violations

The slew round put eight BUFx24 on eight nets, the four among them, and the
hold round added five hold buffers. The router then stopped on the SE pin
of an untouched flop, whose net (``net7769``, 16 loads) no change reached
and beside which no cell within 4 um moved, and the whole-block route that
follows it stalled at 76 markers from its 25th iteration to its 64th.

========  =====================================  =========================================
commit    change of ``flow/eco.tcl``             outcome of the functional round
========  =====================================  =========================================
f7601c3   none (release 1.6's ECO)               DRT-1231 on the same pin; whole-block
                                                 route stalled at 76 markers
715f224   buffers at BUFx12f or smaller, one     DRT-1231 on the same pin; whole-block
          free site beside each new cell         route stalled at 82 markers (stopped at
                                                 its 50th iteration)
37a1ef8   the named pins' nets cleared and the   ``net7769`` cleared; the route from the
          changed nets routed again first        incremental guides (21,500 markers in its
                                                 first iteration) stalled at 82 from its
                                                 fifth iteration (stopped at its 12th)
========  =====================================  =========================================

Of the 82 markers of the last attempt (42 end-of-line keep-outs, 32
shorts, 5 end-of-line spacings and three others), 51 name one of the nets
that the new buffers drive, and 64 lie within 12 um of a new slew buffer;
the flow's own 27 BUFx24, placed before routing, route clean. The cause is
taken to be the new buffers' nets in the dense covariance engine area among
locked cells, not the buffers' size, since BUFx12f with free sites stalled
as BUFx24 did. It is not proven.

A probe on the routed database in the ECO's session (a copy of the ECO
script up to its first report, not committed) swapped the four nets'
drivers to their SLVT twins: the worst slew fell only from 341.6 to
339.3 ps, so the slew is set by the wires and the loads, not the drivers,
and setup rose from -0.4 to +12.1 ps.

What follows
------------

The four nets are the kind that runs ``int1`` and ``full16`` showed (two
95-load nets at 348 ps), which the flow's estimate reads at about half of
sign-off's slew. A trial that lets the flow split nets of more than 32
loads before routing (``set_max_fanout 32`` in the flow's constraints) is
trial ``fan1`` (run record *Trial fan1*): its ECO found 4 slew misses and
routed clean.
