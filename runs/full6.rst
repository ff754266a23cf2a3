Run full6: make signoff after the ECO's hold change, and its release run
=========================================================================

``make signoff NUM_CORES=8`` at commit f0fb288, in the clone and build folder
of run ``full5``, with an empty ``HOME``, as one command (21:06 to 22:03 UTC,
57 min, exit 0). Commit f0fb288 changes ``flow/eco.tcl`` (hold kept at 6 ps,
repaired to 10 ps; see ``eco7.rst``) and a document. The stages are stamped by
content (``scripts/by_content.py``), so synthesis to the routed database were
kept from ``full5``, whose inputs were unchanged::

    route: inputs unchanged, /work/full5/build/flow/results/asap7/axc/base/5_route.odb kept

and the ECO, the views, sign-off and the own checks ran again. This is not a
build from an empty folder; runs ``full4`` and ``full5`` showed that the flow
repeats its results exactly from one, up to the routed database.

Timing ECO
----------

The rounds repeated trial ``eco7`` line for line: in ``func`` the same 11
clock moves and slew repair, hold repaired from −5.0 ps to its 10 ps target,
40 instances new, resized or moved, 88 nets routed again; in ``shift`` hold
read +5.2 ps on sign-off's extraction of that result and was repaired to
10 ps, 19 instances, 38 nets. Both detailed routes ended with no violation.
The two rounds added 50 hold buffers (31 and 19).

Sign-off and own checks
-----------------------

The ``signoff run signoff/axc.toml --record`` of ``make signoff`` (938 s)
ended::

    SIGNOFF PASS axc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``scripts/full_checks.py`` closed with ``signoff: 11 passed, 0 failed``.

==========================================  ==================  ==================
figure (sign-off)                           ``full5``           ``full6``
==========================================  ==================  ==================
setup, ``func`` SS                          +19.1 ps            +19.7 ps
hold, ``func`` FF                           +3.7 ps             +9.3 ps
hold, ``shift`` FF                          +4.5 ps             +9.1 ps
signal slew, worst (limit 0.32 ns)          0.276 ns            0.276 ns
clock-pin slew at TT (limit 60 ps)          51.2 ps             56.0 ps
``clk`` port-register skew at SS (44.45)    31.2 ps             31.2 ps
power (bench workload)                      56.19 mW            56.19 mW
static IR drop                              1.30 % (9.1 mV)     1.30 % (9.1 mV)
signal wire                                 473,149 um          473,282 um
vias                                        -                   713,242
cell area (no fill, decaps, taps)           9,457.0 um²         9,460.2 um²
placed cells                                69,225              69,269
DRC                                         no violation        no violation (45,015 stock markers)
hold buffers (``scripts/hold_classes.sh``)  7,900               7,944
==========================================  ==================  ==================

The worst ``func`` hold path is now an SRAM input
(``bank[7].pair.request_out_data[4]`` to ``wd_in[4]`` of the east SRAM), and
the worst ``shift`` hold path ``ring_in_data[20]`` to
``ring_slave.cross_address[4]``. The hold buffers by class: SRAM inputs
1,174, stations 182, scan shift 5,548, loop 840, crossings 80, other 120.
The clock report is unchanged within 0.1 ps (``clk`` 391.5 / 425.8 /
502.2 ps at SS, skew 110.7 ps). The views check read hold +9.3 ps in both
modes at the fast corner. SLVT share 9.4 % of 69,269 instances; update at
three taps 31,296 ns.

Release run
-----------

After ``runs/signoff.csv`` of this run was committed (commit aa56e3a), the
same build was judged with ``signoff run signoff/axc.toml --release -j 8
--out build/signoff/release`` (22:16 to 22:31 UTC)::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS axc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run or not checked
----------------------

* The worst clock-pin slew rose from 51.2 to 56.0 ps
  (``east_pipe.dm_soft[29]``); the cause was not traced.
* The DRC deck ran on 84 of the die's 416 windows, those that sign-off draws.
* ``scripts/gate_clock_slew.sh`` with sign-off's extraction at TT printed
  the same as on ``full5``: 19 clock gates, 13 over 60 ps, the worst
  ``bank[0].pair.east_sram.clock_gate.gate/CLK`` at 140.6 ps (open).
