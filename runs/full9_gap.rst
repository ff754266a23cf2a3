Run full9 hold gap: the scan links' margin measured again
=========================================================

``scripts/hold_gap.sh`` on the build of run ``full9`` (release 1.3), the
global-route database against the final one with sign-off's extraction at
FF, on 4 threads::

    bash scripts/hold_gap.sh \
        /var/cache/axc-full9/flow/results/asap7/axc/base/5_1_grt.odb \
        /var/cache/axc-full9/flow/results/asap7/axc/eco/6_final.odb \
        /var/cache/axc-full9/signoff/axc/parasitics/FF.spef OUT

It ended with ``hold gap: PASS``. It compared 25,382 endpoints (9,340 in
``func``, 16,042 in ``shift``), found 2,043 hold buffers in the estimate's
database and 2,092 in the final one, and 17 clock pins that the ECO moved to
another leaf. The estimate's worst hold was +5.1 ps in both modes, the
extracted +10.3 ps in ``func`` and +8.3 ps in ``shift``, as sign-off gave.

Gap by class, endpoints untouched by the ECO, in ps (trimmed)::

    class                   count  gap 50     90     95     99    max  final 1     50
    scan link                7935     0.7    2.1    3.0    6.7   32.2     13.8   21.7
    scan link, same leaf     7468     0.7    2.0    2.7    5.5   32.2     14.4   21.7
    scan link, other leaf     467     0.3    4.9    7.4   16.9   25.6     10.5   21.3
    SRAM inputs              1174     3.0    8.7   10.5   14.3   26.1     17.0   36.7
    loop                     4905     1.4    2.9    3.7    8.9   42.0     20.2   43.0
    stations                  977     0.6   10.0   13.4   29.4   40.1     14.6   61.3
    crossings                  43     0.5    2.6    2.9    3.1    3.1     11.5   21.9
    other                    2208     1.1    5.2    7.6   18.6   55.1     19.1   73.6

Scan order by leaf left 467 links between leaves, against 3,930 in run
``full6``.

Scan links' margin
------------------

``scripts/scan_link_gap.py OUT/hold_gap.tsv 26`` gives the gap of the links
in ``shift`` that the ECO left alone, split by leaf and by the estimate
(under 26 ps, within 10 ps of the flow's margin of 16 ps, are the links that
a margin decides):

=========================================  =====  =======  =======  =======
links                                      count  p95      p99      p99.9
=========================================  =====  =======  =======  =======
inside one leaf                            7,468  2.7      5.5      10.2
inside one leaf, estimate under 26 ps      5,064  1.8      2.7      3.9
between leaves                             467    7.4      16.4     25.6
between leaves, estimate under 26 ps       322    4.0      5.9      7.4
=========================================  =====  =======  =======  =======

The margin is the 99th percentile of the in-leaf gap of the decided links
plus the 10 ps to which the ECO repairs hold, rounded up to the next half
picosecond. On ``full6`` that was 2.4 ps and gave 12.5 ps. On ``full9`` it
is 2.7 ps, which gives 12.7 ps, so ``AXC_SCAN_HOLD_MARGIN`` is reset to
13 ps for release 1.4. The links between leaves of ``full9`` (5.9 ps at
p99 under the bound) would call for 16 ps, but they are 6 % of the links.

What was not done: the gap of the release 1.4 tree is measured on its own
final run, not here.
