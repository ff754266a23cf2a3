Run route1: first detailed route
================================

The first detailed route was started in the folder of flow variant ``base``
(8 threads) while a clock-tree and global-route run of the same variant was
still writing there. It routed a global route made from the clock-tree
database that stood in the folder when it began, which was older than the
``base`` figures in the runs table and older than the RTL now committed (the
covariance engine's clear was registered afterwards). Its figures therefore
speak only for routability, not for the committed design.

The router converged from 10,788 violations after the first pass to none::

    Completing 90% with 5 violations.
    Completing 100% with 0 violations.
    Total wire length = 426851 um.
    Total number of vias = 688011.
    Took 4762 seconds: detailed_route ... -droute_end_iter 64

Wire by layer: M4 130 mm, M6 53 mm, M5 8 mm, M7 0.2 mm, nothing on M8 or
M9. The router warned that the platform has no antenna diode cell
(GRT-0246).

Not done on this database: extraction, timing after routing, the GDS and any
sign-off check. The next route must start from a clean clock-tree database of
the committed RTL in a flow variant of its own.
