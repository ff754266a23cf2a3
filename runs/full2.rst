Run full2: synthesis without memory inference, to global route
===============================================================

A trial of one setting against the ``rtl`` miss of run ``full1``, in a
separate checkout and build folder, from commit b6f418c with two changes:
``SYNTH_SLANG_ARGS = --no-implicit-memories`` (no memory inference in the
Verilog front end) and the frozen core (``AXC_CORE_SIZE``). It ran through
global route on 8 threads and was stopped before detailed routing; its folder
is not kept. Only the frozen core was committed.

Figures:

* synthesis: 60,211 standard cells (386 fewer than ``full1``), 16.2 % SLVT;
  the netlist alone would give a core of 509.220 x 72.900 um at 53 %, and
  the frozen core holds it at 52.8 %;
* clock tree and repair: +0.2 ps setup, 7,134 hold buffers; hold in
  ``shift``: −22.5 ps before and +15.0 ps after 84 buffers;
* global route: no overflow, 530 mm; repair to +0.05 ps with 587 more hold
  buffers.

``signoff run --only rtl`` on its global-routed database (a configuration
pointing ``files.odb`` there, 759 s) failed worse than on ``full1``::

    FAIL  rtl          3 of 6 items passed
      fail outputs: 14 of 164 outputs differ from the RTL
      fail registers: 329 of 5592 registers' next states differ from the RTL
      fail macros: 256 of 1200 macro inputs differ from the RTL
      note: 3264 registers of the RTL have no partner: cov_engine.sums_low[0][15], ...
      note: 2900 registers of the final netlist have no partner: ..., cov_engine.high_product[100], ...

Without memories the front end names each unpacked array's flops by one
flat bit index (``high_product[100]``), while the check names the RTL's by
element and bit (``high_product[7][19]``). With memories (``full1``) the names
are by word and bit, and only the widened arrays failed to pair. So the
setting was not kept; packed arrays in the RTL, which both sides name alike,
remain the open fix.
