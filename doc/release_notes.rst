Alien-crosstalk canceller: release notes
========================================

A release of the block is one commit of this repository. It is built by
``make signoff`` and judged by ``signoff run --release`` on that build, and
only SIGNOFF PASS signs it off. Each figure below names the run that gave
it, and the run records are in ``runs/``.

=======  =======  ================  ==============================================
release  commit   build             release run
=======  =======  ================  ==============================================
1.7      cfcf3f3  ``full18``        SIGNOFF PASS (29 passed)
1.6      ae0081c  ``full16``        SIGNOFF PASS (29 passed)
1.5      3b40fdc  ``full14``,       SIGNOFF PASS (30 passed), on both builds
                  ``full15``
1.4      d72244c  ``full12``,       SIGNOFF PASS (29 passed), on both builds
                  ``full13``
1.3      fb720be  ``full9``         SIGNOFF PASS (29 passed)
1.2      aa56e3a  ``full6``         SIGNOFF PASS (29 passed)
1.1      37d6709  ``full5``         SIGNOFF PASS (29 passed)
1.0      1a4b60b  ``full3``         SIGNOFF FAIL (27 passed, ``clocks`` and
                                    ``electrical`` failed)
=======  =======  ================  ==============================================

Every release run that was made passed ``record`` with 23 of 23 items.

Releases 1.5 and 1.4 are rebuilt from their own commits. A clean checkout
of 3b40fdc and ``make signoff`` build release 1.4 and then release 1.5's ECO
on it, and a checkout of d72244c and ``make signoff`` build release 1.4
alone. Releases 1.3 (fb720be) and 1.2 (aa56e3a) are rebuilt the same way
from their commits. The locked testbench is now release 1.5's bench, which
is release 1.4's with the swap hold test, so at 3b40fdc and d72244c ``tb/``
differs from the locked bench and ``signoff lock`` fails there. Release
1.5's own bench is the one that its ``make eco-source`` writes, and it
equals the locked one.

Release 1.7
-----------

Release 1.7 is commit cfcf3f3, a full respin of release 1.6 that mends one
fault of it in the RTL (commit 32f4220): a CONTROL write with ``OVERRIDE``
set whose register write lands in the core in the cycle of an update's last
load word no longer lets that load arm the swap. Nothing else changes at the
ports or in the register map. The flow changes with it: nets of more than
32 loads are split by the flow's repair (``set_max_fanout 32``), a clock tap
that clocks nothing is removed with its net, and the timing ECO bars BUFx24
and BUFx16f, pads its new cells and routes again around a pin without
access; in run ``full18`` the ECO found nothing to repair and passed the
routed database through. Release 1.7 was built by run ``full18``
(``make signoff`` from a clean clone of cfcf3f3, SIGNOFF PASS with
``--record``, 28 of 28 passed) and signed off by ``signoff run
signoff/axc.toml --release`` on that build (SIGNOFF PASS, 29 passed). Its
placed-cell digest is ``eco/release_1.7_placed.sha256``.

Release 1.7 against release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both columns are sign-off's figures and the own checks on each run's final
database.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.6 (``full16``)
     - release 1.7 (``full18``)
   * - ``clk`` mean insertion, SS / FF
     - 401.1 / 266.1 ps
     - 405.2 / 268.9 ps
   * - ``clk`` skew, SS / FF
     - 30.4 / 20.2 ps
     - 43.3 / 27.2 ps
   * - power, clock network
     - 6.792 mW
     - 6.852 mW
   * - power, total (bench workload)
     - 54.843 mW
     - 54.819 mW
   * - setup at SS, ``func`` / ``shift``
     - +22.8 / +413.5 ps
     - +22.9 / +823.4 ps
   * - hold at FF, ``func`` / ``shift``
     - +10.0 / +10.0 ps
     - +7.4 / +7.4 ps
   * - hold buffers
     - 1,282 (``hold*``) and 22 ``scan_tap_hold_*``
     - 1,246 (``hold*``) and 21 ``scan_tap_hold_*``
   * - SLVT share
     - 10.4 % of 63,388 placed cells; 13 of the 738 cells that drive clock nets
     - 10.0 % of 63,374 placed cells; 13 of the 734 cells that drive clock nets
   * - clock trunk on M6 and M7 under the rule
     - trunk nets 1,047.0 of 1,048.0 um (99.9 %), tap nets 551.7 of 552.1 um
     - trunk nets 1,001.6 of 1,007.3 um (99.4 %), tap nets 554.2 of 555.8 um (99.7 %), seven taps
   * - cells, placed (without fill and taps) and synthesized
     - 63,388 and 61,832
     - 63,374 and 61,823
   * - utilization and cell area (sign-off)
     - 55.0 % and 9,065.3 um²
     - 54.6 % and 8,948.0 um²
   * - static IR drop, worse rail
     - 1.51 % (10.5 mV)
     - 1.25 % (8.78 mV)
   * - wire length, vias
     - 438,569 um, 679,920
     - 444,562 um, 683,835
   * - DRC (stock-class markers)
     - 0 (45,984)
     - 0 (44,916)
   * - coefficient update at three taps (``scripts/update_at_three_taps.sh``)
     - run by its own checks, figure not recorded
     - 31,296.0 ns (limit 36,000)

Release 1.6
-----------

Known fault, found after the release: the one that release 1.7 mends. The
integration notes (section Release 1.7) give a CONTROL write sequence that
avoids it on release 1.6, derived from the RTL.

Release 1.6 is a full respin. ``SWAP_HOLD`` (CONTROL bit 2), which release
1.5 added as a metal-only ECO, is now in ``rtl/`` and ``tb/`` (commit
d5f39e5), and ``make signoff`` builds the block from synthesis without
release 1.5's ECO stage, patches and ``signoff/axc_eco.toml``. The respin
also takes up what release 1.4 left open:

* the clock trunk held to M6 and M7 under its own wiring rule
* smaller roots below the taps, and further clock power levers
* setup margin, by placing the solver's multiplier within one tap's reach
* a timing ECO that routes only the nets that it changes and keeps their
  non-default rules

The cases found against this plan, and what must run before the first full
run, are in *Design review*, section Plan for release 1.6. Release 1.6
was built and signed off in run ``full16`` from commit ae0081c (README,
section Status).

Release 1.6 against release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.6 column is run ``full16``'s (commit ae0081c), sign-off's
figures and the own checks on its final database. Release 1.5
is a metal-only change of release 1.4, in which no cell was added, removed,
resized or moved (``frozen`` in run ``full14``). Where the records of
release 1.5's runs give no figure of their own, the row carries release
1.4's and names that database. The ``func`` hold is from trial ``swap2``
on run ``full13``'s build, since run ``full14`` recorded only the worst
hold.

.. list-table::
   :header-rows: 1
   :widths: 28 32 24 16

   * - figure
     - release 1.5
     - run and source
     - release 1.6
   * - ``clk`` mean insertion, SS / FF
     - 445.2 / 309.9 ps
     - ``full12``, clock report (release 1.4's database)
     - 401.1 / 266.1 ps
   * - ``clk`` skew, SS / FF
     - 40.0 / 36.1 ps
     - ``full14``, clock report
     - 30.4 / 20.2 ps
   * - power, clock network
     - 9.108 mW
     - ``full12``, power by group (release 1.4's database)
     - 6.792 mW
   * - power, total (bench workload)
     - 57.432 mW
     - ``full14``, sign-off
     - 54.843 mW
   * - setup at SS, ``func`` / ``shift``
     - +10.2 ps / not recorded
     - ``full14``, sign-off
     - +22.8 / +413.5 ps
   * - hold at FF, ``func`` / ``shift``
     - +10.0 / +8.1 ps
     - trial ``swap2`` (``func``) and ``full14`` (``shift``), sign-off
     - +10.0 / +10.0 ps
   * - hold buffers
     - 1,240
     - ``full12``, hold classes (release 1.4's database)
     - 1,282 (``hold*``) and 22 delay buffers of scan links between taps (``scan_tap_hold_*``)
   * - SLVT share
     - 10.4 % of 64,027 placed cells
     - ``full12``, SLVT share (release 1.4's database)
     - 10.4 % of 63,388 placed cells; in the clock network 13 of the 738 cells that drive clock nets (the trunk's BUFx16f stages)
   * - clock trunk length on M6 and M7
     - not measured. The trunk runs mostly on M4, with long runs on M6
       only on ``clock_trunk_1``, ``clock_trunk_b0``, ``clock_trunk_b01``
       and ``clock_trunk_b11``
     - ``full13``, trunk trace (release 1.4's database)
     - 1,047.0 of the 13 trunk nets' 1,048.0 um (99.9 %) and 551.7 of the tap nets' 552.1 um on M6 and M7 under the rule (trunk layer check)
   * - cells, placed (without fill and taps) and synthesized
     - 64,027 and 61,832
     - ``full12`` (release 1.4's database) and ``full14``, sign-off
     - 63,388 and 61,832
   * - utilization and cell area (sign-off)
     - 55.3 % and 9,200.5 um²
     - ``full12`` (release 1.4's database) and ``full14``
     - 55.0 % and 9,065.3 um²

Release 1.5
-----------

Release 1.5 is commit 3b40fdc, a metal-only ECO of release 1.4 that adds
CONTROL bit 2 (``SWAP_HOLD``) from 13 spare cells. The commit carries its
own sign-off configuration (``signoff/axc_eco.toml``, with ``[frozen]`` and
its own goals), the patched RTL and bench in ``eco/``, the spare-cell table
and the placed-cell digest of release 1.4. ``make signoff`` at that commit
builds release 1.4 and then the ECO on it.

Run ``full14`` built it from a clean clone with an empty build folder and
an empty HOME, in three steps of ``make`` in one build folder:

1. ``make views eco-synth`` on a clone of 5bcfa6d (3 h 56 min).
2. ``make signoff`` in the same build folder after the clone was moved to
   6456d14 (the ECO's route tool). A stop ended it during the ECO's
   sign-off.
3. ``make signoff`` again after the clone was moved to 94b88a9 (the
   configuration file of the power-by-group script), 2 h 32 min, with every
   stage kept by its content stamp.

The rebuilt release 1.4's placed-cell digest equals the committed one. The
last ``make signoff`` gave SIGNOFF PASS with ``--record`` on both
configurations (28 and 29 passed), left release 1.4's rows of
``runs/signoff.csv`` unchanged and rewrote two ``axc_eco`` rows (power
57.4321 mW, wire length 462,522 um), which 3b40fdc carries. 37 own checks
passed and 2 failed on faults of their scripts: the ECO path check's bad
case printed no FAIL line, and pin order did not follow the stitched spare
flop. Both were fixed in 3b40fdc and give the right verdicts on the run's
files, but the run stays failed on them. ``signoff run
signoff/axc_eco.toml --release`` on that build at 3b40fdc gave SIGNOFF PASS
(30 passed, ``record`` 23 of 23, with ``antenna``, ``rebuilt``, ``levels``
and ``faults`` not applicable), so **release 1.5 is signed off** by sign-off's
release run, on a build that was not one ``make signoff`` from a clean
checkout of one commit.

Run ``full15`` is one ``make signoff NUM_CORES=8`` from a clean clone of
94b88a9 with an empty build folder and an empty HOME, run end to end as one
command (7 h 26 min). The clone was brought to 3b40fdc at 19:12, before the
own checks, and the commits between change no input of a flow stage. It
rebuilt release 1.4 with the committed placed-cell digest, routed the ECO
clean in two rounds, gave SIGNOFF PASS with ``--record`` on
``signoff/axc.toml`` (28 passed) and ``signoff/axc_eco.toml`` (29 passed)
with ``runs/signoff.csv`` unchanged, and passed all 39 own checks on both
databases. ``signoff run signoff/axc_eco.toml --release`` on its build at
3b40fdc gave SIGNOFF PASS (30 passed, ``record`` 23 of 23).

Not run on either build: the hand-made mutants of the hold logic, which run
on the RTL in CI.

Release 1.4 against release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.5 column is run ``full14``'s (sign-off with ``--record`` and
``--release``, and the own checks). Its trials on run ``full13``'s build
are in the run records *Run swap1* (whole reroutes of the changed nets,
which failed sign-off's ``routing`` and ``drc``) and *Run swap2* (kept
wires with routed branches, the method of the release, whose wires
``full14`` repeated).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - figure
     - release 1.4 (``full12``, ``full13``)
     - release 1.5 (``full14``)
   * - spare cells used, by master
     - none
     - 13: DFFHQNx1 1, AO22x1 2, NAND2x1 3, NOR2x1 2, OAI21x1 1, INVx1 4
       (modules 17, 19, 20)
   * - ``frozen`` (sign-off): cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0. Base layers, placement, ports, pins, pin order, outline
       and V6 to M9 unchanged, one clock sink added
   * - nets rerouted (sign-off)
     - -
     - 28 (goal at most 30)
   * - placed-cell digest (own check)
     - c98c900f… (170,547 cells)
     - equal
   * - setup SS, hold FF ``func`` / ``shift`` (sign-off)
     - +10.2 ps, +10.0 / +8.2 ps
     - +10.2 ps, hold +8.1 ps worst
   * - the ECO's paths, worst setup SS / hold FF (own check)
     - -
     - read-back +244.1 / +145.2 ps, swap gate +310.4 / +146.4 ps, next
       state +260.4 / +30.1 ps (``shift``), scan link hold +44.7 ps
   * - ``clk`` skew SS / FF (own check)
     - 40.0 / 36.1 ps
     - 40.0 / 36.1 ps (moved +0.0 ps)
   * - power (sign-off, bench workload)
     - 57.430 mW
     - 57.432 mW
   * - scan chains
     - 2 to 7 inverting, chain 3 999 flops
     - chain 3 1,000 flops with the spare flop, not inverting
   * - routing, DRC (sign-off)
     - 0, 0
     - 0, 0

.. figure:: ../runs/swap2_region.png

   The ECO's region, x 44 to 116 um: placed cells, the 13 used spares and
   the 28 changed nets' wires, kept wires included.
   ``scripts/eco_image.sh`` (commit 3b40fdc) drew it from trial ``swap2``'s
   database, and the picture drawn from run ``full14``'s is byte for byte
   the same.

Release 1.4
-----------

Release 1.4 is commit d72244c. It adds 91 spare-cell modules for metal-only
ECOs and a clock trunk of our own along the strip, with the RTL, function,
outline, pins and targets unchanged. Run ``full12`` built it with ``make
signoff`` from a clean checkout with an empty build folder and an empty
HOME, end to end as one command on a checkout that did not change while it
ran. Sign-off with ``--record`` gave SIGNOFF PASS (28 passed, with
``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record``
not applicable) and rewrote ``runs/signoff.csv``, which the later commits
carry, and every own check passed, the spare check among them. ``signoff run
signoff/axc.toml --release`` on that build gave SIGNOFF PASS (29 passed,
``record`` 23 of 23), so **release 1.4 is signed off**.

Run ``full13`` built the same commit the same way on a machine that
replaced ``full12``'s (4 h 32 min). Sign-off with ``--record`` gave SIGNOFF
PASS (28 passed), every own check passed, the recorded ``runs/signoff.csv``
was byte for byte ``full12``'s, and ``--release`` on that build gave SIGNOFF
PASS (29 passed, ``record`` 23 of 23). Runs ``full10`` and ``full11`` built
earlier commits of release 1.4 and stopped before sign-off.

The hold gap was measured on ``full12`` as on ``full9``. The in-leaf 99th
percentile of the decided scan links is 2.3 ps (12.5 ps with the ECO's 10 ps,
against 12.7 ps on ``full9``), so the scan links' margin stays at 13 ps,
the larger of the two (run records *Run full9 hold gap* and *Run full12*).

.. figure:: ../runs/full12_clock.png

   Run ``full12``, the ``clk`` network: the trunk from the west pin to the
   eight taps in colour by depth, the trees below the branches in black,
   leaf nets in grey. ``scripts/clock_image.sh`` made the picture.

Release 1.3 against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both columns are from the runs' own checks (clock report, gate slew, hold
classes, power groups, spare check) on sign-off's extraction and power
table, and from sign-off's figures.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release 1.3 (``full9``, fb720be)
     - release 1.4 (``full12``, d72244c)
   * - spare cells
     - none
     - 91 modules of 14 cells (1,274 cells, 136.7 um²), every row within
       25 um of a module
   * - placed cells, cell area, utilization (sign-off)
     - 63,551, 9,053.6 um², 54.9 %
     - 64,027, 9,200.5 um², 55.3 %
   * - ``clk`` insertion min / mean / max, skew, SS
     - 400.7 / 431.8 / 504.4 ps, 103.7 ps
     - 429.9 / 445.2 / 469.9 ps, 40.0 ps
   * - ``clk`` insertion min / mean / max, skew, FF
     - 260.8 / 285.1 / 356.1 ps, 95.3 ps
     - 295.0 / 309.9 / 331.0 ps, 36.1 ps
   * - worst clock gate clock-pin slew at TT
     - 55.9 ps of 19 gates
     - 36.3 ps of 35 gates (16 copies by region)
   * - SRAMs from their stations, SS / FF
     - −30.1 to +12.3 ps / −24.4 to −2.0 ps
     - −21.5 to −2.9 ps / −20.6 to −8.6 ps
   * - hold buffers (scan shift, SRAM inputs, loop, stations, crossings,
       other)
     - 2,092 (393, 836, 635, 85, 55, 88)
     - 1,240 (279, 516, 367, 31, 27, 20)
   * - port skew at SS (sign-off, ``func`` / ``shift``)
     - 30.3 / 69.1 ps
     - 10.2 / 24.3 ps
   * - power: total, clock network, registers, hold buffers, SRAMs, other
       logic
     - 56.226, 7.680, 10.978, 0.251, 28.041, 9.276 mW
     - 57.430, 9.108, 10.881, 0.184, 28.041, 9.215 mW
   * - setup SS, hold FF (``func``, ``shift``)
     - +22.3 ps, +10.3 / +8.3 ps
     - +10.2 ps, +10.0 / +8.2 ps

Met aims: skew at most 60 ps at both corners, every gate and SRAM in its
window, and fewer hold buffers. Two aims were missed:

* The mean insertion is 13.4 ps later at SS and 24.8 ps later at FF (aim:
  within 10 ps or lower). This is a change of the clock interface, which
  the views and the integration notes carry. Run ``full13`` traced it to
  the balanced trunk, which holds every tap to the farthest tap's 475 um
  path on single-width wires, mostly on M4.
* Power is 57.430 mW against the aim of below 56.19 mW, and the clock
  network took 1.43 mW more. The tree builder starts each of the 34 branch
  nets below the taps with its root buffer (148 BUFx24 in the tree step),
  and the 16 gate copies and 21 SLVT trunk buffers add to it.

Setup at SS fell to +10.2 ps, on a solver path that launches behind tap 3
and captures behind tap 5 (run record *Run full13*). Release 1.2 against
release 1.3 is in the run record *Run full9*.

Release 1.3
-----------

Release 1.3 is commit fb720be, built by run ``full9`` with ``make signoff``
from a clean checkout with an empty build folder, end to end (SIGNOFF PASS,
own checks 15 passed). The checkout was brought to 324bfba during the run,
which changes only the gate slew's bad case among the files that the run
reads. ``signoff run signoff/axc.toml --release`` on that build gave SIGNOFF
PASS (29 passed, ``record`` 23 of 23), so **release 1.3 is
signed off**.

The earlier candidate, run ``full8`` (commit d29957d), gave SIGNOFF PASS,
and SIGNOFF PASS with ``--release`` (29 passed), but four own checks failed
(an unloaded delay buffer's net in the clock report, the engine's gate at
64.9 ps, and the gate slew's bad case), so it was not released.

Release 1.2
-----------

Release 1.2 is commit aa56e3a, whose flow inputs are those of commit
f0fb288, the ECO's hold change. The later commit adds the recorded figures
and run records. Run ``full6`` built it with ``make signoff`` on run
``full5``'s build folder, where the stages up to the routed database were
kept because the content of their inputs had not changed, and the ECO,
views, sign-off and own checks ran again (SIGNOFF PASS, own checks 11
passed). ``signoff run signoff/axc.toml --release`` on that build gave
SIGNOFF PASS (29 passed, ``record`` 23 of 23), so **release 1.2 is signed
off**. It was not built from an empty build folder. Release 1.1 was, and
the flow up to the routed database is the same in both.

Release 1.1
-----------

Release 1.1 is commit 37d6709, whose flow inputs are those of commit
21f1f0f (the later commits change only run records and documents). Run
``full5`` built it with ``make signoff`` from a clean checkout, end to end
(SIGNOFF PASS, own checks 11 passed), and ``signoff run signoff/axc.toml
--release`` on that build gave SIGNOFF PASS (29 passed, ``record`` 23 of
23), so **release 1.1 is signed off**. Run ``full4`` had built commit
21f1f0f to the same figures, but its build was lost with its machine before
its release run ended. The hand-off views are those of ``make views``
(``build/views``).

Release 1.0
-----------

Release 1.0 is commit 1a4b60b, built by run ``full3`` (``make signoff`` from
a clean checkout, end to end) and judged on that build with the sign-off
configuration of the later commits, which add the ``shift`` reset entry and
the pending rows. ``signoff run signoff/axc.toml --release`` gave SIGNOFF
FAIL (27 passed, ``clocks`` and ``electrical`` failed), so **release 1.0 is
not signed off**. The two misses were clock-pin slew and signal slew. The
figures of that build were compared line by line with the recorded
``runs/signoff.csv``, and the release run's ``record`` check passed (23 of
23).
