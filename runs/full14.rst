Run full14: release 1.4 and the release 1.5 ECO from a clean clone (not ended)
=============================================================================

Run ``full14`` is the run meant to build release 1.4 and the release 1.5 ECO
and sign both off. It was made in two steps in one build folder:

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

So the run is not one ``make signoff`` from a clean checkout of one commit.

What the second step had shown when this record was written:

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

``signoff run signoff/axc_eco.toml --release`` was not run.
