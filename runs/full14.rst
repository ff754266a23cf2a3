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
* ``scripts/full_checks.py`` (both sign-offs with ``--record`` and every own
  check) had started; its results are not in this record.

``signoff run signoff/axc_eco.toml --release`` was not run.
