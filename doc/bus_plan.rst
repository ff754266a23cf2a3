Alien-crosstalk canceller: bus plan
===================================

Five buses of the block run further than a third of the 507 um strip, or
were planned to. The memory request bus leaves the arbiter in the capture
unit at the west end of the macro row and is registered once in each pair's
channel on its way east. Read data comes back on an OR chain that is
registered in each channel on its way west. The ``dm_*`` outputs cross the
whole strip from stage B of the predictor through two stations to the east
output register. The coefficient words pass from the solver to the shadow
registers through one station in the update control, and the ring slave's
output flits go straight from their register to the east edge within one
``ring_clk`` cycle.

Buses in run ``base``
---------------------

Every figure below comes from the global-routed database of run ``base``
(OLDER_TAPS = 2), read by ``flow/bus_report.tcl`` in an OpenROAD session of
its own (``openroad -exit -threads 2 flow/bus_report.tcl``, about a minute).
The parasitics are estimated from the global route guides saved in the
database, so every slack is an estimate. Setup is read at the slow corner
with the flow's constraints as written after global route, and the last
column repeats it with placement estimates (``AXC_BUS_PARASITICS=placement``)
for comparison.

============  ====  ==========  =============  ======================  ===================  ========  =========
bus           bits  x (um)      guide layers   stations, median x      repeaters and pitch  slack     slack,
                                                (um)                                         (ps)      placement
                                                                                                       (ps)
============  ====  ==========  =============  ======================  ===================  ========  =========
request       62    91 to 442   M2, M3, M6     one a pair: 123, 167,   403, one a bit in    +287      +293
                                               213, 258, 264, 308,     each leg between
                                               354, 440                pairs, 9 to 31 um
return        65    401 to 110  M2, M3, M6     one a pair: 399, 353,   none between         +294      +323
                                               351, 306, 259, 173,     stations (42 to 50
                                               170, 127                um wires)
``dm_*``      66    65 to 511   M4, M6         two stations and the    206, about one a     +131      +127
                                               output register: 349,   bit in three of the
                                               469, 471                four legs, 13 to 75
                                                                       um
coefficient   19    104 to 30   M2 to M4       one: 71                 26, in the fanout    +299      +321
                                                                       to the 24 words
ring          33    108 to 511  M4, M6         none                    138, 4.2 a bit, 77    +1,843    +1,841
                                                                       um
============  ====  ==========  =============  ======================  ===================  ========  =========

The columns are read as follows:

* bits are the registers of a station that reach the next one. The request
  bus has 78 bits in the RTL, but the sign extension of each 16-bit capture
  word shares its flop, so 48 flops carry the 64 data bits. Each ``dm_*``
  stage has 54 flops for 66 ports, because bits 10:8 of a pair's soft value
  are bits 2:0 of its decision.
* x runs from the first driver to the farthest load.
* guide layers are the layers that hold at least 5 % of the guide length of
  the bus's nets. Pin-access guides inflate M1 to M3. The M6 share is 8 to
  46 % per leg on the request bus, up to 35 % on the return chain and 18 to
  46 % on ``dm_*``. M7 holds less than 5 % on every leg.
* repeaters are the flow's buffers and inverters on the paths between
  stations, without hold buffers and without the netlist's inverters behind
  the QN of every scan flop. The pitch is the distance from driver to load
  divided by the repeaters on the path plus one, averaged over the bits.
* slack is the worst setup slack of any path from a station of the bus to the
  next station, the macros or the ports.

The legs of ``dm_*`` show where its margin goes::

    dm: predictor stage B -> east_pipe stage 0
      x 65.0/99.3/239.0 -> 83.1/348.9/444.2 um
      repeaters 75, 1.2 a bit (max 3), pitch 75.4 um, longest wire 144.2 um, hold buffers 11
      worst setup slack 212.8 ps, predictor.error_valid$_SDFF_PP0_/QN -> east_pipe.soft_value[0][17]$_SDFFCE_PN0P_/D
    dm: east_pipe stage 2 -> dm_* ports
      x 397.4/471.1/473.3 -> 511.1/511.1/511.1 um
      worst setup slack 131.2 ps, east_pipe.soft_value[0][96]$_SDFFCE_PN0P_/QN -> dm_soft[0]

How the plan came out
---------------------

Every station of the plan exists in the netlist, but the placer did not keep
them where the plan put them. The request and return stations have at least
380 ps of slack between them, so wirelength alone placed them, and several
stand one channel west of their own pair:

====  ==============  ==================  ==================
pair  channel x (um)  request flops in    return flops in
                      the channel         the channel
====  ==============  ==================  ==================
0     118.9 to 130.9  53 of 62            65 of 65
1     164.3 to 176.3  27 of 62            56 of 65
2     209.8 to 221.8  39 of 62            24 of 65
3     255.2 to 267.2  45 of 62            37 of 65
4     300.6 to 312.6  2 of 62             58 of 65
5     346.1 to 358.1  1 of 62             62 of 65
6     391.5 to 403.5  3 of 62             0 of 65
7     437.0 to 449.0  34 of 62            0 of 65
====  ==============  ==================  ==================

A misplaced request station lengthens the wires to its own macros (up to
130 um), and the worst request slack is in fact the path from pair 1's
station to its west macro (+287 ps), not a leg between stations (+381 ps).
Hold repair put 1,836 buffers on the legs between request stations and 2,422
on the paths from the stations to the macros. The two sets overlap, and the
larger is about a third of the block's 7,593 hold buffers. It is not yet
found why these paths need so much hold repair.

The two east stations and the output register are there, but only the first
station is spread along the strip (83 to 444 um, median 349 um). The second
station and the output register both sit at the east end (medians 469 and
471 um), so the first leg carries about 250 um with a longest unbuffered wire
of 144 um. ``dm_*`` still has the least margin of the five buses, +131 ps on
the leg from the output register to the ports, which carries the 450 ps
output delay.

The one coefficient station (the load registers of the update control) is
in place, but the solver was placed in the west zone (x 94 to 104 um) and
not in the band above the macros, so the load path spans only 74 um and is
no long bus in this placement. The ring pass-through has no station, as
planned, and meets its 4 ns cycle with 1.8 ns to spare on 4.2 repeaters a
bit, mostly on M4.

Routed buses, run ``full1``
---------------------------

The same report on the routed database of run ``full1`` (before its timing
ECO), with the flow's extracted parasitics and the routed wires
(``AXC_BUS_STAGE=final``), read in ``func`` at the slow corner. Layers are the
share of each bus's routed wire length, vias left out, for the leg with the
longest wires.

============  ====  ==========  ========================  ======================  ===================  ========
bus           bits  x (um)      routed layers             stations, median x      repeaters and pitch  routed
                                                          (um)                                         slack
                                                                                                       (ps)
============  ====  ==========  ========================  ======================  ===================  ========
request       62    91 to 442   M2 19 %, M3 12 %, M4 13   one a pair: 123, 167,   0.8 to 1.0 a bit     +386.5
                                %, M6 52 %                213, 258, 264, 309,     a leg, 9 to 31 um
                                                          354, 440
return        65    401 to 110  M2 27 to 41 %, M6 6 to    one a pair              none between         +304.7
                                51 %                                              stations (43 to 48
                                                                                  um wires)
``dm_*``      66    65 to 511   M4 34 %, M6 50 % (first   two stations and the    1.2 a bit in the     +176.6
                                leg); M2 49 %, M4 22 %    output register: 349,   first leg, 75 um;
                                (to the ports)            469, 471                1.0 to the ports
coefficient   19    104 to 30   M2 to M4 (M4 60 %)        one: 72                 25 in the fanout     +333.4
                                                                                  to 289 loads
ring          33    108 to 511  M4 69 %, M6 23 %          none                    4.2 a bit, 77 um     +1,873.9
============  ====  ==========  ========================  ======================  ===================  ========

Every bus keeps more than 170 ps of routed setup slack; ``dm_*`` still has
the least, on the leg from the output register to the ports, which carries
the 450 ps output delay. Routing used M6 for about half of the long legs and
nothing above it (M7 holds 0.2 mm of the block's 427 mm). In sign-off of the
same database the only hold miss (−0.5 ps) is on one SRAM enable inside pair
4, on none of these buses. The stations stand where the placer put them,
as in run ``base`` (pairs 4 to 6 have almost none of their request stations in
their channel).

What is still open
------------------

* Whether the stations should be held in their channels. Fixing them there
  would shorten the wires to the macros, but would not change the setup
  picture above.
* The cause of the hold buffers on the request bus (2,427 on the paths from
  the stations to the macros in run ``full1``).
