Runs
====

Each row is one flow run of the whole block, at the slow corner (SS 0.63 V
100 C) for setup and the fast corner for hold, with the clock at 889 ps, 27 ps
of setup and 8 ps of hold uncertainty, and 5 % derates. Before routing the
parasitics are the flow's estimates, so the slacks are the flow's and not
sign-off's. Area is the standard-cell and macro area that OpenROAD reports.

=========  ========  ========================  ===========  ========  ============  ========  ===  ==========
run        taps (L)  stage                     WNS (ps)     TNS (ps)  hold (ps)     overflow  DRC  area (um²)
=========  ========  ========================  ===========  ========  ============  ========  ===  ==========
trial      3         synthesis                 -            -         -             -         -    19,785
base       2         placement, scan fixed     −53.5        −740      −12.2         -         -    19,964
base       2         placement                 −9.1         −22.8     −12.7         -         -    19,964
base       2         clock tree and repair     −11.9        −11.9     +7.1          -         -    -
base       2         global route and repair   +0.0         0         +15.0         0         -    -
route1     2         detailed route            -            -         -             -         0    -
full1      2         clock tree and repair     −1.1         −1.1      +8.7          -         -    -
full1      2         global route and repair   +0.0         0         -             0         -    -
full1      2         detailed route, signoff   −14.9        −53.0     −0.5          -         0    9,358
full1 eco  2         timing ECO, not landed    +4.1 (est.)  0 (est.)  +4.1 (est.)   -         55   -
tree1 h4a  2         clock tree and repair     +0.0         0         +16.1         -         -    -
tree1 h4c  2         clock tree and repair     +0.0         0         +5.2          -         -    -
eco2       2         timing ECO, signoff       −1.7         −2.7      +4.1          -         0    -
full3      2         clock tree and repair     +0.0         0         +16.0         -         -    -
full3      2         global route and repair   +0.0         0         +16.0         0         -    -
full3      2         detailed route            -            -         -             -         0    -
full3 eco  2         timing ECO                +12.1        0         +5.1 (est.)   -         0    -
full3      2         ECO'd route, signoff      +11.9        0         +5.1          -         0    9,454
eco4       2         ECO trial, 4 checks       +19.5        0         +5.1          -         0    -
eco6       2         ECO trial, 4 checks       +19.1        0         +3.7          -         0    -
full4      2         global route and repair   +0.0         0         +16.0         0         -    -
full4      2         detailed route            -            -         -             -         0    -
full4 eco  2         timing ECO                +17.4        0         +4.7 (est.)   -         0    -
full4      2         ECO'd route, signoff      +19.1        0         +3.7          -         0    9,457
full5      2         global route and repair   +0.0         0         +16.0         0         -    -
full5      2         detailed route            -            -         -             -         0    -
full5 eco  2         timing ECO                +17.4        0         +4.7 (est.)   -         0    -
full5      2         ECO'd route, signoff      +19.1        0         +3.7          -         0    9,457
eco7       2         ECO trial, 5 checks       +19.7        0         +9.1          -         0    9,460
full6 eco  2         timing ECO                +17.4        0         +10.0 (est.)  -         0    -
full6      2         ECO'd route, signoff      +19.7        0         +9.1          -         0    9,460
full7      2         clock tree and repair     +0.0         0         +15.9         -         -    -
full7      2         global route and repair   +0.0         0         +16.0         0         -    -
full7      2         routed, extracted         +1.4         0         −18.3         -         0    -
full7 eco  2         timing ECO, stopped       -            -         -             -         846  -
full8      2         clock tree and repair     +0.0         0         +15.4         -         -    -
full8      2         global route and repair   +0.0         0         +16.0         0         -    -
full8      2         detailed route            -            -         -             -         0    -
full8      2         ECO'd route, signoff      +22.2        0         +9.3          -         0    9,059
full9      2         global route and repair   +0.0         0         +16.0         0         -    -
full9      2         detailed route            -            -         -             -         0    -
full9      2         ECO'd route, signoff      +22.3        0         +8.3          -         0    9,054
full10     2         clock tree and repair     -            0         +15.1         -         -    -
full10     2         global route and repair   -            -         -             0         -    -
full10     2         detailed route, stopped   -            -         -             -         78   -
full11     2         clock tree and repair     -            0         +15.7         -         -    -
full11     2         global route and repair   -            -         -             0         -    -
full11     2         detailed route            -            -         -             -         0    -
full11     2         ECO's extraction, failed  -            -         -             -         -    -
full12     2         clock tree and repair     -            0         +15.7         -         -    -
full12     2         global route and repair   -            -         -             0         -    -
full12     2         detailed route            -            -         -             -         0    -
full12     2         ECO'd route, signoff      +10.2        0         +8.2          -         0    9,201
full13     2         clock tree and repair     -            0         +15.7         -         -    -
full13     2         detailed route            -            -         -             -         0    -
full13     2         ECO'd route, signoff      +10.2        0         +8.2          -         0    9,201
power1     2         clock tree and repair     -            0         +14.7         -         -    -
swap1      2         metal ECO, signoff        +10.2        0         +8.1          -         13   9,201
swap2      2         metal ECO, signoff        +10.2        0         +8.1          -         0    9,201
t16        2         clock tree and repair     -            0         +15.5         -         -    -
solver1    2         clock tree and repair     -            0         +15.9         -         -    -
int1       2         clock tree and repair     -            0         +16.0         -         -    -
int1       2         global route and repair   +20.1        0         +16.2         0         -    -
int1       2         detailed route            -            -         -             -         0    -
leaf1      2         clock tree and repair     -            0         +15.5         -         -    -
leaf1      2         global route and repair   +20.1        0         +16.2         0         -    -
leaf2      2         global route and repair   +20.1        0         +16.2         0         -    -
full16     2         clock tree and repair     -            0         +15.5         -         -    -
full16     2         global route and repair   +20.1        0         +16.2         0         -    -
full16     2         detailed route            -            -         -             -         0    -
full16     2         ECO'd route, signoff      +22.8        0         +10.0         -         0    9,065
full17     2         global route and repair   +20.6        0         +16.0         0         -    -
full17     2         detailed route            -            -         -             -         0    -
full17     2         timing ECO, stopped       −0.4 (ext.)  -         +7.0 (ext.)   -         82   -
fan1       2         global route and repair   +20.1        0         +16.1         0         -    -
fan1       2         detailed route            -            -         -             -         0    -
fan1       2         timing ECO, crashed       +32.8 ext.   -         +3.7 (ext.)   -         0    -
full18     2         clock tree and repair     -            0         +10.6         -         -    -
full18     2         global route and repair   +20.1        0         +16.0         0         -    -
full18     2         detailed route            -            -         -             -         0    -
full18     2         routed, signoff (no ECO)  +22.9        0         +7.4          -         0    8,948
=========  ========  ========================  ===========  ========  ============  ========  ===  ==========

In the first ``base`` placement row the scan flops were barred from resizing
(``SDF*`` in the flow's don't-use list), so a scan flop driving the
cross-pair error copies had 165 ps of clock-to-output. Allowing them to be
resized gave the second row. The global-route row is the flow's own figure;
``func`` read alone on the same database gives −2.7 ps (the solver's clock
gate enable) and +10.7 ps of hold.

The ``full1`` rows up to global route are the flow's own figures; the
``signoff`` rows are sign-off's (extracted parasitics, ``func`` setup at SS
and the worst hold over both modes at FF). Area there is sign-off's standard
cell area without fill, decaps and taps. The ``full1 eco`` row is the ECO
script's own estimate after its repair, and its DRC column the router's
violations left at the end; that database is not the hand-off. The ``eco4`` and ``eco6`` rows are
sign-off's, from a run of four of its checks only (``parasitics``,
``slack``, ``clocks`` and ``electrical``), on trial variants of ``full3``'s
routed database.

Records:

* ``trial.rst``: the first synthesis count, which set ``OLDER_TAPS`` to 2.
* ``base.rst``: the first placement, clock tree and global route at two taps.
* ``route1.rst``: the first detailed route, on a database of mixed inputs.
* ``full1.rst``: the first full pass of the committed RTL to the GDS, the
  timing ECO and a whole sign-off run; ``signoff.csv`` holds its recorded
  figures then and ``full1_layout.png`` its routed layout.
* ``tree1.rst``: the new tree, the SRAM gates matched to their stations, the
  stations packed in their channels, and the hold buffers by path class.
* ``eco2.rst``: the timing ECO on ``full1``'s database, which routed clean
  once the clock trunks were routed without their non-default rule.
* ``heaps1.rst``: the hand-written compressor trees at placement, with the
  decision loop's slack before and after.
* ``full3.rst``: the release candidate, ``make signoff`` end to end from a
  clean checkout of commit 1a4b60b; ``full3_layout.png`` is its routed
  layout.
* ``eco4.rst``: runs ``eco4`` to ``eco6``, the ECO stage on ``full3``'s
  routed database repairing clock-pin and data slew as well; ``eco5`` was
  stopped on a miss that sign-off did not see and has no row.
* ``full4.rst``: ``make signoff`` end to end from a clean checkout of
  commit 21f1f0f, SIGNOFF PASS; ``full4_layout.png`` is its routed layout
  and ``signoff.csv`` holds its recorded figures.
* ``eco7.rst``: the ECO stage keeping 6 ps of hold for the chip, tried on
  ``full5``'s routed database.
* ``full6.rst``: ``make signoff`` with that change on ``full5``'s build
  folder (stages up to the routed database kept by content), SIGNOFF PASS,
  and its release run; ``full6_layout.png`` is its routed layout and
  ``signoff.csv`` holds its recorded figures.
* ``full5.rst``: the same flow inputs built again by ``make signoff`` from a
  clean checkout of commit 37d6709, with the same figures, and the release
  run on that build, SIGNOFF PASS with ``--release``.
* ``release12.rst``: release 1.2's figures measured again from ``full6``'s
  build, the table that release 1.3 is set against.
* ``full6_gap.rst``: the hold gap between the flow's estimate after global
  route and sign-off's extraction, by class, on ``full6``.
* ``tree2.rst``: trials of the tree step on ``full6``'s placement (leaf
  balance, SRAM gates on buffers of their own, scan order by leaf).
* ``full7.rst``: the new tree routed, its hold gap, and an ECO that stopped
  at 846 routing markers.
* ``full8.rst``: the release 1.3 candidate, ``make signoff`` end to end from a
  clean checkout of commit d29957d, SIGNOFF PASS with four own checks
  failed; ``full8_layout.png`` is its routed layout and ``signoff.csv`` holds
  its recorded figures.
* ``full9.rst``: release 1.3, ``make signoff`` end to end from a clean
  checkout of commit fb720be, SIGNOFF PASS and every own check passed, and
  its release run; ``full9_layout.png`` is its routed layout and
  ``signoff.csv`` holds its recorded figures.
* ``full9_gap.rst``: the hold gap measured again on ``full9``, which set the
  scan links' margin to 13 ps.
* ``full10.rst``: the first full run with spares and the clock trunk,
  stopped in detailed routing on rectangle-only markers at the trunk's vias.
* ``full11.rst``: the same with the trunk on double spacing, routed clean,
  stopped at the ECO's extraction on nets named like their drivers.
* ``full12.rst``: release 1.4, ``make signoff`` end to end from a clean
  checkout of commit d72244c, SIGNOFF PASS and every own check passed;
  ``full12_layout.png`` is its routed layout, ``full12_clock.png`` its clock
  distribution, and ``signoff.csv`` holds its recorded figures.
* ``trunk1.rst``: trials of a clock trunk of our own along the strip on
  ``full9``'s placement (t1 to t5 against the committed tree step).
* ``full9_port_skew.rst``: sign-off's port skew items of ``full6``,
  ``full8`` and ``full9``, by mode.
* ``full13.rst``: release 1.4 built again by ``make signoff`` from a clean
  checkout of commit d72244c on a new machine, with the same figures, its
  release run, and the trunk's delay and the worst setup path traced.
* ``power1.rst``: a trial of the tree step on ``full13``'s placement with
  BUFx12f in place of BUFx24 as the branch trees' roots.
* ``swap1.rst``: the first trials of the release 1.5 ECO (``SWAP_HOLD``) on
  ``full13``'s build: the read-back term moved after ``equiv`` failed, the
  first route of the changed nets with 13 corner-spacing markers, the
  ``[frozen]`` layer list corrected, and the new paths' slacks.
* ``full14.rst``: release 1.4 and the ECO from a clean clone, in three
  steps in one build folder; the rebuilt start's digest equals release
  1.4's, both sign-offs pass with ``--record``, two own checks of the ECO
  failed on script faults since fixed, and the ECO's release run.
* ``full15.rst``: one ``make signoff`` of release 1.4 and the ECO from a
  clean clone, end to end: both sign-offs and every own check pass, and the
  ECO's release run.
* ``swap2.rst``: the ECO with kept wires on ``full13``'s build: two route
  rounds, no marker, and sign-off of ``axc_eco`` passing (not recorded).
* ``solver1.rst``: the solver's multiply stage fenced into tap 4's region
  for global placement, on the release 1.6 RTL at the tree step; boxes
  further west split the solver and were stopped.
* ``t16`` is the release 1.6 RTL through the tree step with release 1.4's
  flow settings, the baseline of the release 1.6 trials (its figures are in
  *Run solver1*).
* ``power2.rst``: clock power levers at the tree step on build ``t16``'s
  placement (no dummy loads, BUFx12f roots and leaf buffers, LVT taps, leaf
  size, gate minimum, trunk flavour), with the clock network's power by
  item; the flow takes trial t6.
* ``trunk2.rst``: the ``clk`` trunk held on M6 and M7 by the clock layer
  range, a routed trial of the trunk alone on the release 1.6 RTL's tree
  step, the width chosen from sign-off's extraction, and the deck on the
  windows that the trunk crosses.
* ``int1.rst``: release 1.6's flow changes together from a clean clone, the
  tree step and global route.
* ``eco8.rst``: trials of a timing ECO that routes only the nets it changes
  on release 1.4's routed build; no round converged.
* ``leaf1.rst``: far registers of a leaf get a leaf buffer of their own, on
  ``int1``'s placement, through global route; trial ``leaf2`` adds hold
  margin to scan links between taps, and trial ``slew1`` a slew margin
  after global routing, which was not kept.
* ``eco9.rst``: the changed-nets route tool on run ``int1``'s timing ECO;
  its rounds did not converge.
* ``eco10.rst``: the timing ECO in one session with the rule wiring given
  back, on run ``int1``'s routed build.
* ``full16.rst``: release 1.6, one ``make signoff`` from a clean clone of
  ae0081c, end to end, and the release run.
* ``full17.rst``: release 1.7 from a clean clone of f7601c3, stopped in the
  timing ECO's functional round, whose route stalled at 76 and 82 markers
  in three attempts; not built.
* ``fan1.rst``: nets of more than 32 loads split by the flow; routed clean
  and the ECO's route converged, then the ECO crashed on a ruled net
  without wiring.
* ``full18.rst``: release 1.7, one ``make signoff`` from a clean clone of
  cfcf3f3, end to end (the ECO found nothing to repair), and the release
  run.
