Run eco2: the timing ECO on run full1, routed clean
===================================================

Flow variant ``eco2``, made by ``scripts/eco.sh`` and ``flow/eco.tcl`` from
the routed database of run ``full1`` (variant ``base``, ``6_final.odb``) with
sign-off's extraction of that database, ``SS.spef`` read at the slow corner
and ``FF.spef`` at the fast one. 5 threads for the whole round, with the
setup margin at 2 ps (since raised to 10 ps). The shift constraints in this
session did not matter, since the round reads ``flow/axc_flow.sdc``.

Cause of the earlier failure
----------------------------

The 55 markers that the ``full1`` round left were all between the 23 clock
trunk nets that carry the tree builder's non-default rule (double spacing)
and the M1 or M2 rails. We compared the trunk wiring of ``base`` and of that
round in the DEF. The router had rerouted the pin access of trunks far from
any changed cell, and vias that it had not moved came back without their
``TAPER`` flag, so it had read the routed pin access under the double-spacing
rule and found it broken next to the rails. Pin access beside a rail cannot
meet double spacing, so those markers never cleared.

The round now takes the rule off the trunk nets for the detailed route and
puts it back afterwards. Their routed wires keep double spacing, so under the
default rule they are clean.

Result
------

The repair was as before: 10 cells resized (one up, nine to SLVT, among them
the flop ``solver.stat_index[1]``) and 11 hold buffers, 21 cells in all and
52 nets rerouted. The router started on 223 violations and had none after
its third iteration. The first iteration had no M1 marker, where the
``full1`` round had 15. No pin without access (DRT-1231) stopped it::

    [INFO DRT-0199]   Number of violations = 223.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    eco func: the router ends with 0 violations

All 23 trunk nets have the same geometry as in ``base``. The router wrote
them again and marked their segments as default-rule wiring (``TAPER``).

=================================  =============  ==============  =========
item                               full1 (base)   eco2 estimate   eco2
                                                                  sign-off
=================================  =============  ==============  =========
setup, ``func`` SS (ps)            −14.9 (8)      +4.1            −1.7 (2)
hold, ``func`` FF (ps)             −0.5 (1)       +4.1            +4.1
router violations                  0              -               0
=================================  =============  ==============  =========

The sign-off column comes from ``signoff run signoff/axc.toml --only slack
-D variant=eco2 -j 4``::

    fail setup/func/SS: -0.001663 ns (at least 0), smp_valid to predictor.active[2][79]$_SDFFCE_PN0P_/D; 2 of 17461 endpoints miss
    figures: period_ns=0.889 setup_slack_ns=-0.001663 hold_slack_ns=0.004109

The new worst path runs from ``smp_valid`` through two fanout buffers that
the placement repair had inserted (``place5441``, ``place5440``). The round's
own estimate put this group at +4.1 ps. Its changed nets are estimated from
placement, and that estimate read about 6 ps better than sign-off's
extraction of the routed result. So the setup margin of the round is now
10 ps. That value has not been run.

The round took 88 minutes on 5 threads (the detailed route 70 minutes of it,
pin access 13), with a peak of 25.9 GB. The flow's final report and GDS took
another 10 minutes.

Not checked
-----------

* The stage's failure on router violations was not seen to fail, because
  no run has left violations since it was added.
* The pass-through was run only with both repairs switched off
  (``ECO_SETUP=0 ECO_HOLD=0``, variant ``eco3``, since removed). Its
  ``6_final.odb``, ``.gds``, ``.def``, ``.v``, ``.spef`` and ``.sdc`` were
  byte-identical to those of ``base``. No database without a miss was run.
* Only ``slack`` was run on ``eco2``. The layout checks (``routing``,
  ``drc``, ``lvs``) were not run on it.
