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

The finishing stage then wrote ``6_final.odb``, and the sign-off layout
checks were run on it (``signoff run signoff/axc.toml --only
placement,macros,grid,routing,antenna``)::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  macros       7 of 7 items passed, 291 s
    PASS  routing      5 of 5 items passed, 507 s
    figures: die_area_um2=39752 core_area_um2=37227 cell_area_um2=9385.1 wire_length_um=4.2685e+05

``flow/views.tcl`` wrote the LEF abstract, the netlist, the slow Liberty
model and the SPEF from it; the GDS had not been streamed when it ran.

Not done on this database: timing after routing, the GDS checks (DRC, LVS),
power, IR drop and the function and logic checks. The next route must start from a clean clock-tree database of
the committed RTL in a flow variant of its own.
