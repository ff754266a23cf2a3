Trial fan1: nets of more than 32 loads split by the flow
========================================================

``make signoff`` at 8 threads (14 for detailed routing and the ECO) from a
clean clone of 7a33a54 with one change on a branch of its own (cf5bd7a):
``set_max_fanout 32`` in the flow's constraints (``flow/axc_flow.sdc``), so
that the flow's repair splits nets of more than 32 loads. Empty build folder
and HOME, started at 02:44 UTC. The same change is commit 36a3812 on main.

Flow
----

The repair after placement found one fanout miss and put 315 buffers on 4
nets. No signal net of the database after global routing has more than 40
pins (run ``full17``: 236). Global routing left no overflow, at setup
+20.1 ps and hold +16.1 ps after its repair. Detailed routing took 31.2 min
on 14 threads at a peak of 26.9 GB, with 22,105, 3,145, 2,316, 63, 5, 5
and 0 violations.

Timing ECO
----------

Sign-off's extraction of the routed database read setup +32.8 ps at SS,
hold +3.7 ps at FF and 4 load pins over the signal slew limit (run
``full17``: -0.4 ps, +7.0 ps and 120 pins). The functional round resized
one flop and added 5 slew buffers (BUFx6f to BUFx12) and 7 hold buffers::

    eco func: 13 instances new, resized or moved; 26 nets to route again
    eco func: routing stopped on pins without access (Pin cov_engine.product_carry\[106\]$_DFF_P_/SE does not have access point); their nets (net8842) lose their wires and the changed nets are routed again
    eco func: the router ends with 0 violations

The route from the incremental guides went from 21,898 markers to 0 in
seven iterations (25.3 min). The session then crashed (signal 11 in
``dbWire::destroy``) while it gave the ruled nets their wiring back:
``clock_tap_7`` carries a rule and holds its driver alone, so it has no
wire, and the ECO destroyed the missing one. Commit 01ca55a passes such a
net over. ``make`` ended with exit 2 at 04:41, so no sign-off, release run
or own check ran on a final database.

Found
-----

* The untouched flops' SE pins stop the ECO's first route in both builds
  of this RTL (``cov_engine.sums_low[116]`` in ``full17``,
  ``cov_engine.product_carry[106]`` here). Clearing the pin's net and
  routing the changed nets again converged here.
* ``clock_tap_7`` has no load in this trial and in run ``full17``'s routed
  database, so the trunk layer check, which fails on a trunk or tap net that
  is not routed, will fail on such a build.  The cause is not
  traced.
