Run eco7: hold kept for the chip's flat timing
==============================================

Sign-off of runs ``full4`` and ``full5`` passed with hold at +3.7 ps
(``func``, FF, ``scan_in[7]`` to ``solver.words[9]``) and +4.5 ps (``shift``,
FF). The ECO stage repaired hold to 4 ps of its own estimate and passed a
database through when hold was not negative, so nothing kept the block above
the few picoseconds that the chip's flat timing can take from hold inside a
block, where the top's clock and input slews replace the block's
constraints. A hard block cannot be repaired from the top.

Change
------

``flow/eco.tcl``: a round now counts hold slack under 6 ps as a miss
(``hold_keep``) and repairs hold to 10 ps (``hold_target``), 4 ps above the
kept figure, since in run ``full4`` sign-off read the round's estimate of
+4.7 ps as +3.7 ps. Setup, slew and the clock moves are as before.

Trial
-----

``scripts/eco.sh`` with ``ECO_VARIANT=eco7`` on the routed database of run
``full5`` (flow variant ``base``), 14 threads, 20:15 to 20:53 UTC. The
``func`` round made the same clock moves and slew repair as in ``full5``, then
repaired hold from −5.0 ps to its 10 ps target::

    eco func: 40 instances new, resized or moved; 88 nets to route again
    [INFO DRT-0199]   Number of violations = 537.
    [INFO DRT-0199]   Number of violations = 0.
    eco func: the router ends with 0 violations
    worst slack max 17.4
    worst slack min 10.0

The ``shift`` round read +5.2 ps of hold on sign-off's extraction of that
result, under the 6 ps kept, and repaired it::

    eco shift: 19 instances new, resized or moved; 38 nets to route again
    eco shift: the router ends with 0 violations
    worst slack min 10.0

The two rounds added 50 hold buffers (31 and 19), against 6 in ``full5``.

``signoff run signoff/axc.toml --only slack,clocks,electrical,routing,placement
-D variant=eco7`` then passed all five checks:

=====================================  ============  ============
figure (sign-off)                      ``full5``     ``eco7``
=====================================  ============  ============
setup, ``func`` SS                     +19.1 ps      +19.7 ps
hold, ``func`` FF                      +3.7 ps       +9.3 ps
hold, ``shift`` FF                     +4.5 ps       +9.1 ps
clock-pin slew at TT (limit 60 ps)     51.2 ps       56.0 ps
``clk`` port-register skew at SS       31.2 ps       31.2 ps
cell area                              9,457.0 um²   9,460.2 um²
=====================================  ============  ============

The worst ``func`` hold path is now an SRAM input
(``bank[7].pair.request_out_data[4]`` to ``wd_in[4]`` of the east SRAM), and
the worst ``shift`` hold path ``ring_in_data[20]`` to
``ring_slave.cross_address[4]``. The worst clock-pin slew rose to 56.0 ps
(``east_pipe.dm_soft[29]``), still under the limit; it was not traced.

The change was committed and ``make signoff`` was run again on the build
folder of ``full5`` (run ``full6``).
