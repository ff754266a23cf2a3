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

The plan fixes no routing layer for any bus. Every bus meets its cycle with
at least 107 ps of routed setup slack in run ``full18`` with the router free
to use M2 to M7, so no layer needs to be reserved. The plan fixes the position of
the request and return stations (each in its own pair's channel), but not of
the ``dm_*`` and coefficient stations, which only have to stand in the band
above the macros. ``flow/stations.tcl`` finds each pair's station registers
and macros by name, packs the registers into the rows of the pair's channel
before global placement and holds them there until the placer has built the
rest around them (see `Pair channels`_).

Routed buses, run ``full18``
----------------------------

The tables below are written by ``scripts/bus_report.sh`` from the final
database of run ``full18`` (release 1.7, flow variant ``eco``, the hand-off) with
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

Every planned bus keeps at least 107 ps of routed setup slack at the slow
corner (``dm_*`` +107.2 ps, coefficient +294.3 ps, return +307.8 ps, request
+504.5 ps, ring +1,891.3 ps) and at least 12 ps of hold at the fast corner.
The tightest leg is the last of ``dm_*``, from the east output register's
station at x = 355 um to the ports on the east edge (112.8 um, two repeaters
a bit), whose paths also carry the port's 450 ps outside the block. Routing
put the two ``dm_*`` legs that cross the strip mostly on M6 (69 and 60 %),
the last leg on M2 (42 %) and M6 (39 %), and the request and return legs on
M2 to M6 with M6 at about a fifth. M7 holds less than 5 % of
any leg.

Every pair's 62 request and 65 return registers stand in their own channel
(the pair channel table), against 1 to 3 of 62 in pairs 4 to 6 in run
``full1``. The request bus to the macros has +12.9 ps of hold at the fast
corner (and had +54.0 ps at the slow one in run ``full3``, which this table
does not give), and no hold miss of the block is on a bus in this run.

The coefficient load is a long bus in this placement: the solver's word
registers stand at x = 344 to 359 um, so the words run 141.9 um at most to
the update control's load registers (two repeaters a bit, +371.6 ps) and then
58.2 um to the shadow registers in the west zone (+294.3 ps).

The placement makes other connections longer than a third of the core. Most
are inside the covariance engine and the solver, which spread along the band
above the macros. They are listed in the last table and reported like buses
in the first. The tightest is the covariance engine's product words
(``cov_engine.product_carry``, +241.5 ps of setup at SS, and
``cov_engine.product_sum``, +272.0 ps), followed by the engine's clear
(``cov_engine.clear_sums``, +340.4 ps). The core reset register (``reset``) also reaches registers along
the whole strip through a buffer tree. It is a broadcast, not a bus, and its
paths are in sign-off's timing.

Open items
----------

* The long internal connections of the covariance engine and the solver
  are not registered on their way; the least setup margin among them is
  +241.5 ps (``cov_engine.product_carry``, run ``full18``).
* The packed station rows lengthen the wiring of the whole block (552 mm at
  global route in run ``full18``, against 537 mm in run ``full1``).
