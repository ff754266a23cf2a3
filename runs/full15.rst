Run full15: release 1.4 and release 1.5 by one make signoff
===========================================================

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
release 1.4's timing ECO, GDS          20:51
release 1.4's views (read back, PASS)  20:55
release 1.5 ECO, GDS                   21:32
release 1.5 views (read back, PASS)    21:37
patched RTL through synthesis          21:49
own checks and sign-offs started       21:50
=====================================  ==========

In the ECO stage the placed-cell digest of the rebuilt release 1.4 equals
the committed one::

    placed digest: PASS build/flow/results/asap7/axc/eco/6_final.odb, 170547 cells, digest c98c900fbb93c12a96142042dbda60553a3d2087222701ac00d302900f78e937 as in eco/release_1.4_placed.sha256

The ECO used the same 13 spare cells and 28 changed nets as run ``full14``.
Its route left 4 markers of listed nets after the first round and none after
the second, with the 81 markers of other nets left as they were::

    eco route: 0 markers of listed nets, 81 of other nets alone left as they were
    eco route: PASS

At 21:50, when ``scripts/full_checks.py`` started, ``signoff run
signoff/axc_eco.toml --release -j 6 --out build/signoff/release_eco`` was
started beside it on the same build, at 3b40fdc.

The release run ended first (48 minutes)::

    PASS  frozen       14 of 14 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS axc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

so this build's ECO gives the figures that ``runs/signoff.csv`` carries from
run ``full14``. In ``scripts/full_checks.py``, ``signoff run
signoff/axc.toml --record`` gave::

    SIGNOFF PASS axc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and left ``runs/signoff.csv`` unchanged.

``signoff run signoff/axc_eco.toml --record`` gave::

    SIGNOFF PASS axc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

again with ``runs/signoff.csv`` unchanged, and every own check passed on
both databases, the two fixed after run ``full14`` among them (the ECO path
check's bad case printed ``eco paths: FAIL no net swap_hold_armed``, and pin
order traced chain 3 to 1,000 flops on the ECO's database)::

    signoff: 39 passed, 0 failed

The ``make signoff`` ended with return code 0 after 7 h 26 min.

Not run on this build: the hand-made mutants of the hold logic, which run on
the RTL in CI.
