Run tree2: leaf balance, SRAM gates with their own buffers, scan order by leaf
==============================================================================

Trials of the clock tree step on the placement of run ``full6`` (its
``3_place.odb``, which ``make place`` rebuilt byte for byte from the
committed settings). Each trial ran the tree builder and then
``flow/cts_post.tcl`` up to its repair, in the flow's own environment on 3
or 4 threads, and the registers' ``clk`` arrivals were read at SS and FF
with placement estimates. Trials t5 to t13 reused the tree of t4 and ran only
the steps after the builder. Neither repair, routing nor sign-off ran.

Where the skew comes from
-------------------------

On ``full6``'s routed database with sign-off's extraction at SS, the flops on
one leaf agree within 3.5 ps (median; 13.4 ps at most), while the 325 leaf
means span 392.8 to 501.2 ps. The 355 latest registers (439.7 to 502.2 ps)
hang below two buffers that the tree builder's long-wire repair
(``-repair_clock_nets``) added to two fourth-level branches and not to their
siblings (``wire8821`` and ``wire8822``); two solver flops sit below a third
(``wire8820``, 471.0 ps). The gated trees add their own offsets: the solver's
registers span 392.0 to 471.0 ps, the covariance engine's 414.9 to 448.0 ps
and the shadow registers' 406.0 to 412.6 ps. The tree's fourth-level nets
themselves arrive up to 50 ps apart. Their buffers stand in three groups,
at x from 52 to 79 um, 292 to 303 um and 397 to 400 um, and none between
80 and 290 um, so the ungated leaves in the middle of the strip hang on
fourth-level wires up to 120 um long, and the third-level nets, whose pins
are the fourth-level buffers, are out of reach of those leaves.

Trials
------

=====  ============================================  ==================  ==================
trial  tree step                                     SS min / mean /     FF min / mean /
                                                     max, skew (ps)      max, skew (ps)
=====  ============================================  ==================  ==================
t1     as committed before (``full6``)               404.0 / 440.3 /     258.1 / 288.0 /
                                                     545.0, 140.9        381.9, 123.7
t2     no ``-repair_clock_nets``                     509.6 / 546.8 /     326.0 / 355.3 /
                                                     636.1, 126.5        439.1, 113.1
t3     no repair, buffers every 60 um                498.6 / 536.7 /     322.8 / 350.1 /
                                                     625.6, 126.9        432.2, 109.4
t4     leaves moved to any tree net                  spread 167.3 after
                                                     one round, stopped
t5     leaves moved to nets that drive leaf          402.4 to 500.8,
       buffers only, delay buffers for early ones    87.6 after two
                                                     rounds
t7     as t5, late leaves also on trunks             161.2, round taken
                                                     back
t8     as t5, long-wire buffers below the tree       413.5 to 504.6,
       buffers taken out                             91.1
t9     as t8, then a pass on the buffers that        413.2 / 446.1 /     267.1 / 290.0 /
       drive leaf buffers                            498.5, 85.3         345.5, 78.5
t10    t9 on a tree built with ``-balance_levels``   same as t9
t11    t9, late leaves upsized to BUFx24             412.6 / 447.3 /     263.4 / 290.7 /
                                                     519.5, 106.8        362.1, 98.6
t13    t9, with leaves over 10 ps of spread split    413.2 to 520.4,
                                                     107.2 after one
                                                     round
t16    t9, buffers that drive leaf buffers alone     402.4 to 536.2
       moved to the centre of their loads first      before balancing,
                                                     no change
t18    t9, a late leaf with no net in reach fed      413.2 to 498.5,
       through a BUFx4f from the level above         85.3, no feed made
t19    t18 with a reach of 90 um                     412.6 to 498.5,
                                                     85.9
=====  ============================================  ==================  ==================

Without the long-wire repair (t2, t3) the port's own net, from the pin on the
west edge to the root, is left unbuffered and the whole tree moves 100 ps
later. Hanging a leaf on a trunk (t4, t7) slows every subtree below that
trunk, so the spread widened and the balance step only ever moves a leaf to
a net that drives leaf buffers alone. Upsizing late leaves (t11) loaded their
parents and slowed their siblings. Splitting wide leaves (t13) did not reach
the latest registers, whose parents arrive late, and the fourth-level buffers
already stand at the centre of their loads (t16). The committed step is t9's:
take out the long-wire buffers below the tree buffers, balance the
leaf-driving buffers, then the leaves, each round taken back where it widens
the spread. The trial figures are placement estimates, which read the routed
tree of ``full6`` 14.5 ps later on the mean and 30 ps wider in skew than
sign-off's extraction.

SRAM clock gates
----------------

Each SRAM gate now has a BUFx12f of its own beside it, fed from a tree net
above the leaves, and the buffer's input is moved by arrival. From tree
nets within 100 um, the three estimated rounds left the SRAMs of banks 0 to 2
up to 60.5 ps after their target (t9), because the wire to a far net is not
in the estimate. With a reach of 200 um and the four best candidates of each
SRAM still more than 20 ps late timed in turn (t12, with the target 12 ps
ahead of the station), they stood −18.3 to +27.2 ps from their stations at
placement, with bank 2's west SRAM the latest.

Later trials on the same placement, with the committed steps of runs
``full8`` and ``full9``:

=====  ==========================================================  ==================
trial  change                                                      result
=====  ==========================================================  ==================
t20    the buffer of a functional gate moved beside its gate       mean 448.5 ps
                                                                   before the
                                                                   balance (+8.2)
t21    that buffer upsized to BUFx24 in place                      mean 441.4 ps
                                                                   (+1.1)
t22    SRAM feeds within 80 um through up to three BUFx4f, each    −42.5 to +1.8 ps
       SRAM over 8 ps off tried on its four best estimates         from the stations
t23    t22 with a round taken back only past 8 ps of mean drift    78.1 ps skew,
                                                                   mean 445.7 ps
t24    t23, delay buffers left without loads removed               one removed
t25    t24, the functional gate's buffer also moved halfway        77.5 ps skew,
                                                                   mean 449.4 ps,
                                                                   engine's gate
                                                                   30.3 ps (53.1 in
                                                                   t24)
=====  ==========================================================  ==================

With the gate's buffer upsized (t21) the balance's first round moved the mean
by 5.0 ps, past the 5 ps guard then in force, so the whole balance was taken
back (run ``full8``'s first start); t23 raised the guard to 8 ps. In t22 the
balance had been taken back in the same way, so its SRAM figures are on an
unbalanced tree. The slews in this table are placement estimates at the slow
and fast corners together; the extraction of run ``full8`` read 65.3 ps at the
engine's gate where t24's estimate read 53.1 ps.

Scan order
----------

After the tree, ``flow/scan_order.tcl`` reorders each chain leaf by leaf. In
t12, 7,951 flops moved and 6,817 links were restitched. Of the 7,984 links
between flops, 7,484 lie inside one leaf (4,030 of 7,970 in ``full6``) and
7,683 launch no earlier than they capture.

Not done
--------

No trial reached the 60 ps skew aim at placement. The routed result of the
committed step is in the record of run ``full7``.
