Alien-crosstalk canceller: physical design
==========================================

The block is placed and routed flat in OpenROAD-flow-scripts on the ASAP7
platform. The flow's design settings are in ``flow/config.mk`` and its hook
scripts beside it, and the constraints of the two sign-off modes are in
``constraints/``.

Outline
-------

The outline is sized at floorplan time by ``flow/outline.tcl`` from the
synthesized netlist, so it follows the RTL without a typed-in area. The
script sums the standard-cell and macro areas as OpenROAD counts them (LEF
width times height), adds the growth of every plain flop that becomes its
scan twin (DFFHQNx1 to SDFHx1 adds 0.073 um²), and divides by the target
utilization of 53 %:

   core area = (cells + scan growth + macros) / 0.53

The core is then made 7:1, long axis east-west. Its height is rounded up to
whole pairs of rows (0.54 um), so that the rails end on the core edge, and
its width to whole sites (0.054 um). The core sits 2.16 um inside the die on
every side, which is a multiple of the site width, the row height and the M4
pitch, so rows, rails and the macros' M4 pins all fall on the grid.

Macro row
---------

The sixteen ``fakeram_256x64`` macros (16.72 x 42 um, all pins on the left
edge on M4) stand in eight face-to-face pairs along the south edge, flush with
the core so that no short rows are left under them. ``flow/macros.tcl`` finds
them by master, orders them by name (bank pair j holds macro 2j in the west
and 2j+1 in the east) and places them:

* the west macro of a pair is mirrored (MY) and the east one is R0, so their
  pin edges face a 12 um channel;
* the 2 um row halo leaves 8 um of rows in each channel (336 um² over the
  macro height) for the pair's stations, decode, clock gates and the hold
  buffers of its 148 macro inputs;
* pairs stand back to back with no gap, so the pair pitch is
  2 x 16.72 + 12 = 45.44 um and the row is 363.52 um long;
* the row starts 100 um into the core, which leaves the west zone to the
  input and return registers, the prediction loop, the ring slave and the
  control units. The band above the macros holds the covariance engine, the
  solver and the ``dm_*`` stations, and the east zone what remains of the
  width.

The macro placer of the flow finds the macros fixed and leaves them.

Pins
----

``flow/pins.tcl`` builds both edge orders from the port names and places
every pin on an M4 track, spread evenly over the core height with 2 um kept
clear at each corner. No pin is placed on the north or south edge.

=====  ==============================================================
edge   order from south to north
=====  ==============================================================
west   ``scan_in[i]`` and ``scan_out[i]`` by chain, ``scan_en``,
       ``test_mode``; pairs 0 and 1 with ``smp_data``, ``fb_error`` and
       ``fb_decision`` interleaved bit by bit; ``smp_valid``,
       ``smp_frame``, ``rst_n``, ``clk``, ``fb_valid``; pairs 2 and 3;
       ``ring_rst_n``, ``ring_clk``, ``ring_in_valid``, ``ring_in_data``
east   ``dm_valid``, ``dm_frame``; pairs 0 to 3 with ``dm_soft`` and
       ``dm_decision`` interleaved; ``ring_out_valid``, ``ring_out_data``
=====  ==============================================================

Power grid
----------

=====  ========  =========  ===========================================
layer  width um  pitch um   use
=====  ========  =========  ===========================================
M1/M2  0.018     0.54       follow-pin rails
M5     0.12      5.4        straps over core and macros, joined to the
                            macros' M4 rails
M6     0.288     5.4        straps
M7     0.544     10.8       straps
M8     1.6       21.6       straps, block supply pins
M9     1.6       21.6       straps, block supply pins
=====  ========  =========  ===========================================

The vias from M6 up are given a cut pitch (0.078 um, and 0.114 um between
M8 and M9), because the default arrays break the via spacing rules. The
platform has no resistance for M8 and M9, so ``flow/rc.tcl`` sets them
(8.4 and 8.9 mohm/um) for the power analysis. Signals are routed on M2 to M7.

Taps are ``TAPCELL_ASAP7_75t_L``, every 20 um in alternate rows and at both
ends of every row, well inside the 30 um rule.

Scan
----

OpenROAD's ``scan_replace`` crashes on this platform, so after floorplanning
``flow/scan_swap.tcl`` rebuilds every plain flop as its scan twin (DFFHQNx
to SDFHx of the same strength and Vt) under its own name. The flops of the
four reset synchronizers have an asynchronous reset and no twin, and stay out
of scan. After global placement ``flow/scan_stitch.tcl`` stitches eight
chains by location:

* the clk flops are cut into eight bands of equal count from south to north;
  each chain runs east along the lower half of its band and back west along
  the upper half, so it starts and ends at the west edge;
* the ring slave's flops (behind the clock mux) are spliced into the
  northern chain ahead of its last two flops, with a lockup latch (``DLLx1``,
  clocked by the launching flop's clock) at each change of domain, so that
  every chain ends on a core flop;
* no chain ends on the first stage of an ``axc_sync``;
* ``scan_in[i]`` and ``scan_out[i]`` are joined through a buffer at the pin,
  and every SE pin is put on ``scan_en``.

SDFH has only a QN output, so each flop inverts the shifted data. A chain
with an odd number of flops returns its input inverted. The chain order and
its polarity are written to ``scan_chains.txt`` in the results folder.

Clock tree and repair
---------------------

``clk`` enters at mid-height on the west edge. The tree is built from
BUFx12, BUFx8 and BUFx4 in LVT, with clock wires estimated on M5 (19 ohm/um)
instead of the platform's average of 51 ohm/um.

The tree builder takes clock gates for macro sinks and delays them to match
the gated subtrees behind the other gates. With the SRAM gates left on the
tree, a trial run on an earlier RTL (flow variant ``trial``) clocked the SRAMs
about 1,000 ps after the clock pin, 400 ps after their stations, and hold
repair stopped at 15,133 buffers (RSZ-0060). So the sixteen SRAM clock gates
are taken off the clock before the tree is built (``flow/cts_pre.tcl``).
Afterwards (``flow/cts_post.tcl``) each is upsized to
ICGx5 for the slew at the macro's clock pin and hung one level above the leaf
net that clocks the nearest flop, so that the leaf buffer's delay makes up the
gate's own and the SRAM is clocked with its station.

The clock mux's ``clk`` input is held off the tree in the same way, since the
tree builder delayed it with the clock gates, and in the same trial the ring
slave was clocked 450 ps after the core in ``shift``. Once the tree is built,
the mux's delay and the ring tree behind it are measured from ``ring_clk``,
which gives the arrival that the mux's ``clk`` input needs. A BUFx12 beside
the mux drives that input, so that a long wire from the tree does not slow its
edge, and it is put on whichever of six candidate tree nets brings the input
closest. Without the buffer, the ``base`` run missed hold in ``shift`` by
133 ps on the paths into the ring slave.

The port delays count from the tree's mean arrival, so the constraints are
read again once the tree is built, and timing is repaired then at the slow
and the fast corner (``CORNERS = slow fast``) with a hold margin of 15 ps.

Hold in ``shift`` is repaired in a step of its own after the tree
(``flow/shift_hold.tcl``, run by ``make cts``). In ``func`` the paths between
the core and the ring slave are crossings with no hold check, but in
``shift`` the clock mux puts the ring slave on ``clk`` and they become
synchronous; after the tree of run ``base`` their D pins missed hold by up to
11.5 ps. The step loads the tree's database with ``constraints/axc_shift.sdc``
alone, in an OpenROAD session of its own, repairs hold there with the same
15 ps margin, legalizes and writes the database on which global routing
starts. On the tree of run ``base`` it inserted 86 hold buffers and took the
worst ``shift`` hold slack from −11.5 ps to +14.8 ps (placement estimates).
The buffers lengthen paths that ``func`` bounds by a whole core cycle, so
``func`` setup is not at risk there; global routing times ``func`` again.

Clock report
~~~~~~~~~~~~

``scripts/clock_report.sh DATABASE [SPEF [CORNER]]`` (``flow/clock_report.tcl``)
prints, in ``func`` at one corner, the insertion delay (minimum, mean,
maximum) and skew of ``clk`` and ``ring_clk`` over all registers, over the
port registers of each port group with their offset from the clock's mean,
and each SRAM's clock arrival against the mean of its station, the registers
that drive its inputs or take its outputs. It fails when a register or SRAM
clock pin has no clock arrival, when a net of a clock network drives more than
64 sinks (the tree is not built), or when an SRAM is clocked more than 50 ps
ahead of its station (the macro's hold of about 50 ps is then met at the cost
of the read path, and the SRAM launches early into its station). Sign-off
judges the port registers against the mean arrival itself, so the report only
prints them. CI runs it on the database after global placement, where there is
no tree, and it must fail there on the ``clk`` port net; ``make signoff`` runs
it on the final database with its SPEF at both corners.

Constraints
-----------

Both modes are in ps and fF. In ``func`` the two clocks are asynchronous,
and every path between them, and from the two reset pins, keeps a bound of
889 ps with no hold check. The reset pins have a zero input delay with no
reference pin, so that their bound counts from the pin. The clock mux's
``clk`` arc is disabled in ``func`` as well as held by ``test_mode``, because
the timer's clock network ignores constants and would give the ring slave's
flops both clocks. In ``shift`` the clock mux puts the ring slave on ``clk``,
which runs at 5 ns, so ``ring_clk`` is not defined there. The flow reads
``flow/axc_flow.sdc``, which is ``func`` with ``scan_en`` left free, so that
the shift paths get hold repair; its setup paths are timed in ``shift``.

Routing, finish and the timing ECO
----------------------------------

Signals route on M2 to M7 (``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``);
M8 and M9 carry only the supply straps and pins. Detailed routing needs about
25 GB and runs alone on 14 threads (``ROUTE_CORES``); two routing sessions
side by side ran out of memory. The platform has no antenna diode cell and
the kit no antenna rules. The finishing step writes ``6_final.odb`` before
extraction, then the DEF, the netlist, the SPEF and the GDS.

The last timing misses are repaired on the routed database (``make eco``,
``scripts/eco.sh``, ``flow/eco.tcl``), in flow variant ``eco``:

1. sign-off's own extraction of the routed database of variant ``base``
   (``signoff run -D variant=base --only parasitics``) gives the SPEF, which
   is read at both corners;
2. in ``func`` (``flow/axc_flow.sdc``), setup is repaired with 2 ps of margin
   and hold with 4 ps, by resizing, threshold swaps and buffers. Buffer
   removal and gate cloning are left out: both crashed on a routed database
   (the first asks the global router for routes of routed nets, which it
   does not keep; the second marks a net dirty in a global router that holds
   no routes);
3. the changed cells are legalized; every net of a new, moved or resized
   cell loses its wires, global routing (which skips routed nets) gives them
   guides, and the detailed router, which keeps the remaining wires, routes
   them;
4. fill and supply connections are restored, and the flow's final report and
   GDS steps write variant ``eco``'s ``6_final.*``, which sign-off, the views
   and the project's checks read.

A round costs a detailed-routing pass over the whole block (its first
iteration visits every region), about as much memory as the full route.

On run ``full1`` the round repaired the eight setup misses (−14.9 ps to
+4.1 ps, estimated) by resizing 10 cells and the hold miss with 11 buffers;
21 cells were new or resized and 52 nets rerouted. The detailed router then
stopped twice on a pin without access (DRT-1231, the scan enable pin of
``bank[5].pair.return_out_data[59]``, a cell that the ECO had not touched);
the script clears that cell's nets and routes again. The second route ended
after 60 iterations with 55 violations (53 metal spacing, 2 shorts), all on
clock nets (``clk``, the root of ``predictor.shadow_clock`` and others)
against the M1 and M2 rails. So the ECO's database is not the hand-off, and
``make signoff`` reads variant ``base``. Open: keep the clock nets' wires out
of the rerouted set, or reroute them with their non-default rule.

Threshold flavors
-----------------

LVT gives the flops, the clock tree and most logic; SLVT is allowed to
synthesis and repair for the compressor trees (``ASAP7_USE_VT = LVT SLVT``).
The specification allows SLVT on at most 25 % of instances.
``scripts/vt_share.py NETLIST`` counts the standard-cell instances of a flat
netlist by flavor, leaves taps, fillers, decaps and the SRAMs out, and fails
above 25 %, on a netlist with no standard cell, with more than one module, or
with a cell whose flavor it cannot read. CI runs it on the synthesized netlist
and on ``tests/cases/slvt_bad/axc_slvt.v`` (30 % SLVT), where it must fail;
``make signoff`` runs it on the final netlist.

Checks after global placement
-----------------------------

The flow stops after global placement (``flow/check_placed.tcl``) on an
unconstrained or unclocked endpoint, on an object query in any of the
constraint files that matches nothing, on a macro that is unplaced, outside
the core, off the manufacturing grid or overlapping another, and on a supply
net that fails ``check_power_grid`` or a supply pin that is on no supply net.
It was seen to stop on ``tests/cases/floorplan_bad/unmatched.sdc`` (given as
``AXC_CHECK_SDC`` to a session that loads the placed database and sources the
check), which names a port and a cell that the design lacks.

``scripts/check_floorplan.py`` then holds the placed DEF and the flow's
settings to the targets above: utilization within 3 points of 53 %, the
aspect ratio, the macro pairs, their orientation, channel and order, row
keep-outs around the macros, the pin edges and orders, the routing layers,
and the eight chains from ``scan_in[i]`` to ``scan_out[i]``. It is seen to fail
on ``tests/cases/floorplan_bad/axc_bad.def``, with the failures listed in
``expected.txt`` beside it.

Runs
----

The figures below are from flow variant ``base`` in ``build/flow``, run on
``rtl/files.f`` as it stood at the time, with 6 threads. Setup is read at the
slow corner and hold at both. The placement row is ``func`` read in a session
of its own with ideal clocks, and the later rows are the flow's own figures
(``flow/axc_flow.sdc``, propagated clocks), all with placement or global-route
estimates of the parasitics.

==============================  ============================================
item                            result
==============================  ============================================
synthesized cells               60,613 (16 macros, 8,126 plain flops, 8 reset
                                synchronizer flops, 19 clock gates), 13 % SLVT
outline                         core 506.898 x 73.440 um (6.90:1), die
                                511.218 x 77.760 um
utilization at floorplan        53.0 % (outline script, scan netlist)
utilization after global place  53.2 % with taps (``check_floorplan.py``)
scan                            8 chains of 1,015 or 1,016 flops, one lockup
checks after global placement   clean, and ``check_floorplan.py`` clean
sign-off, early                 PARTIAL, with lock, placement (taps), sdc,
                                constrained and exceptions passed
runtime to global placement     synthesis 3.5 min, floorplan 1.5 min,
                                global placement 6 min
==============================  ============================================

=========================  ========  ========  ========  ============================
stage                      WNS ps    TNS ps    hold ps   notes
=========================  ========  ========  ========  ============================
placement (``func``)       −9.1      −22.8     −12.7     5 endpoints, covariance
                                                         engine
clock tree and repair      −11.9     −11.9     +7.1      7,084 hold buffers, the
                                                         solver's clock gate enable
global route and repair    +0.0      0         +15.0     509 more hold buffers, no
                                                         overflow, 537 mm of wire
=========================  ========  ========  ========  ============================

The ``base`` run had the ring slave's flops at the end of the northern chain,
behind one lockup. The splice was then run through global placement from the
same floorplan (flow variant ``chains``): two lockups, the northern chain ends
on a solver flop, and the placement checks and ``check_floorplan.py`` are
clean. It has not been through the clock tree yet.

Before the scan flops could be sized (``SDF*`` was still barred), the same
RTL placed at WNS −53.5 ps, with an SDFHx1 driving 22 fF at the head of the
worst path (165 ps from clock to output).

Open items:

* In ``shift`` the paths between the core and the ring slave are timed on one
  clock, but the flow repairs hold in ``func``, where they are crossings with
  no hold check. After global route their D pins missed hold by up to
  11.5 ps (placement parasitics). Their SI pins are safe behind the lockup.
* The register tree's mean insertion delay is 450 to 480 ps, with single
  flops from 430 to 600 ps, which costs setup margin through the derates.
* ``check_setup`` in ``shift`` lists ``ring_clk`` without an input delay
  (it drives only the disabled mux input) and the registers behind clock
  gates, whose test enable is held at 1 and which OpenSTA leaves untimed.
