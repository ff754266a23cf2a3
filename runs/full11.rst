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

To learn early what the rest of sign-off makes of the new tree, the routed
database of this run, with the 21 buffers renamed by odb and nothing else
changed, was given to ``signoff run`` as a variant of its own, without the
ECO (see run ``full12``'s record for what it showed).
