Run eco10: the timing ECO in one session, rule wiring given back
=================================================================

The timing ECO of commit ae0081c (``flow/eco.tcl``, ``scripts/eco.sh``) on a
copy of run ``int1``'s routed database and sign-off's extraction of it, the
same start as run ``eco9``, on 8 threads.

Change
------

The round routes in the repair's own session, as release 1.4 did: the
changed cells' nets lose their wires, the global router guides them, and
the detailed router routes them with every other net in place as a routed
net. The nets with a rule lose it for the route. Each round writes the
routing of every net before and after the router, gives each net with a
rule whose geometry the router kept its routing from before back, under its
rule, stops if the router moved one, and lists the nets whose routing
changed.

Result
------

The repair was run ``eco9``'s (12 new cells among them one clock buffer,
23 changed nets)::

    eco func: 85 nets routed without their non-default rule
    eco func: the router ends with 0 violations
    eco func: 28 nets rerouted, 85 nets given their routing under their rule back
    eco: func round: repaired, 28 nets rerouted

The router's first iteration left 210 violations, the next 7 and 4, and
the fourth none, in 31.5 minutes on 8 threads at a peak of 27.6 GB (pin
access and the first two iterations visit the whole block). The 28 rerouted nets are the 23 changed ones and five neighbours.
On the round's final database:

::

    ndr keep: 85 nets with a rule, 2611 shapes under their rules before, 2611 after; 0 nets with a rule only after
    ndr keep: PASS
    trunk layers: total trunk nets   1050.7 um,   1041.7 um ruled on M6 and M7 (99.1 %)
    trunk layers: PASS

against 85 of 89 nets without any wiring under their rule after release
1.4's ECO (run ``eco8``).

Not done
--------

Sign-off did not run on this database. The shift round's result is in the
build but was not read here.
