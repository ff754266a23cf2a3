Run full6 hold gap: the flow's estimate after global route against sign-off
===========================================================================

The flow repairs hold on every path of the block to one margin,
``HOLD_SLACK_MARGIN`` = 16 ps, which was set from the gap of functional
paths on run ``full1`` (physical design notes, section Repair margins). The
scan links carry most of the hold buffers, so we compared, endpoint by
endpoint on the build of release 1.2 (run ``full6``), the flow's hold slack
after global route with sign-off's extracted hold slack, by path class. We
changed no margin and no flow setting.

What we ran
-----------

The report is ``scripts/hold_gap.sh`` (``flow/hold_gap.tcl``). On run
``full6``'s build folder, ``/var/cache/axc-full5`` (``full6`` ran in the clone
and build folder of run ``full5``)::

    bash scripts/hold_gap.sh \
        /var/cache/axc-full5/flow/results/asap7/axc/base/5_1_grt.odb \
        /var/cache/axc-full5/flow/results/asap7/axc/eco/6_final.odb \
        /var/cache/axc-full5/signoff/axc/parasitics/FF.spef OUT

It ended with ``hold gap: PASS`` after 3 min 31 s on 4 threads. ``OUT`` was a
scratch folder outside the repository, so the per-endpoint table
(``hold_gap.tsv``, 25,382 rows) is not committed. The report runs five
OpenROAD sessions:

* The final database with sign-off's extraction and the platform's FF
  libraries, once in ``func`` and once in ``shift``.
* The global-route database in the flow's own environment (the flow's
  ``run`` target, both flow corners), in each mode, read at the fast corner.
* A comparison of the four tables.

Both sides read sign-off's constraints, ``constraints/axc_func.sdc`` and
``constraints/axc_shift.sdc``, after the parasitics, so the gap holds the
parasitics and the ECO and not the difference between the constraints.

The flow's estimate
-------------------

The global-route stage ends with ``estimate_parasitics -global_routing`` on
its routes in memory and writes them into ``5_1_grt.odb``. We load that
database as the flow's own viewer does (``grt::have_routes``, then the same
estimate) and do not route again. Two checks, run by hand once, support this:

* The routes loaded from ``5_1_grt.odb`` and written out with
  ``write_guides`` are byte for byte the stage's ``route.guide``.
* A fresh ``pin_access`` and ``global_route`` in the session gave other
  routes. 3,219 of the 17,365 ``func`` endpoints moved by more than 1 ps
  (from −46.1 to +33.2 ps), and the worst hold read −7.6 ps. That is not the
  estimate that the flow repaired against.

With the flow's own ``5_1_grt.sdc`` on the loaded routes, the worst hold at the
fast corner read +14.5 ps. The stage's repair had ended at +16.0 ps, before
its legalization and incremental route, and the stage prints no figure after
them.

Endpoints, modes and terms
--------------------------

Every endpoint with a hold check is taken once, in one mode:

* Scan links and crossings are read in ``shift``, since ``func`` has no hold
  check between ``clk`` and ``ring_clk`` and ``shift`` puts the ring slave on
  ``clk``.
* Endpoints that only ``shift`` checks (the SE pins) are read in ``shift``.
* Every other endpoint is read in ``func``.

That gave 9,340 endpoints in ``func`` and 16,042 in ``shift``, all of them
found in both databases. The classes are those of ``flow/hold_classes.tcl``
applied to the endpoint, with its scan shift class split in two. A scan link
is an SI pin fed from a flop's QN or a lockup latch (7,986), and scan other
holds the SE pins and the chain heads (8,021).

* The gap is the estimate less the extracted slack, so a positive gap is
  slack that the estimate promised and the extraction did not give.
* Skew is the capture clock arrival less the launch clock arrival, and check
  skew is that less the CRPR credit, which is what the hold check sees. The
  credit is taken from the timer's required time and clock skew. It is right
  only if every check then shows one uncertainty, and all 17,088 extracted
  and 17,105 estimated checks showed 8.00 ps.
* Same leaf means that the launch and capture clock pins hang on nets with
  one driver.
* Hold buffers are the instances named ``hold*``. The final database has
  7,944 and the global-route database 7,894.
* Percentiles are by rank.

The extracted worst hold is +9.3 ps in ``func`` and +9.1 ps in ``shift``, the
figures that sign-off gave for run ``full6``. The estimate's worst is
+13.0 ps in ``func`` and +7.5 ps in ``shift``, the latter at
``csr.csr_wdata[9]``, launched from ``ring_slave.cross_wdata[9]``. That
crossing is checked only in ``shift``, and the global-route stage repairs
``func`` alone.

The ECO moved 11 clock pins to another leaf and added 50 hold buffers. The 94
endpoints whose paths saw a new hold buffer or a moved clock pin (48 gained a
buffer, 40 had a moved clock, 6 both) are counted apart below.

Gap and slack by class
----------------------

All figures in ps, endpoints untouched by the ECO:

======================  ======  ======  ======  ======  ======  ======  =========  =========
class                   count   gap     gap     gap     gap     gap     extracted  extracted
                                p50     p90     p95     p99     max     p1         p50
======================  ======  ======  ======  ======  ======  ======  =========  =========
scan link               7,956   0.8     2.9     4.5     9.3     38.0    14.5       23.4
scan link, same leaf    4,026   0.8     1.9     2.4     6.1     38.0    15.7       22.7
scan link, other leaf   3,930   0.6     4.1     5.8     10.5    24.1    13.6       24.0
scan other              8,009   23.1    45.2    55.5    61.3    66.3    59.6       731.4
SRAM inputs             1,178   1.5     8.6     11.0    19.0    31.2    13.1       38.0
loop                    4,909   1.6     3.3     5.0     11.0    26.5    14.1       41.5
stations                999     1.5     9.7     12.1    17.4    23.8    17.4       70.0
crossings               28      0.9     5.5     6.1     6.9     6.9     10.1       27.4
other                   2,209   1.2     5.9     8.1     13.4    34.8    17.3       71.6
======================  ======  ======  ======  ======  ======  ======  =========  =========

======================  ======  ======  ======  ======  ==========  ===========
class                   skew    skew    check   check   mean hold   with a hold
                        p50     p90     p50     p90     time        buffer
======================  ======  ======  ======  ======  ==========  ===========
scan link               38.7    47.6    1.2     18.5    5.9         3,171
scan link, same leaf    38.8    44.8    0.7     1.3     5.8         667
scan link, other leaf   38.6    52.2    8.9     33.2    6.0         2,504
scan other              -       -       -       -       −1.0        7,990
SRAM inputs             35.6    59.0    16.1    28.1    50.0        1,062
loop                    38.6    50.1    0.0     35.7    6.1         716
stations                41.2    70.1    12.1    51.2    4.1         432
crossings               34.5    64.4    0.0     55.9    5.9         5
other                   39.3    59.1    12.9    36.6    5.4         101
======================  ======  ======  ======  ======  ==========  ===========

The raw skew of about 38 ps everywhere is mostly the 5 % derates on the
shared part of the tree, which the CRPR credit gives back. The scan other
endpoints start at the ``scan_en`` and ``scan_in`` ports, so they have no
launch clock. Their 7,990 buffered endpoints share 49 hold buffers, on the
``scan_en`` distribution and behind the chain heads, and their large gaps sit
on slack of hundreds of picoseconds.

The gap splits into a clock part (the extracted check skew less the
estimated one) and the rest. For same-leaf links the clock part stays within
−1.3 to +1.1 ps (p1 to p99) and the rest reaches +6.1 ps at p99. For
other-leaf links the clock part spans −10.7 to +8.3 ps.

Scan links
----------

In run ``full6``, 3,171 of the 7,956 links untouched by the ECO have a hold
buffer on their path, 667 of 4,026 within one leaf and 2,504 of 3,930 across
leaves. The paths of all 7,986 links hold 5,499 hold buffers.

Margins as a gap percentile plus the ECO's 10 ps repair target:

======================  =====  ======  ======  ==========  ============
links                   count  gap     gap     margin at   margin at
                               p99     p99.9   p99         p99.9
======================  =====  ======  ======  ==========  ============
all                     7,956  9.3     16.0    19.3        26.0
same leaf               4,026  6.1     10.0    16.1        20.0
other leaf              3,930  10.5    16.8    20.5        26.8
all, estimate < 26      4,843  5.8     10.5    15.8        20.5
same leaf, < 26         2,422  2.4     3.0     12.4        13.0
other leaf, < 26        2,421  6.8     11.3    16.8        21.3
======================  =====  ======  ======  ==========  ============

Over all links, the gap gives 19.3 ps at p99 and 26.0 ps at p99.9, which is
more than today's 16 ps. The largest gaps are on long links whose estimate
lies far above the margin, and no margin decides those. Over the links
estimated within 10 ps of the margin (under 26 ps), the same-leaf links give
12.4 ps at p99 and 13.0 ps at p99.9, and the other-leaf links give 16.8 and
21.3 ps.

* Links within one leaf support a margin of about 13 ps.
* Links across leaves need the 16 ps that they have now, or more.
* One margin for all links does not fall below 16 ps at p99.9.

The margins measured at 16 ps hold only if the gap of the links that would
lose their buffers matches that of the links without buffers today. We did
not run the flow at a lower margin.

Where the buffers come from
---------------------------

Each buffered endpoint has its extracted slack less the delay of the hold
buffers on its path. Under 0 ps the check needs the buffers. Under 16 ps
only the margin needs them. Above 16 ps they serve another endpoint on the
same nets (shared). Check skew is the p50 and hold the mean library hold
time of each group:

======================  ========  ==========  ======  ======  ======  ======  ======  =======  ===========
class                   buffered  slack p50   < 0     check   hold    < 16    check   shared   check skew
                                  unbuffered                                                   unbuffered
======================  ========  ==========  ======  ======  ======  ======  ======  =======  ===========
scan link, same leaf    667       14.7        0       -       -       537     0.8     130      0.7
scan link, other leaf   2,504     7.6         640     37.6    6.8     1,721   9.6     143      4.5
scan other              7,990     661.5       117     -       4.9     54      -       7,819    -
SRAM inputs             1,062     −4.8        620     20.8    50.0    199     11.6    243      −4.1
loop                    716       4.5         295     51.9    6.5     143     37.7    278      0.0
stations                432       37.5        80      55.1    5.6     39      35.4    313      13.0
crossings               5         −22.2       5       55.9    6.7     0       -       0        0.0
other                   101       12.9        34      53.8    6.1     26      44.7    41       12.7
======================  ========  ==========  ======  ======  ======  ======  ======  =======  ===========

By class:

* **Scan links within one leaf: the margin.** None would read under 0 ps
  without its buffers (a tenth under 13.3 ps, median 14.7 ps), and 537 of
  667 would sit between 0 and 16 ps, with a check skew of 0.8 ps.
* **Scan links across leaves: skew for a quarter, the margin for the
  rest.** 640 of 2,504 would read under 0 ps at a check skew of 37.6 ps, and
  1,721 only under the margin, at 9.6 ps.
* **Scan other: the check itself.** 117 of them would read under 0 ps
  without their buffers, and the rest share them. The skew of a port path
  was not measured.
* **SRAM inputs: the macro's own hold.** The macro asks 50.0 ps of hold
  against 4 to 7 ps at a flop, and 620 of 1,062 would read under 0 ps at
  20.8 ps of check skew. The 44 ps of extra hold is about twice that skew, and
  the inputs left without a buffer see −4.1 ps.
* **Loop: skew.** 295 of 716 would read under 0 ps at a check skew of
  51.9 ps, against 0.0 ps for the 4,193 loops without a buffer. 143 are held
  by the margin, at 37.7 ps.
* **Stations: shared, then skew.** 313 of 432 would read over 16 ps without
  their buffers, which serve other endpoints of the same nets. The 80 that
  need them see 55.1 ps of check skew.
* **Crossings: skew.** All 5 would read under 0 ps, at 55.9 ps of check
  skew in ``shift``. The ECO's 15 crossing endpoints are counted apart.
* **Other: skew, then the margin.** 34 of 101 would read under 0 ps at
  53.8 ps, and 26 only under the margin.

Margins for the other classes, from their own gap plus 10 ps:

=============  =====  ==========  ============  ===========  ==========  ============
class          count  margin at   margin at     count,       margin at   margin at
                      p99         p99.9         est. < 26    p99         p99.9
=============  =====  ==========  ============  ===========  ==========  ============
SRAM inputs    1,178  29.0        39.8          202          20.7        22.7
loop           4,909  21.0        31.8          455          20.4        21.4
stations       999    27.4        33.8          58           18.8        18.8
crossings      28     16.9        16.9          5            13.2        13.2
other          2,209  23.4        42.4          161          20.8        22.4
scan other     8,009  71.3        74.5          18           15.4        15.4
=============  =====  ==========  ============  ===========  ==========  ============

Among these classes only the crossings and scan other go under 16 ps, over
5 and 18 endpoints near the margin, where p99.9 is the largest value. None of
them supports a lower margin.

Endpoints that the ECO changed
------------------------------

======================  =====  =======  =======  =========
class                   count  gap p50  gap max  extracted
                                                 p1
======================  =====  =======  =======  =========
scan link               30     −2.4     78.9     12.9
scan other              12     14.6     33.1     11.5
SRAM inputs             6      −8.6     −4.2     20.6
loop                    8      −0.2     12.2     40.0
stations                17     0.7      15.9     11.1
crossings               15     −6.5     −5.3     15.1
other                   6      −21.4    40.4     11.4
======================  =====  =======  =======  =========

The 78.9 ps is ``cov_engine.sums_low[321]``, launched from
``solver.scan_pipe[2]``, whose clock pin the ECO moved from ``net8807`` to
``clknet_leaf_53_solver.clock_gate.gated_clk``. The negative gaps belong to
endpoints that the ECO buffered after the estimate, or whose own clock pin
it moved.

Bad input
---------

``bash tests/cases/hold_gap_bad/run.sh /var/cache/axc-full5`` runs the report
on four bad inputs and compares the failures with ``expected.txt`` there. It
ended with ``hold_gap_bad: PASS (the report failed on every bad input)``:

=============  ===========================================  =========================================
case           input                                        failure
=============  ===========================================  =========================================
missing_spef   an extraction that does not exist            ``missing file``, before any session
cut_spef       sign-off's extraction cut after its first    69,992 drivers with loads have no
               net                                          parasitics (``func``, extracted)
no_links       hand-written tables without a scan link      ``no scan link among the endpoints``
unparsed       the same tables with a field cut off         ``extracted_func.tsv:2: unparsed line``
=============  ===========================================  =========================================

Not run or not measured
-----------------------

* No flow stage, detailed routing or sign-off ran. The global-route stage's
  routes were read from its database, and the fresh route above was only a
  check.
* The flow's margin was not changed, so the margins above are not tried. At
  a lower margin fewer paths carry buffers, and their gap may differ from
  what was measured here.
* The global-route stage repairs with ``flow/axc_flow.sdc`` (``scan_en``
  free), and ``shift`` hold is repaired after the tree on placement
  estimates. Both sides here read sign-off's constraints, so the difference
  between the flow's constraints and sign-off's is not in the gap.
* Endpoints checked in both modes count in one, so the ``shift`` paths into
  the D pins of the ring slave (sign-off's worst ``shift`` path,
  ``ring_in_data[20]`` to ``ring_slave.cross_address[4]``, +9.1 ps here too)
  are not in the class figures.
* The extracted side reads the platform's FF libraries. Sign-off's timing
  reads its own copies of the sequential libraries, and we compared only
  its worst figures, not its endpoints.
* The unbuffered slack takes each hold buffer's delay from the earliest
  arrivals at its pins and keeps the driver's load as it is, so the split of
  the causes is an estimate.
* Of the ECO's changes, only new hold buffers and moved clock pins are
  counted apart. Its slew buffers and resized cells stay in the class
  figures.
* Paths from ports have no launch clock, so their skew is not given.
