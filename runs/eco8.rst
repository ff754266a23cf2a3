Run eco8: a timing ECO that routes only the nets it changes
===========================================================

Trials of the timing ECO rewritten for release 1.6 on a copy of release
1.4's routed build (run ``full15``'s ``base`` variant and sign-off's
extraction of it), functional round only, on 3 and then 6 threads.

Cause
-----

Release 1.4's timing ECO destroys the touched nets' wires, takes the
non-default rule off every net and routes the whole block again in its own
session, and on a pin without access it reroutes every signal net. The
router then writes every net, the trunk's and the branch roots' too, under
the default rule: against the routed database, 85 of the 89 nets with a rule
lose all their wiring under it (1,782 shapes to none, ``scripts/ndr_keep.py``),
and the trunk layer check reads 0.0 % of the trunk under its rule on the
ECO's database (run record *Run trunk2*).

Change
------

``flow/eco.tcl`` now repairs and legalizes as before and writes the
unrouted changes and the list of changed nets (the nets of new, resized or
moved cells, the old and new nets of rewired pins, the nets of removed
cells and the clock nets that the clock round touched, special nets left
out). ``scripts/eco.sh`` hands the list to ``scripts/eco_route.sh``, the
changed-nets route tool of release 1.5 (scratch session from the DEF, every
other net special, splice back, DEF comparison), then fills and writes the
final report and GDS. The whole-block reroute is gone.

Trials
------

The repair repeats release 1.4's own functional round: 20 new buffers
(15 BUFx2, 3 BUFx6f, 2 BUFx24), one threshold swap and 194 loads moved to
new nets, with the round's estimate going from setup +7.7 to +11.6 ps, hold
−3.3 to +10.2 ps and 24 slew misses to none.

==========  ===========  ======================================================
trial       nets routed  result
==========  ===========  ======================================================
changed1    40           router 176, 24, 4, 4, then 1 violation to iteration
                         19: a short between new buffer ``hold9966/Y`` and
                         the held M2 wire of ``_032855_``; stopped at 32 min
changed2    86 (the 40   also the nets whose M1 or M2 wires cross a new
            and 46)      cell's pins: router 6 to 11 violations to iteration
                         27 against held neighbours; stopped at 58 min
changed3    86, 90, 92   each round adds the held nets without a rule that
                         share a router marker with a listed net, 10
                         iterations a round: rounds ended at 11, 5 and 0
                         router markers (18 to 21 min and 11.6 GB each), the
                         splice and the DEF comparison passed, but the
                         checker on the whole database then found 97 markers
                         on the rerouted nets (94 corner spacing on M2 to M4
                         against held wires, which the router does not check
                         against held shapes); round 4, with keep-outs at
                         those corners, stood at 31 violations after 6
                         iterations and was stopped
==========  ===========  ======================================================

No net with a rule was ever added to the list, and no marker lay between a
rerouted net and a net with a rule. In the route tool's own test
(``tests/cases/eco_route/run.sh`` on release 1.4's ECO database) the tiled
check of changed2's version found 2 markers after its first round, 1 after
the second and none after the third, and every bad case failed as it
should.

What it shows
-------------

Held wires keep every ruled net's wiring, but the router cannot see corner
spacing against them, so a round that ends clean in the router can still
fail the checker. The next step is to treat a held net without a rule that
appears in a checker marker like one in a router marker, adding it to the
list, with more rounds allowed (about six). At 18 to 20 minutes a round that
is 1.5 to 2 hours for one ECO round.

Not done
--------

- No round converged, so the shift round, the re-extraction, fill, the
  final report and GDS, the rule check on an ECO's final DEF and sign-off
  did not run on the new ECO.
- The repair's slacks are the ECO's estimates on the changed nets.
- The trials ran at 3 and 6 threads, and the router's result repeats only
  at one count.
- The route tool of trial changed3 (list growth, iteration cap, a scratch
  session cut to 3 um around the listed nets) failed the tool's own test:
  in its round-trip case a listed net's routing differed from the scratch
  session's. That version is not in the flow; the flow keeps the tool of
  changed2 (tiled check) and release 1.4's ECO. The ECO and tool of
  changed3 are kept on branch ``wip/eco-changed-nets``.
