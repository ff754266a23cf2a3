Runs
====

Each row is one flow run of the whole block, at the slow corner (SS 0.63 V
100 C) for setup and the fast corner for hold, with the clock at 889 ps, 27 ps
of setup and 8 ps of hold uncertainty, and 5 % derates. Before routing the
parasitics are the flow's estimates, so the slacks are the flow's and not
sign-off's. Area is the standard-cell and macro area that OpenROAD reports.

==========  ========  =======================  ==========  ==========  ========  ========  =====  ============
run         taps (L)  stage                    WNS (ps)    TNS (ps)    hold (ps) overflow  DRC    area (um²)
==========  ========  =======================  ==========  ==========  ========  ========  =====  ============
trial       3         synthesis                -           -           -         -         -      19,785
base        2         placement, scan fixed    −53.5       −740        −12.2     -         -      19,964
base        2         placement                −9.1        −22.8       −12.7     -         -      19,964
base        2         clock tree and repair    −11.9       −11.9       +7.1      -         -      -
base        2         global route and repair  +0.0        0           +15.0     0         -      -
route1      2         detailed route           -           -           -         -         0      -
==========  ========  =======================  ==========  ==========  ========  ========  =====  ============

In the first ``base`` placement row the scan flops were barred from resizing
(``SDF*`` in the flow's don't-use list), so a scan flop driving the
cross-pair error copies had 165 ps of clock-to-output. Allowing them to be
resized gave the second row. The global-route row is the flow's own figure;
``func`` read alone on the same database gives −2.7 ps (the solver's clock
gate enable) and +10.7 ps of hold.

Records:

* ``trial.rst``: the first synthesis count, which set ``OLDER_TAPS`` to 2.
* ``base.rst``: the first placement, clock tree and global route at two taps.
* ``route1.rst``: the first detailed route, on a database of mixed inputs.
