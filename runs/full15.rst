Run full15: release 1.4 and release 1.5 by one make signoff (not ended)
=======================================================================

Run ``full15`` is one ``make signoff NUM_CORES=8`` (``ROUTE_CORES`` at its
default of 14) from a clean clone of commit 94b88a9, with an empty build
folder (a link to a new folder under ``/var/cache``) and an empty HOME. It
started at 16:37 UTC and builds release 1.4 from synthesis, its timing ECO,
views, the patched RTL's synthesis, the release 1.5 ECO and its views, and
then runs ``scripts/full_checks.py``: both sign-offs with ``--record`` and
every own check on both databases.

At 19:12, while release 1.4's timing ECO stage ran, the clone was brought
to commit 3b40fdc. Its changes from 94b88a9 are the two own-check scripts
fixed after run ``full14`` (the ECO's path check and pin order), the
hand-made mutants of the hold logic with their CI entry, ``runs/signoff.csv``
and documents. None of them is an input of a flow stage, and the own checks
had not started.

Stage times so far (file times of the build's results):

=====================================  ==========
stage                                  ended
=====================================  ==========
synthesis                              16:42
floorplan                              16:44
global and detailed placement          16:54
clock tree and shift hold repair       17:20
global route                           17:31
detailed route and fill                18:52
final report and GDS                   19:01
=====================================  ==========

The rest of the run had not ended when this record was written.
