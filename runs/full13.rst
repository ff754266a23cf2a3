Run full13: release 1.4 built again, the trunk's delay and the setup path traced
===============================================================================

``make signoff`` from a clean checkout of commit d72244c (release 1.4) with
an empty build folder and an empty HOME, run end to end as one command on 8
threads (14 for detailed routing), on a machine that replaced the one of run
``full12``, whose build was lost with it. The checkout did not change while
it ran.

It took 4 h 32 min against ``full12``'s 2 h 3 min (detailed routing 63
against 26 min on 14 threads, peak 28.1 GB); for part of the time trials of
the tree step on 3 threads (run ``power1``) ran beside it. It ended with
exit 0::

    SIGNOFF PASS axc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 17 passed, 0 failed

It repeated run ``full12``: the router's markers by iteration (23,407, 3,275,
2,072, 56, 4, 4, 0), the ECO's repairs (24 pins over the slew limit, 89 nets
rerouted without their non-default rule), and the ``runs/signoff.csv`` that
sign-off's ``--record`` wrote, which is byte for byte the one of ``full12``.
The own checks gave the same figures: ``clk`` 429.9 / 445.2 / 469.9 ps,
skew 40.0 ps at SS and 295.0 / 309.9 / 331.0 ps, skew 36.1 ps at FF; SRAMs
−21.5 to −2.9 ps and −20.6 to −8.6 ps from their stations; worst gate slew
36.3 ps; power 57.430 mW, clock network 9.108 mW; 91 spare modules, 1,739
rows within 25 um.

``signoff run signoff/axc.toml --release -j 8`` on this build (25 min)::

    SIGNOFF PASS axc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` 23 of 23. Release 1.4 is so signed off on this machine as
well. The layout and the clock distribution are those of ``full12``
(``full12_layout.png``, ``full12_clock.png``), since the routed database is
the same.

Clock trunk, stage by stage
---------------------------

``flow/trunk_trace.tcl`` (``scripts/trunk_trace.sh``) prints the rising
``clk`` arrival at every trunk and tap buffer, and the mean arrival of the
registers below each tap. It was run on this build's tree step
(``4_cts.odb``) and final database (``eco/6_final.odb``), with placement
estimates, with sign-off's extraction (``SS.spef``, ``FF.spef``), and once
with a rule of double width and spacing put on the 21 trunk and tap nets
before the estimate (``TRACE_NDR``). It fails when the database has no trunk
(seen on ``3_3_place_gp.odb``). At SS:

=============================================  ==========  ==========  ==========  ==========
figure (SS, ps)                                tree step,  tree step,  final,      final,
                                               estimate    estimate,   estimate    sign-off's
                                                           double                  extraction
                                                           width
=============================================  ==========  ==========  ==========  ==========
root buffer output                             30.2        -           30.2        28.3
middle of the strip (``clock_trunk_4`` out)    170.2       -           170.2       159.6
taps' outputs, earliest to latest              313.0 to    274.7 to    313.0 to    291.2 to
                                               321.6       281.5       321.6       308.3
``clk`` registers, mean                        465.7       423.9       465.7       445.2
``clk`` registers, mean, FF                    321.2       279.0       321.2       309.9
=============================================  ==========  ==========  ==========  ==========

What it shows:

- The trials of run record *Run trunk1* (t5: mean 426.5 ps at SS, 280.4 ps
  at FF) were read with a rule of double width on the trunk, which the
  placement estimate takes as half the wire's resistance. On release 1.4's
  own tree the same rule in the estimate moves the mean from 465.7 to
  423.9 ps at SS and from 321.2 to 279.0 ps at FF, the trial's figures. The
  release carries double spacing only (double width broke the rectangle-only
  rule, run ``full10``), so its tree step reads the mean 42 ps later than the
  trials did; the trunk's stages take 33 to 42 ps each at SS, against about
  28.5 ps in the trials.
- Routed, the trunk is faster than that estimate, not slower: the taps'
  outputs arrive 14 to 22 ps earlier and the mean 20.5 ps earlier at SS
  (11.3 ps at FF). Below the taps the estimate and the extraction agree
  (about 148 and 146 ps at SS). So the routed trunk did not add to the mean;
  the mean of release 1.4 (445.2 / 309.9 ps) is later than release 1.3's
  (431.8 / 285.1 ps) because the balanced trunk holds every tap to the
  farthest tap's 475 um path (nine buffers, about 300 ps at SS from the pin),
  with single-width wires.
- The router put the trunk mostly on M4 (20.3 ohm/um; 63 um of each
  along-strip segment on most stages) and a few segments on M6 (11.9 ohm/um:
  ``clock_trunk_1``, ``clock_trunk_b0``, ``clock_trunk_b01``,
  ``clock_trunk_b11``). Nothing holds the trunk to M6. The taps' outputs
  spread 17 ps at SS, taps 2 and 3 (behind ``clock_trunk_b01``) the latest.

Ways to an earlier mean that this trace supports, none tried here: wider
wires on the upper layers only (the rectangle-only markers of run ``full10``
were at the vias on M4 and M5), the trunk held to M6 and M7, and smaller
roots below the taps (run record *Run power1*: 4.2 ps earlier at SS and
5.6 ps at FF at the tree step).

The worst setup path
--------------------

``flow/path_report.tcl`` on the final database with sign-off's ``SS.spef``
(functional mode, SS) gives the path of sign-off's +10.2 ps:

.. code-block:: text

   Startpoint: solver.operand_digit[9]$_SDFF_PP0_   (clk, region 3, gate copy gate_r3)
   Endpoint:   solver.multiply_sum[22]$_SDFF_PP0_   (clk, region 5, gate copy gate_r5)
     launch clock at the register   445.7 ps (tap 3 output 308.0 ps)
     capture clock at the register  376.9 ps after its edge (tap 5 output 253.2 ps, early, derated)
     clock reconvergence pessimism  +21.3 ps (common to clock_trunk_4)
     register clock to QN            94.1 ps
     fan-out buffers                255.3 ps (place6154 BUFx5, place6153 BUFx6f to 52 loads,
                                              place6152 BUFx3 to 20 loads, 62 ps slew)
     11 XOR, XNOR and AND-OR stages 429.7 ps
     setup time 25.2 ps, uncertainty 27.0 ps; slack +10.2 ps

The operand digit feeds the multiplier's partial products across the
solver's registers, which stand in regions 1 to 5. The path launches behind
tap 3, the latest tap (308.0 ps), and captures behind tap 5 (291.2 ps), so
below ``clock_trunk_4``, where the two clock paths part, the launch path
takes 286.1 ps (late, derated) and the capture path 238.6 ps (early,
derated): 47.5 ps, of which the taps' spread is about 17 ps and the 5 %
derates on both sides the rest. A path inside one region parts later and
loses less. Release 1.3's single tree had no such split. The flow's
derived margin was met before routing; this path was not repaired further.
