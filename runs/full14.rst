Run full14: release 1.4 and the release 1.5 ECO from a clean clone, in three steps
==================================================================================

Run ``full14`` builds release 1.4 and the release 1.5 ECO and signs both
off. It was made in three steps in one build folder:

1. A clean clone of commit 5bcfa6d with an empty build folder (a link to a
   new folder under ``/var/cache``) and an empty HOME ran ``make views
   eco-synth NUM_CORES=8``: release 1.4's flow from synthesis to its views,
   and the patched RTL through the frozen synthesis step. It ended with
   return code 0 after 14,134 s (3 h 56 min).
2. The clone was then moved to commit 6456d14, whose changes from 5bcfa6d
   touch only the ECO's route tool (keeping the wires of nets that only
   gained pins), its test and the physical notes, and ``make signoff
   NUM_CORES=8`` ran in the same build folder. Every stage of release 1.4
   was kept by its content stamp (``synth`` to ``eco``: "inputs
   unchanged"), the views were written again, and the ECO stage ran.

3. The stop of the second step ended that ``make signoff`` during the ECO's
   sign-off. The clone was then moved to commit 94b88a9, whose changes
   from 6456d14 are the power-by-group script's configuration file and
   records, and ``make signoff NUM_CORES=8`` ran again in the same build
   folder (2 h 32 min). Every stage, the ECO's included, was kept by its
   content stamp; the views were written again, and sign-off and every own
   check ran on both databases.

So the run is not one ``make signoff`` from a clean checkout of one commit.

What the second step showed:

* The placed-cell digest of the rebuilt release 1.4 equals the committed
  one::

    placed digest: PASS build/flow/results/asap7/axc/eco/6_final.odb, 170547 cells, digest c98c900fbb93c12a96142042dbda60553a3d2087222701ac00d302900f78e937 as in eco/release_1.4_placed.sha256

* Release 1.4's views passed their read-back (``views check: PASS``).
* The ECO used the same 13 spare cells and 28 nets as trial ``swap2``; its
  route, as there, left 4 markers of listed nets after the first round and
  none after the second (``eco route: PASS``); the ECO's views passed their
  read-back.
* ``scripts/full_checks.py`` then ran. Its ``signoff run signoff/axc.toml
  --record`` on the rebuilt release 1.4 gave::

    SIGNOFF PASS axc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  and left ``runs/signoff.csv`` byte for byte as committed (the ``axc``
  figures repeat). Of the own checks on release 1.4's database, the
  floorplan, SLVT share, clock reports and their bad copies, the
  unclocked-register case, gate slew and its bad copies, scan shift, spare
  check, hold classes, pin order and the views' bad cases passed; **power
  by group failed**: since the release 1.5 configuration moved ``[power]``
  into ``signoff/axc_common.toml``, the script still read ``macro_mw`` from
  ``signoff/axc.toml``, found no SRAM allowance and summed 33.43 mW against
  the report's 57.43 mW. The script now reads ``signoff/axc_common.toml``
  and passes on the same files (57.4298 mW both); the fix came after this
  run's start, so the run stays failed on that check. The ECO's sign-off
  with ``--record`` and the own checks on the ECO's database had not run
  when this record was written.
* Beside it, ``signoff run signoff/axc_eco.toml -j 6`` (not ``--record``,
  own ``--out``) on this build's ECO database gave::

    SIGNOFF PASS axc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

  with ``frozen`` 14 of 14, the goals 0 cells added, removed, resized or
  moved and 28 nets rerouted, setup +10.2 ps at SS, hold +8.1 ps at FF in
  ``shift``, power 57.432 mW and ``record`` 23 of 23 (44 minutes, while
  the own checks ran).

Third step
----------

``scripts/full_checks.py`` ended with ``signoff: 37 passed, 2 failed``.

* ``signoff run signoff/axc.toml --record`` on release 1.4::

    SIGNOFF PASS axc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  with ``runs/signoff.csv``'s ``axc`` rows unchanged, and every own check
  on release 1.4's database passed, power by group among them
  (57.4298 mW, equal to sign-off's figure) and the placed-cell digest
  (``c98c900f...``, 170,547 cells, as committed).
* ``signoff run signoff/axc_eco.toml --record`` on the ECO::

    SIGNOFF PASS axc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  ``frozen`` 0 changes in base layers, placement, ports, pins, pin order,
  outline, clock tree and V6 to M9; 0 cells added, removed, resized or
  moved; 28 nets rerouted; setup +10.2 ps at SS, hold +8.1 ps at FF;
  power 57.4321 mW; DRC 0. The recording changed two ``axc_eco`` rows of
  ``runs/signoff.csv`` from trial ``swap1``'s (power 57.4322 to 57.4321 mW,
  wire length 462,524 to 462,522 um), and the repository carries this
  run's rows.
* Own checks on the ECO's database that passed: clock reports at both
  corners, skew moved by +0.0 ps (40.0 ps at SS, 36.1 ps at FF), the
  ECO's path slacks, gate slew (worst 36.4 ps), power by group
  (57.4321 mW), scan shift (chain 3 with ``spare_19_flop_0`` stitched,
  1,000 flops, not inverting, 0 wrong) and its bad case, the spare check
  (88 complete modules, 1,739 of 1,739 rows in reach, 13 cells used) and
  its bad case, hold classes, the views' bad cases and the LEF equal to
  release 1.4's.

The picture of the ECO's region drawn from this run's database by
``scripts/eco_image.sh`` is byte for byte ``swap2_region.png``.

Two own checks failed, both on faults of their scripts, not of the design:

* ``full_eco_paths_bad`` (the ECO's path check run on release 1.4's
  database, which must fail with ``eco paths: FAIL``) failed as it should
  have, but on a Tcl error (``STA-0511``, no net ``swap_hold_armed``)
  that printed no FAIL line, so the bad case did not show its message.
  The check now looks for the ECO's nets first and prints the FAIL line,
  and every session that ends without its PASS line prints one too.
* ``full_eco_pin_order`` stopped chain 3 after 969 cells: its tracer knew
  SI pins and lockup latches only, not a spare flop behind its scan mux.
  It now follows the mux (an AO22 with the chain on A2 and the flop's D on
  its output), as the chain tracer of the ECO stage does.

With the fixed scripts (commit 3b40fdc) on this run's files the path check
passes on the ECO's database (worst setup +244.1 ps at SS on the
read-back, worst hold +30.1 ps at FF in ``shift`` on its next state) and fails on
release 1.4's with ``eco paths: FAIL no net swap_hold_armed`` in each of the
four sessions; pin order passes on both databases, with chain 3 at 1,000
flops on the ECO's and 999 on release 1.4's. The run itself stays failed on
those two checks.

Release run
-----------

The clone was then brought to commit 3b40fdc, which carries the two fixed
scripts and this run's ``axc_eco`` rows of ``runs/signoff.csv`` and changes
no input of a flow stage, and ``signoff run signoff/axc_eco.toml --release
-j 8 --out build/signoff/release_eco`` ran on the build (41 minutes, beside
run ``full15``)::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS axc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``frozen`` 14 of 14, setup +10.2 ps, hold +8.1 ps, 57.432 mW, IR drop
1.43 % and ``gatesim`` 24 of 24. While memory was short, the run was paused
for a few minutes at a time so that ``full15``'s detailed route could not
run out of it.

Not run on this build: the hand-made mutants of the hold logic, which run on
the RTL in CI.
