Alien-crosstalk canceller: bus plan
===================================

Five buses of the block were planned to run further than a third of the
core's width (169 um of 506.9 um). The memory request bus leaves the arbiter
in the capture unit at the west end of the macro row and is registered once
in each pair's channel on its way east. Read data comes back on an OR chain
that is registered in each channel on its way west. The ``dm_*`` outputs
cross the strip from stage B of the predictor through two stations to the
east output register. The coefficient words pass from the solver to the
shadow registers through one station in the update control, and the ring
slave's output flits go straight from their register to the east edge within
one ``ring_clk`` cycle.

Plan
----

============  ==========  ==============================  ===========================================
bus           bits (RTL)  from, to                        registered stations
============  ==========  ==============================  ===========================================
request       78          arbiter (west end of the macro  one in each pair's channel (pair pitch
                          row) to every pair              45.44 um)
return        65          every pair to the capture and   one in each pair's channel
                          engine registers
``dm_*``      66          stage B (west zone) to the      two, then the output register, in the band
                          east edge                       above the macros
coefficient   19          solver (band above the macros)  one, the load registers of the update
                          to the shadow registers         control
ring          33          ring slave (west zone) to the   none; one ``ring_clk`` cycle of 4 ns
                          east edge
============  ==========  ==============================  ===========================================

The plan fixes no routing layer for any bus. Every bus met its cycle with at
least 180 ps of routed setup slack in run ``full1`` with the router free to
use M2 to M7, so no layer needs to be reserved. The plan fixes the position of
the request and return stations (each in its own pair's channel), but not of
the ``dm_*`` and coefficient stations, which only have to stand in the band
above the macros. The flow of run ``full1`` did not hold the pair stations
in their channels, so they stand where the placer put them (see
`Pair channels`_).

Routed buses, run ``full1``
---------------------------

The tables below are written by ``scripts/bus_report.sh`` from the final
database of run ``full1`` (flow variant ``base``, before the timing ECO) with
sign-off's extraction of it. The script runs ``flow/bus_report.tcl`` once at
the slow corner (setup) and once at the fast corner (hold), each in an
OpenROAD session of its own in sign-off's ``func`` mode, and merges them
(``scripts/bus_table.py``). To refresh them on another run::

    scripts/bus_report.sh RESULTS PARASITICS RUN build/bus doc/bus_plan_tables.inc

The columns are read as follows:

* bits are the registers of a station that reach the next one. The request
  bus has 78 bits in the RTL, but the sign extension of each 16-bit capture
  word shares its flop, so 62 flops carry it. Each ``dm_*`` stage has 54 flops
  for 66 ports, because bits 10:8 of a pair's soft value are bits 2:0 of its
  decision.
* x runs from the first driver to the farthest load, and the x figures of a
  leg are the minimum, median and maximum of the cell centres.
* routed layers are the layers that hold at least 5 % of the routed wire of
  the bus's nets, vias left out.
* repeaters are the flow's buffers and inverters on the paths between
  stations, without hold buffers and without the inverter behind the QN of
  every scan flop. The pitch is the distance from driver to load divided by
  the repeaters on the path plus one, averaged over the bits.
* slack is the worst of any path from a station of the bus to the data pins
  of the next station, the macros or the ports. Paths into scan inputs are
  left out, since they belong to the chains.

.. include:: bus_plan_tables.inc

How the plan came out
---------------------

Every planned bus keeps more than 180 ps of routed setup slack at the slow
corner. ``dm_*`` has the least, on the leg from the output register to the
ports, which carries the 450 ps output delay. Routing put about half of the
long legs on M6 and most of the rest on M2 to M4. M5 holds at most 11 % of a
leg and M7 less than 5 %.

The only hold miss of the block in run ``full1`` (−0.5 ps at FF) is on the
request bus, on the leg from pair 4's station to its east SRAM's enable
(``bank[4].pair.request_out_row[9]`` to ``ce_in``). The SRAM has only a
typical view, so that figure is an estimate.

The request stations stand where wire length alone put them, and several
stand one channel or more west of their own pair (pairs 4 to 6 have almost
none of their request registers in their channel). A misplaced station
lengthens the wires to its own macros, up to 130 um, and hold repair put
2,427 buffers on the paths from the stations to the macros, about a third of
the block's hold buffers. The return stations of pairs 6 and 7 also stand
outside their channels.

Only the first ``dm_*`` station is spread along the strip. The second station
and the output register both sit at the east end, so the first two legs carry
wires of up to 146 um.

The coefficient load is no long bus in this placement: the solver's word
registers were placed in the west zone (x 94 to 104 um) next to the update
control and the predictor, so the whole load spans 74 um.

The placement makes other connections longer than a third of the core. Most
are inside the covariance engine and the solver, which spread along the band
above the macros from x 46 to 420 um. Two are in the predictor, whose stage A
registers (x 53 to 79 um) and ``stage_b_valid`` reach one soft-value register
that the placer put at x 239 um. They are listed in the last table and
reported like buses in the first. The tightest are
``cov_engine.high_product`` to ``cov_engine.sums_high`` (+16.9 ps of setup at
SS), ``solver.total`` to ``solver.words`` (+32.3 ps), ``solver.word_address``
(+66.9 ps) and the prediction loop's ``stage_a`` to ``soft_value``
(+73.0 ps). The core reset register (``reset``) also reaches 1,680 registers
up to 335 um away, through a buffer tree. It is a broadcast, not a bus, and
its paths are in sign-off's timing.

Open items
----------

* The pair stations of run ``full1`` are not in their channels. The final run
  must show them there, in the pair channel table.
* The hold buffers on the request bus between the stations and the macros
  (2,427 in run ``full1``) are not yet explained.
* The covariance engine's long internal connections have the least setup
  margin of any long connection (+16.9 ps), and none of them is registered
  on its way.
