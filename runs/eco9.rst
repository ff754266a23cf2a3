Run eco9: the changed-nets ECO on run int1's routed build
==========================================================

The timing ECO of commit a30af50 (``flow/eco.tcl``, ``scripts/eco.sh``,
``scripts/eco_route.sh``) on a copy of run ``int1``'s routed database
(``base/6_final.odb``) and sign-off's extraction of it, functional round,
route tool on 8 threads.

Repair
------

Sign-off's extraction gave the round three things to mend: hold +3.9 ps
(under the 6 ps that the block keeps), 79 pins over the 0.32 ns signal
slew limit, and the three ring clock pins at 72.4 ps at TT::

    eco func: 79 pins over their slew limit, 0 over their capacitance limit
    eco func: 3 clock pins over 60.0 ps of slew at the typical corner
    eco func: 0 clock pins moved to another leaf, 1 clock buffers inserted
    eco func: after the slew round, 0 pins over their slew limit, 0 clock pins over 50.0 ps at the typical corner
    eco func: 12 cells placed, 23 nets changed and 33 nets over their pins

The slew round split high-fanout nets (four new nets of 18 to 86 pins) and
rewired 244 loads. The estimate after the round read setup +23.9 ps and hold
+10.4 ps.

Route
-----

Each round routes the list from the input in the scratch session, splices
and compares the result, and runs the router's checker on the spliced
database. Held nets without a rule that share a checker marker with a
routed net join the next round's list.

=====  =====  ==============  ===============  ==================================
round  nets   router markers  checker markers  time (route, splice, check)
=====  =====  ==============  ===============  ==================================
1      56     0               37               18.6, 3.2, 5.0 min
2      89     0               35               16.9, 3.3, 3.7 min
3      115    -               -                stopped during the route
=====  =====  ==============  ===============  ==================================

Every router round ended clean and every splice and comparison passed. The
checker's markers were mostly corner spacing (33 of 37 in round 1, 26 of
35 in round 2, on M2 to M4), the rest end-of-line keep-out and spacing. In
the one we traced, on M3 at (40.014, 17.597) um, a patch of ``net6829``
reaches down to the top of the held ``_005597_``'s via landing, 18 nm to
its side. The platform's deck (its M1 to M4 and V1 to V3 rules, run on
3 um windows of round 2's spliced database streamed as the flow streams
it) flags each of the 26 corner spacing markers of round 2 with M2.S.6 or
M3.S.6, the 20 nm corner-to-corner rule, at 18.0 to 19.7 nm, and none in
three windows without a marker. They are real violations. Adding the held net to
the list moved the markers to the next held neighbours, so the count did
not fall, and the trial was stopped in round 3.

A second trial routed the spliced database of round 2 in one session with
every net regular and its wire in place (``detailed_route`` on the whole
block, five iterations). The router's first iteration worked through the
whole die (30 % after ten minutes, 20 GB) and was stopped.

What it shows
-------------

The list growth does not converge: at about 0.4 to 0.6 checker markers a
routed net, each round finds as many corners against held wires as the last.
The route tool cannot carry an ECO of this size. Release 1.6 therefore
moves the repairs that the ECO made here ahead of routing (runs ``leaf1``
and ``leaf2``): the far ring registers get their own leaf buffer at the
tree step, links between leaves keep more hold, and the repair after global
routing keeps a slew margin. The ECO stays in the flow and passes the
database through when sign-off's extraction shows nothing to repair.

Not done
--------

The shift round, fill, the final report and sign-off did not run on this
trial. The full-block route trial was not run to its end, so whether it
keeps the held wires is not known.
