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

Stitched by location before the tree exists, about half of the links ran
between flops on different clock leaves (3,940 of 7,970 in run ``full6``),
where the capture flop is often clocked later than the launch flop. Once the
tree is built, ``flow/scan_order.tcl`` (sourced from ``flow/cts_post.tcl``)
reorders every run of core flops between the chain's ends and its lockup
latches. The leaves keep the order in which the chain first met them, and
within a leaf the flops go from the latest clock arrival to the earliest, so
that a link inside a leaf never captures later than it launches. The first
and last flop of each run stay where they are, so the ports, the lockup
latches, the lengths and the rule on synchronizers are unchanged, and
``scan_chains.txt`` is written again with the new order. Buffers that
placement repair had put on a QN net are bypassed, and any left without loads
are removed. On the placement of run ``full6`` this left 7,484 of the 7,984
flop-to-flop links inside one leaf (run record *Run tree2*).

Stations
--------

Each bank pair registers the request bus once in its channel and returns read
data through a register there (see *Alien-crosstalk canceller: bus plan*).
Left to wirelength, the placer put most of the request stations of pairs 4 to
6 one channel west of their own (run ``full1``), which lengthened the wires to
their macros. So before global placement ``flow/stations.tcl`` finds each
pair's station flops by name (``bank[j].pair.request_out_*`` and
``return_out_*``) and its two macros by master, packs the flops into the
channel's rows from the top down in name order, and marks them FIRM, so that
the global placer builds the rest of the block around them. After global
placement ``flow/global_place_post.tcl`` sets them PLACED again, ahead of scan
stitching, so that legalization and repair may move them.

The 127 station flops of a pair take the top 7.2 um of the channel's 8 um by
42 um of rows, and the rest is left to the decode, the clock gates and the
hold buffers of the macro inputs. Exclusive fences over the channel and the
rows above it were tried first: the global placer then left 15,266 cells over
the macros (169 in run ``full1``) and the station flops in clumps outside the
fences, and detailed placement did not finish in 8 minutes.

``flow/station_report.tcl`` (``STATION_DB=... openroad -exit
flow/station_report.tcl``) prints, for each pair, how many of its station
flops stand between its macros and their median position.

Spare cells
-----------

Spare cells let a metal-only ECO rebuild a few gates and one or two
registers in the metal and via layers, with the cells and their places
unchanged. They come in modules of a fixed mix, which ``flow/spares.tcl``
places before global placement. It is sourced at the end of
``flow/stations.tcl``, after the scan swap and the station packing, so the
spare flops stay DFFHQNx1 and join no chain, and the placer builds the block
around them.

A module stands in one row, its cells abutted from west to east in the
order below. All are LVT, like the flops and most of the logic. The library
has no mux, so an AO22x1 with an INVx1 on the select stands in for one.

===================  ========================  =====  ==========
cell                 master                    count  width (um)
===================  ========================  =====  ==========
``tielo``            TIELOx1_ASAP7_75t_L       1      0.162
``nand2``            NAND2x1_ASAP7_75t_L       1      0.324
``nor2``             NOR2x1_ASAP7_75t_L        1      0.324
``aoi21``            AOI21x1_ASAP7_75t_L       1      0.432
``oai21``            OAI21x1_ASAP7_75t_L       1      0.432
``xor2``             XOR2x1_ASAP7_75t_L        1      0.648
``inv``              INVx1_ASAP7_75t_L         1      0.162
``buf``              BUFx2_ASAP7_75t_L         1      0.270
``mux_ao22``         AO22x1_ASAP7_75t_L        1      0.486
``mux_inv``          INVx1_ASAP7_75t_L         1      0.162
``flop_0, flop_1``   DFFHQNx1_ASAP7_75t_L      2      2 x 1.080
module                                         14     5.562
===================  ========================  =====  ==========

The tie drives every input of its own module, the flops' clock and data
included, and every other output is left open. A module therefore takes
1.502 um² and adds no clock load until an ECO uses its flops. None of the
masters matches ``DONT_USE_CELLS``, which in any case does not apply to
cells created in the database.

The budget is 1.5 % of release 1.3's cell area of 9,053.6 um², or 135.8 um².
Every row must lie within 25 um of a module's centre. A grid of cells of
width w and height h covers its area when half the cell diagonal,
sqrt((w/2)² + (h/2)²), is within the reach. A plain square grid at the
reach's pitch (35 um) lands in only three of the eight pair channels, whose
bottom rows are 37 to 44 um from any other row. So the rows are taken as
areas of equal extent (the band above the macros, the zones west and east of
the macro row and each pair channel), and each area gets the smallest grid
of nx by ny cells that covers it. A module goes to the legal spot nearest
each cell centre.

=====================  ================  ===============  ===============
area                   size (um)         grid at 25 um    grid at 12.5 um
=====================  ================  ===============  ===============
band above the macros  506.898 x 29.430  13 x 1           26 x 2
west zone              97.956 x 44.010   5 x 1            5 x 3
east zone              41.364 x 44.010   2 x 1            4 x 2
each pair channel      7.938 x 44.010    1 x 1            1 x 2
modules                                  28               91
=====================  ================  ===============  ===============

The 25 um reach alone needs 28 modules, 42 um². We spend the rest of the
budget in two ways. Each module has a second flop, so one module serves a
change of two registers, and the grid is built for half the reach
(12.5 um), which gives 91 modules and 136.7 um² (0.37 % of the core, the
core being frozen). The pitch is then about 19.5 um east-west in the band
and the west zone and 10.3 um in the east zone, and each channel holds two
modules, one in each half of its height. The rule that the spare check
applies is the 25 um reach, so the extra modules are margin.

The modules are LOCKED, so that global and detailed placement leave them and
``flow/global_place_post.tcl``, which frees the FIRM station flops, passes
them by. The gates and the tie of each module and its tie net are
``dont_touch``, which keeps them out of repair, resizing and buffer removal.
The flops are not, because the tree builder stops on a ``dont_touch``
register (ODB-0370). Their clock is a constant, so the tree leaves them
alone. Because odb enforces ``dont_touch`` on every edit, an ECO must clear
it on a module's cells and tie net before reconnecting them.

Sign-off was run on a copy of run ``full9``'s final database with the 91
modules added by ``flow/spares.tcl`` (their places overlapping the placed
cells, and their tie nets unrouted). Its checks of the netlist and the cells
passed with no entry in ``signoff/axc.toml``:

============  ==============================================================
check         result with the spares
============  ==============================================================
size          passed, 56,633 cells as in run ``full9``, since cells that
              drive nothing are not counted
structure     passed, with no constant output, unread input or undriven net
equiv, rtl    passed, the same 8,019 and 8,333 registers proved as in
              run ``full9``
gatesim       passed, 22 of 22 items
crossings     passed, no register with a clock pin that can switch
constrained   passed, no register clock pin without a clock
clocks        passed, 8,020 clock pins in the tree as in run ``full9``
electrical    passed
slack         passed, the same worst setup and hold slack
power         passed, the spares' leakage 1.2 uW of 2.23 mW
placement     failed on the overlaps of the copy alone
parasitics    failed on the 91 unrouted tie nets of the copy alone
============  ==============================================================

On the detailed placement built with the spares (``3_place.odb``), sign-off's
placement check passed, 4 of 4. Routing, antenna, DRC, LVS, IR drop and the
record were not run with the spares. The cell area rises by 1.5 %, inside the
record's 2 %, so the record should be renewed after the next full run.

A spare flop has no clock, so every script that lists registers leaves out
exactly the flops whose clock pin is on the tie of their own module, and
still fails on any other unclocked register. The placement check takes them
out of ``check_setup -no_clock``'s list, and ``scripts/check_floorplan.py``,
the clock report and the tree step's balance skip them. The scan stitch, the
chain order after the tree and the scan shift read only scan flops, so they
never meet the spares, and the stitch stops on a scan flop whose clock is
open or tied (``tests/cases/unclocked_bad/stitch.sh``).

Clock tree and repair
---------------------

``clk`` enters at mid-height on the west edge. The top of its tree is a trunk
of our own, placed before the tree builder runs (section Clock trunk), and
the tree builder builds only the local trees below its taps. It is given a
BUFx24 root and BUFx16f, BUFx12f and BUFx8 in LVT (``CTS_ARGS`` in
``flow/config.mk``). On the placement of run ``full1``, with placement
estimates at SS, that took the register tree from seven or eight buffers
deep to six or seven, and its insertion and skew down (trials in flow
variant ``h4t``, tree and SRAM gates only, no repair):

======================================  ======================  ========
tree builder settings                   ``clk`` insertion (ps)  skew (ps)
                                        min / mean / max
======================================  ======================  ========
BUFx12, BUFx8, BUFx4 (run ``full1``)    460.4 / 490.0 / 574.4   114.0
BUFx24 root; BUFx16f, BUFx12f, BUFx8    387.9 / 422.1 / 483.2   95.3
the same, clusters of 20 within 40 um   387.5 / 428.2 / 506.6   119.1
BUFx24 root; BUFx24, BUFx16f, BUFx12f   409.0 / 443.1 / 532.9   123.9
BUFx24 root; BUFx16f, BUFx12f;          363.3 / 423.0 / 520.7   157.5
clusters of 30 within 60 um, with or
without ``-balance_levels``
======================================  ======================  ========

The gated trees (solver, covariance engine, shadow registers) come out within
18 ps of the ungated one on the mean, and the spread is local: over the
chosen tree, the means of 50 um bins along the strip lie between 409 and
436 ps, while each bin spans 31 to 86 ps. So the skew is between neighbouring
leaves and not along the long axis. Later trials on the placement of run
``full6`` traced it to the builder's fourth-level buffers, which stood in three
groups and left the middle of the strip on wires up to 120 um long (run
record *Run tree2*), which led to the trunk.

Clock wires are estimated as routed on M5 (19 ohm/um), not at the platform's
average of 51 ohm/um. The routed clock of run ``full1`` (22.3 mm) has its
leaf nets 49 % on M2, 20 % on M3 and 17 % on M4, and the rest of the tree 58 %
on M4, 21 % on M5 and 18 % on M6. Still, placement estimates with M5 read
the routed tree's insertion 35 ps above sign-off's extraction (mean 490.0
against 454.9 ps) and its skew 18 ps above, and the length-weighted mean of
those layers (32 ohm/um) read it 85 ps above, so M5 is kept.

The tree builder takes clock gates for macro sinks and delays them to match
the gated subtrees behind the other gates. With the SRAM gates left on the
tree, a trial run on an earlier RTL (flow variant ``trial``) clocked the SRAMs
about 1,000 ps after the clock pin, 400 ps after their stations, and hold
repair stopped at 15,133 buffers (RSZ-0060). So the sixteen SRAM clock gates
are taken off the clock before the tree is built (``flow/cts_pre.tcl``).

Afterwards (``flow/cts_post.tcl``) each gate is upsized to ICGx5 for the slew
at the macro's clock pin and given a BUFx12f of its own beside it
(``sram_clock_buffer_*``, ``AXC_SRAM_CLOCK_BUFFER``). Until release 1.2 the
gates hung directly on third- and fourth-level tree nets that also drive leaf
buffers, over 58 to 180 um of wire, and 13 of the 19 gates saw more than
60 ps of slew at their clock pin at TT (140.6 ps at worst, run ``full6``).
The buffer's input is then moved by arrival, among the nets of the ungated
tree above the leaves with a pin within 80 um of the gate
(``AXC_SRAM_CLOCK_REACH``), with up to three BUFx4f delay buffers between
(``AXC_SRAM_CLOCK_DELAY``, 20 ps each in the estimate), so that the SRAM is
clocked 12 ps ahead of the mean arrival of its station
(``AXC_SRAM_CLOCK_LEAD``; the station is the registers that drive its
inputs or take its outputs). The gate and its buffer take about 25 ps more
than a leaf buffer, so the feed comes from one or two levels above the
station's leaves, and in the middle of the strip the nets in reach arrive
either too late or a level too early, hence the delay buffers. The choice is
estimated from the arrival at each candidate's pin nearest the gate; an SRAM
still more than 8 ps off is tried on its four best estimates in turn, each
timed, and one still early by more than a delay buffer gets one more. Run
``full7`` allowed 200 um and no delay buffers: a feed from a far net read
40 ps later in sign-off's extraction than in the estimate and put
``bank[2].pair.east_sram.macro`` 39.3 ps behind its station. The lead sets
the SRAMs in the middle of the window that the clock report allows (50 ps
ahead to 25 ps behind, section Clock report): a late SRAM costs hold buffers
on its inputs, whose hold of 50 ps rests on the macro's typical-only Liberty,
and an early one costs setup on them.

The functional gates (solver, covariance engine, shadow registers) stay where
the tree builder put them. A tree buffer that drives one of them alone is
upsized to BUFx24 (``AXC_CLOCK_GATE_DRIVER``) and moved halfway to its gate.
In run ``full7`` the engine's gate hung 94 um from a BUFx16f and read 62.8 ps
of slew at TT, and upsized in place the buffer gave 65.3 ps (run ``full8``).
Moved beside the gate, it put the wire on its input and, in the estimate,
the engine's 2,807 registers 23 ps later; moved halfway it split the wire
(30.3 ps estimated, the registers 5.5 ps later, trial t25 in run record *Run
tree2*). The balance then removes any delay buffer that a later move left
without loads. Below the clock trunk the gates and their copies stand at
their taps, each tap net drives several of them, and this step finds no
buffer to move (trial t3, run record *Run trunk1*).

Clock trunk
~~~~~~~~~~~

``flow/clock_trunk.tcl`` (sourced at the end of ``flow/cts_pre.tcl``) places
the top of the ``clk`` tree. A trunk runs from the pin to the middle of the
strip, and a binary tree along the strip ends in eight taps, one in the
middle of each region of 63.36 um. Every path from the pin to a tap has the
same length, the same number of buffers and the same segment lengths. Each
tap drives, for its region, the ungated registers through a delay stage and a
copy of every clock gate that has registers there. A tap whose region has
neither is removed with its net, so that no ruled clock net is left with its
driver alone: in run ``full18`` that is tap 7, at the strip's east end, whose
region holds only SRAMs and 6 of the solver gate's registers, and those join
tap 6's copy. The tree builder is then
run on those nets alone (``-clk_nets``, added to ``CTS_ARGS`` by the hook),
together with the clock mux's output, so that it neither buffers the trunk
again nor leaves a gate's net without a tree.

We derive the sizes as follows.

- Tap count and pitch. The farthest register from its tap lies half a pitch
  along the strip and half the core height (36.7 um) across it. At eight taps
  the pitch (63.36 um) is close to the core height, the regions are about
  square and the reach is 68 um, against the 120 um wires of the builder's
  tree. Four taps would reach 100 um. Sixteen would reach 52 um, since the
  height then dominates, for twice the trunk and twice the gate copies.
- Trunk length. The farthest tap stands 7.5 pitches (475 um) from the pin, so
  every tap's path is that long: four pitches to the middle, then branches of
  two, one and half a pitch.
- Repeaters. A buffer stands every pitch, so no segment is longer than
  63.36 um. Its wire delay is then small beside the buffer's, 0.5 r c L²
  = 6.7 ps on M5 (19.3 ohm/um, 0.172 fF/um) and 4.1 ps on M6. Nine buffers
  lead from the pin to a tap, 21 in all with eight taps (20 in run
  ``full18``, with tap 7 removed).
- Buffers. BUFx16f in SLVT (``AXC_CLOCK_TRUNK_CELL``). In LVT the taps were
  reached at 293 to 299 ps at SS (33 ps a stage, trial t1 of run record *Run
  trunk1*), in SLVT at 251 to 257 ps (28.5 ps a stage, trial t2). The 21
  cells do not move the SLVT share. Those trials carried a rule of double
  width, which the placement estimate reads as half the wire's resistance.
  With the committed rule of double spacing alone, the release's tree step
  reads its taps at 313 to 322 ps at SS, 33 to 42 ps a stage, and sign-off's
  extraction of the routed trunk at 291 to 308 ps (run record *Run
  full13*).
- Layers. The trunk runs along the strip, so its long segments belong on M6,
  the upper horizontal signal layer (11.9 ohm/um, M4 has 20.3). Its nets get a
  rule of double spacing (``create_ndr``, ``assign_ndr``), as the tree
  builder gives its own root nets. A rule of double width as well left 78
  rectangle-only markers (``Rect Only``) on M4 and M5 at the trunk's vias
  after 20 iterations of detailed routing in run ``full10``, which was
  stopped there. The placement estimate takes every clock wire on M5.
  Nothing holds the trunk to M6, and routed it runs mostly on M4, with long
  runs on M6 only on ``clock_trunk_1``, ``clock_trunk_b0``,
  ``clock_trunk_b01`` and ``clock_trunk_b11`` (run record *Run full13*).
- Nets below a tap. The builder's depth follows the count of registers on a
  net, and before the split the 1,226 ungated registers of region 0 arrived
  80 ps after the 54 of the solver in region 5 (trial t1). A region's
  registers of one gate, or its ungated registers, are halved across their
  longer extent until no net has more than 400 (``AXC_CLOCK_NET_SINKS``).
- Gate copies. A gate gets a copy (``cov_engine.clock_gate.gate_r3``, with the
  same ENA, SE and master) in each region with at least 40 of its registers
  (``AXC_CLOCK_GATE_MIN``), and one more for every further net of 400.
  The registers of a smaller share join the nearest copy. In run
  ``full18``'s tree step the covariance engine's gate stands on taps 1 to 5
  with 9 copies, the solver's on taps 4 to 6 with 4, and the shadow
  registers' gate alone on tap 0. With a minimum of 100
  the solver's 69 registers in region 3 and 56 in region 5 joined the copy of
  region 4, whose net then spanned x from 192 to 351 um and 29.5 ps at SS
  (trial t4).
- Delay stage. An ICGx2 on a tap, driving one builder buffer, takes about
  23 ps at SS. One BUFx4f stands in for it ahead of the ungated registers
  (``AXC_CLOCK_MATCH_CELLS``), since two took 38 to 43 ps (trial t1).

The tree builder does not balance the nets below the taps against each
other, so ``flow/clock_match.tcl`` (from ``flow/cts_post.tcl``, before the leaf
balance) measures each branch below a tap by the mean arrival of its
registers and puts delay buffers (BUFx4f, 20 ps each in the estimate) ahead
of its gate or delay stage, up to the latest branch. It runs twice, because
the added buffers load the taps. The SRAM gates' buffers and the clock mux's
buffer are fed from the nearest tap through delay buffers (up to eight,
``AXC_SRAM_CLOCK_TAP_DELAYS``), since a feed on a net of a local tree loaded
its delay stage and made the region's registers up to 48 ps late (trial t2).

On the placement of run ``full9``, with placement estimates and no repair
(run record *Run trunk1*, trial t5, against the committed tree step on the
same placement):

===================================  =========================  =========================
figure                               tree builder (committed)   trunk
===================================  =========================  =========================
``clk`` registers, SS, min / mean /  423.0 / 452.7 / 519.8,     417.7 / 426.5 / 439.1,
max, skew (ps)                       96.8                       21.4
``clk`` registers, FF                268.5 / 293.8 / 360.4,     273.9 / 280.4 / 291.0,
                                     91.8                       17.1
branch means from the block's mean,  27.7 ps (SS), 26.2 ps      6.6 ps (SS), 4.4 ps (FF)
worst by region and gate             (FF)
SRAMs from their stations, SS        −28.4 to +18.6 ps          −20.0 to −4.3 ps
SRAMs from their stations, FF        −23.0 to +3.7 ps           −20.2 to −9.8 ps
worst clock gate slew, TT            51.8 ps                    8.9 ps
hold buffers of the tree step, with  1,939 (run ``full9``)      1,103 (trial t5r)
repair and shift hold
===================================  =========================  =========================

These are trial t5's estimates, with double width on the trunk. With the
committed double spacing the same tree step reads the ``clk`` mean at
465.7 ps at SS and 321.2 ps at FF, and the double width put back into the
estimate gives 423.9 and 279.0 ps (run record *Run full13*), so the rule's
width, not the tree, makes the 42 ps. Routed and extracted, release 1.4's
mean is 445.2 and 309.9 ps.

Placement estimates read the builder's routed tree 14.5 ps later on the mean
and 30 ps wider in skew than sign-off's extraction (run record *Run tree2*).
Had the trunk's routed tree widened as much, its skew would have landed at
about 51 ps at SS and 47 ps at FF. Routed in release 1.4, it came out
narrower. Sign-off's extraction reads the ``clk`` registers at 429.9 / 445.2
/ 469.9 ps at SS, a skew of 40.0 ps, and at 295.0 / 309.9 / 331.0 ps at FF,
a skew of 36.1 ps, within the 60 ps aim (run record *Run full12*). Run
``full13`` built the same commit again and gave the same figures (run record
*Run full13*). The enable of the covariance engine's gate now runs to copies
up to 350 um apart.
Unbuffered at placement it meets setup at SS with 13.6 ps to spare (copy
``gate_r6_1``), because the delay match puts the copies' clocks 302 to 341 ps
after the pin, and the flow's repair met setup with its 20 ps margin.

Far registers of a leaf
~~~~~~~~~~~~~~~~~~~~~~~

The builder clusters registers by load and gives a cluster no diameter, so
a leaf can reach across the strip. On run ``int1`` the ring tree's leaf
buffer at x 86 um also clocked the three ring reset flops at the west edge,
84 um away, at 72.4 ps of clock slew at TT on sign-off's extraction against
60 ps. Its 532 other leaves kept every register within 51 um of the buffer.
After the leaf balance and the SRAM feeds, ``flow/cts_post.tcl`` gives the
registers of a leaf that lie more than ``AXC_CLOCK_LEAF_REACH`` = 60 um from
its buffer a BUFx12f leaf buffer of their own at their centre, one on each
side of the old buffer, fed from the old buffer's input net (run record *Run
leaf1*).

Leaf balance
~~~~~~~~~~~~

On run ``full6``'s routed database the flops on one leaf agree within 3.5 ps
(median), while the leaf means span 108.5 ps at SS. The tree builder's
long-wire repair had put a buffer on two fourth-level branches and not on
their siblings, which made 355 registers about 50 ps late, and the
fourth-level buffers stand near the two ends of the strip, so the leaves in
its middle (x from 115 to 215 um) hang on long wires. Once the SRAM gates
are fed, ``flow/clock_balance.tcl`` takes out the long-wire buffers that
stand below a tree buffer (those on the port's own net stay, since without
them the whole tree arrives 100 ps later) and balances the ``clk`` tree in
two passes, first the buffers that drive leaf buffers alone and then the leaf
buffers. A buffer whose registers' mean lies more than 10 ps from the tree's
mean (``AXC_CLOCK_WINDOW``; 20 ps before the clock trunk, whose branches all
came within 13 ps of the mean) moves to the net of the same clock gate, within
60 um (``AXC_CLOCK_REACH``), whose arrival brings it closest to the mean; only
nets that drive leaf buffers alone take a mover, because a leaf hung on a
trunk slowed every subtree below it. An early buffer with no later net in
reach gets a BUFx4f delay buffer in front (``AXC_CLOCK_DELAY_CELL``). After
each round, moves that left their own buffer further from the mean are taken
back, and a round that widens the spread or moves the mean by more than 8 ps
is taken back whole and ends the pass. On ``full6``'s placement this took the
skew at placement from 140.9 to 85.3 ps at SS and from 123.7 to 78.5 ps at
FF, with the mean 5.8 ps and 2.0 ps later (trial t9, run record *Run
tree2*, which also lists the attempts that did worse). The SRAM gates'
buffers are matched to their stations after the balance, since it moves the
stations' leaves.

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
and the fast corner (``CORNERS = slow fast``), with the margins below.

Repair margins
~~~~~~~~~~~~~~

The margins are set from the gap between the flow's last figures and
sign-off's on run ``full1``, where the flow repaired with 0 ps of setup and
15 ps of hold margin:

=====  ====================================  ===================  ======  ======
check  flow, global route and repair          sign-off, routed     gap     margin
=====  ====================================  ===================  ======  ======
setup  +0.02 ps                               −14.9 ps (SS)        14.9    20 ps
hold   +15.0 ps (the margin, both corners)    −0.5 ps (FF)         15.5    16 ps
=====  ====================================  ===================  ======  ======

The setup margin (``SETUP_SLACK_MARGIN``) is the gap with 5 ps to spare, so
that the routed block meets setup at sign-off without an ECO if the gap
repeats. The hold margin (``HOLD_SLACK_MARGIN``) is the gap rounded up to the
next picosecond and no more, because it is paid on every short path: on the
placement of run ``full1`` with the tree above, a hold margin of 20 ps left
6,563 endpoints to repair after the tree, and 16 ps left 4,714 (flow
variants ``h4b`` and ``h4c``, see the run record *Run tree1*). The hold gap is
not confined to the SRAM enable of the miss: a scan link from a request
station into the covariance engine that the flow had left at 15 ps or more
read +0.5 ps at sign-off. Both gaps arose between branches of the tree, and
the new tree has about 14 % less insertion, so they are expected to shrink.

The scan links (QN to SI) repair to a margin of their own,
``AXC_SCAN_HOLD_MARGIN`` = 13 ps. On run ``full6`` the gap between the
flow's hold estimate after global route and sign-off's extraction at FF in
``shift`` was small for links inside one leaf and wider for links between
leaves, whose two clock pins sit on different branches (run record *Run full6
hold gap*):

=========================================  =====  ========  ========  ========
links (not touched by the ECO)             count  gap p95   gap p99   p99.9
=========================================  =====  ========  ========  ========
inside one leaf                            4,026  2.5 ps    6.1 ps    10.0 ps
inside one leaf, estimate under 26 ps      2,422  -         2.4 ps    3.0 ps
between leaves                             3,930  5.8 ps    10.5 ps   16.8 ps
between leaves, estimate under 26 ps       2,421  -         6.8 ps    11.3 ps
=========================================  =====  ========  ========  ========

The largest gaps sit on long links whose estimate lies far above any margin,
so the margin is set from the links that it decides, those whose estimate is
under 26 ps: the 99th percentile of their in-leaf gap (2.4 ps) plus the
10 ps to which the ECO repairs hold, rounded up to the next half
picosecond, which gave 12.5 ps for release 1.3. Measured again on run
``full9`` (run record *Run full9 hold gap*), the same percentile is 2.7 ps,
so the margin is 13 ps from release 1.4 on. Inside a leaf an unbuffered
link read a median of 14.7 ps at sign-off, so the 16 ps margin had buffered
nearly every one that it decided. A link whose gap exceeds 2.5 ps can reach
sign-off between 6 and 10 ps, where the ECO repairs it, so the class is
counted on the final database after both ECO rounds. Scan order by leaf
(section Scan) leaves few links between leaves, whose wider gap would call
for about 17 ps.

The other classes keep 16 ps. Their 99th-percentile gaps on ``full6`` plus
10 ps are no lower (loop 21.0 ps, stations 27.4 ps, crossings 16.9 ps, other
23.5 ps), and the SRAM inputs keep 16 ps whatever their gap, because their
slack rests on the macro's typical-only Liberty. So that the functional
margin does not buffer the scan links as well, ``flow/cts_post.tcl`` sets
their hold check false before it repairs (the flow's constraints leave
``scan_en`` free, which makes the links functional paths there). The
exception stays in the flow's database constraints and reaches the repair
after global route; sign-off times the links in both modes with its own
constraints.

Hold in ``shift`` is repaired in a step of its own after the tree
(``flow/shift_hold.tcl``, run by ``make cts``). In ``func`` the paths between
the core and the ring slave are crossings with no hold check, but in
``shift`` the clock mux puts the ring slave on ``clk`` and they become
synchronous; after the tree of run ``base`` their D pins missed hold by up to
11.5 ps. The step loads the tree's database with ``constraints/axc_shift.sdc``
alone, in an OpenROAD session of its own, repairs hold there first to the
scan links' margin on every endpoint and then, with the links set false, to
the flow's margin on the rest, legalizes and writes the database on which
global routing starts. On the tree of run ``base`` it inserted 86 hold buffers and took the
worst ``shift`` hold slack from −11.5 ps to +14.8 ps (placement estimates).
The buffers lengthen paths that ``func`` bounds by a whole core cycle, so
``func`` setup is not at risk there; global routing times ``func`` again.

Links between clock taps keep more. On run ``int1`` the two worst hold
endpoints at sign-off were scan links whose flops hang below different taps
(``bank[2]`` to ``bank[3]`` at +3.9 ps and ``bank[4]`` to ``bank[5]`` at
+7.6 ps), both left at the links' 13 ps by this step, so their gap was
9.1 ps, against 2.7 ps for the 99th percentile inside a leaf. Their launch
and capture clocks part above the taps, on the trunk, whose extracted spread
the estimate does not see. Before the other repairs the step traces each
link's two flops up to their tap and gives the links between taps a
``BUFx2`` ahead of SI, one a pass, until they reach
``AXC_SCAN_TAP_HOLD_MARGIN`` = 17.5 ps (the gap of 9.1 ps plus the 6 ps that
the block keeps, rounded up). On ``int1``'s placement 22 of the 102 links
between taps took one (trial ``leaf2``, run record *Run leaf1*). The
buffers are named ``scan_tap_hold_*``, outside the ``hold*`` names that the
hold classes count, so their count is given beside that check's.

Clock report
~~~~~~~~~~~~

``scripts/clock_report.sh DATABASE [SPEF [CORNER]]`` (``flow/clock_report.tcl``)
prints, in ``func`` at one corner, the insertion delay (minimum, mean,
maximum) and skew of ``clk`` and ``ring_clk`` over all registers, over the
port registers of each port group with their offset from the clock's mean,
and over the SRAMs. For each SRAM it prints the clock arrival and its offset
from the mean of its station, the registers that drive its inputs or take its
outputs. The offset is the SRAM's arrival less that mean, so a positive
offset is behind the station. The report fails when

* a register or SRAM clock pin has no clock arrival;
* a net of a clock network drives more than 64 sinks, so the tree is not
  built;
* a net of a clock network has no parasitics in the SPEF that was given;
* no SRAM is found, or an SRAM has no station;
* an SRAM is clocked more than 50 ps ahead of its station or more than 25 ps
  behind it (``CLOCK_SRAM_AHEAD`` and ``CLOCK_SRAM_BEHIND``).

The window is the specification's. Ahead of its station, the SRAM meets the
macro's hold of about 50 ps at the cost of the read path and launches early
into its station. Behind it, the SRAM costs hold buffers on its inputs and
setup on its read path. A clock net missing from the SPEF is timed without
its wire, which reads early, so it fails rather than pass the window.

Sign-off judges the port registers against the mean arrival itself, so the
report only prints them. CI runs it on the database after global placement,
where there is no tree, and it must fail there on the ``clk`` port net.
``make signoff`` runs it on the final database with sign-off's extraction,
``SS.spef`` at the slow corner and ``FF.spef`` at the fast one, which the
sign-off run before it writes. A missing SPEF fails the report.

On the build of run ``full6`` (release 1.2), with sign-off's extraction, the
report fails at both corners:

======  ========  ========  ==================================================
corner  earliest  latest    SRAMs over 25 ps behind
======  ========  ========  ==================================================
SS      −17.9 ps  +49.2 ps  ``bank[6].pair.west_sram`` +49.2 ps,
                            ``bank[1].pair.east_sram`` +29.3 ps
FF      −19.9 ps  +36.8 ps  ``bank[6].pair.west_sram`` +36.8 ps
======  ========  ========  ==================================================

``tests/cases/clock_window_bad/run.sh BUILD`` runs the report at the slow
corner on two copies of sign-off's ``SS.spef`` of a build folder, written by
``slow_net.py`` beside it. In the first, the clock net of
``bank[0].pair.east_sram.macro`` has forty times its resistance and
capacitance, and the report must fail on that SRAM behind its station. In the
second, the net is left out, and the report must fail on its missing
parasitics. On the build of run ``full6`` the first copy read that SRAM at
+130.5 ps, and the second at +8.2 ps against +10.3 ps with the net, which the
window alone would have passed. ``make signoff`` runs it on its own build.

Clock gate slew
~~~~~~~~~~~~~~~

``scripts/gate_clock_slew.sh DATABASE TT_SPEF`` (``flow/gate_clock_slew.tcl``)
reads the slew at the clock pin of every clock gate (ICG cells), the worse of
rise and fall, in ``func`` at the typical corner with the given extraction.
The specification holds every clock pin to 60 ps at TT, the clock gates'
included. Sign-off judges only the register and SRAM clock pins, so we judge
the 19 gates here. The check prints every gate with its slew and net, and
fails when

* a gate's clock pin is over 60 ps (``GATE_SLEW_LIMIT``);
* the net at a gate's clock pin has no parasitics in the SPEF;
* no clock gate is found, a gate has no ``CLK`` pin, or a slew cannot be read.

``make signoff`` runs it on the final database with sign-off's ``TT.spef``
from the sign-off run before it. A missing SPEF fails the check.

On the build of run ``full6`` (release 1.2), with sign-off's extraction, 13 of
the 19 gates are over 60 ps and the check fails:

==============================================  ==========  ===========================
clock pin                                       slew (ps)   net
==============================================  ==========  ===========================
``bank[0].pair.east_sram.clock_gate.gate/CLK``  140.6       ``clknet_4_6_0_clk_regs``
``bank[0].pair.west_sram.clock_gate.gate/CLK``  140.2       ``clknet_4_6_0_clk_regs``
``bank[1].pair.west_sram.clock_gate.gate/CLK``  112.0       ``clknet_4_12_0_clk_regs``
``bank[2].pair.west_sram.clock_gate.gate/CLK``  103.8       ``clknet_4_13_0_clk_regs``
``bank[2].pair.east_sram.clock_gate.gate/CLK``  103.6       ``clknet_4_13_0_clk_regs``
``bank[6].pair.west_sram.clock_gate.gate/CLK``  92.5        ``clknet_4_15_0_clk_regs``
``bank[5].pair.east_sram.clock_gate.gate/CLK``  70.7        ``clknet_4_8_0_clk_regs``
``bank[1].pair.east_sram.clock_gate.gate/CLK``  64.3        ``clknet_leaf_128_clk_regs``
``bank[4].pair.east_sram.clock_gate.gate/CLK``  62.7        ``clknet_3_5_0_clk_regs``
``bank[7].pair.east_sram.clock_gate.gate/CLK``  61.7        ``clknet_4_8_0_clk_regs``
``cov_engine.clock_gate.gate/CLK``              61.7        ``clknet_1_1_0_clk``
``solver.clock_gate.gate/CLK``                  61.5        ``clknet_1_0_0_clk``
``bank[7].pair.west_sram.clock_gate.gate/CLK``  61.0        ``clknet_4_8_0_clk_regs``
==============================================  ==========  ===========================

The other six read 18.7 to 48.0 ps.

``tests/cases/gate_slew_bad/run.sh BUILD`` runs the check on two copies of
sign-off's ``TT.spef`` of a build folder, written by the same ``slow_net.py``.
In the first, the net at ``solver.clock_gate.gate/CLK`` has four times its
resistance and capacitance, and the check must fail on that gate. In the
second, the net is left out, and the check must fail on its missing
parasitics. On the build of run ``full8`` the gate read 404.0 ps in the first
copy against 38.0 ps in sign-off's extraction. Until run ``full8`` the case
slowed ``bank[3].pair.east_sram.clock_gate.gate/CLK`` (154.7 ps against
30.0 ps on ``full6``), but with the SRAM gates on buffers of their own that
net is a few micrometres long, and even forty times its resistance and
capacitance left the gate under 60 ps, so the case failed in ``full8``.
``make signoff`` runs it on its own build.

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_classes.sh DATABASE`` (``flow/hold_classes.tcl``) counts the
hold buffers of a database (instances named ``hold*``) by the path that each
one delays. It follows the buffer's output through combinational cells to the
first registers, macros and ports, and takes the first class that fits:

=================  ====================================================
class              a buffer that reaches
=================  ====================================================
scan shift         the SI or SE pin of a flop
SRAM inputs        an input of a macro
crossings          a register with a startpoint in another clock domain
                   (the domain being the port or the clock mux that the
                   clock comes from)
stations           a request or return station flop
loop               a register that is among its own startpoints
other              any other register or an output port
=================  ====================================================

It fails when no instance matches, when a buffer reaches no register, macro
or port, and when the design has no macro or no station flop (the name
patterns then no longer fit the netlist), so that a class is never counted
as zero by mistake. It is seen to fail on
``tests/cases/hold_classes_bad/axc_bad.v``, with the lines in
``expected.txt`` beside it.

Run ``full1`` (variant ``base``):

==============  ==========  ===========  ==============
class           clock tree  global       final
                and repair  route        (routed)
==============  ==========  ===========  ==============
scan shift      4,683       5,040        5,040
SRAM inputs     1,752       1,812        1,812
loop            586         665          665
stations        80          90           90
crossings       51          51           51
other           41          51           51
all             7,193       7,709        7,709
==============  ==========  ===========  ==============

The scan links carry two thirds of them, and not for skew. On the
global-routed database of run ``full1`` (``shift``, FF, placement estimates),
the links with hold buffers have a median clock offset of +0.8 ps from launch to
capture (10 % above +13.1 ps), against −0.0 ps for those without. A direct
QN to SI link is short of the 8 ps uncertainty and the 15 ps margin by a few
picoseconds at any skew, so that class follows the margin. The SRAM inputs
need the macro's own 50 ps of hold.

With the new tree, the SRAM gates matched to their stations and the stations
in their channels (run ``tree1``, variant ``h4a``, after the tree), the SRAM
inputs took 723 buffers, but the scan links 7,379 and the loops 1,063, for
9,484 in all; the run record gives each step apart.

Constraints
-----------

Both modes are in ps and fF. In ``func`` the two clocks are asynchronous,
and every path between them, and from the two reset pins, keeps a bound of
889 ps with no hold check. The reset pins have a zero input delay with no
reference pin, so that their bound counts from the pin. The clock mux's
``clk`` arc is disabled in ``func`` as well as held by ``test_mode``, because
the timer's clock network ignores constants and would give the ring slave's
flops both clocks. In ``shift`` the clock mux puts the ring slave on ``clk``,
which runs at 5 ns, so ``ring_clk`` is not defined there.

``scan_en`` is held at 0 in ``func`` but left free in ``shift``, with its
port delay against ``clk`` (0 to 360 ps). Its own transition is then timed
into the SE pin of every scan flop and the test enable of every clock gate,
for setup at 5 ns and for hold at the fast corner. Sign-off's hold endpoints
in ``shift`` grow by exactly those 8,145 pins (17,461 to 25,606 on run
``full1``), since it already timed the D pins and the registers behind the
clock gates there.

The flow reads ``flow/axc_flow.sdc``, which is ``func`` with ``scan_en`` free,
so that its hold is repaired, and with its setup bounded by the shift period
(``set_max_delay 5000``) instead of the core cycle. The shift hold step after
the tree reads ``constraints/axc_shift.sdc`` and so repairs the same
``scan_en`` paths into the ring slave that sign-off times in ``shift``.

The ``scan_en`` paths of run ``full1`` in ``shift``, from OpenSTA on the final
database with sign-off's extraction, one corner a session (worst slack in ps):

======  =====  ================  ==============
corner  check  8,126 scan flops  19 clock gates
======  =====  ================  ==============
slow    setup  +712.0            +3,630.8
slow    hold   +51.9             +339.5
fast    setup  +2,228.2          +4,056.0
fast    hold   +21.5             +191.6
======  =====  ================  ==============

The worst setup path in ``shift`` is now ``scan_en`` itself. The net runs
through 105 buffers in series (5 hold buffers at the pin, then the slew and
wire repair's chain along the strip), 3.8 ns at the slow corner, so it keeps
0.7 ns of the 5 ns period.

Routing, finish and the timing ECO
----------------------------------

Signals route on M2 to M7 (``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``);
M8 and M9 carry only the supply straps and pins. Detailed routing needs about
25 GB and runs alone on 14 threads (``ROUTE_CORES``); two routing sessions
side by side ran out of memory. The platform has no antenna diode cell and
the kit no antenna rules. The finishing step writes ``6_final.odb`` before
extraction, then the DEF, the netlist, the SPEF and the GDS.

The last timing, slew and clock-slew misses are repaired on the routed
database (``make eco``, ``scripts/eco.sh``, ``flow/eco.tcl``), in flow variant
``eco``, which the views and sign-off read. The stage runs two rounds of the
same script: one in ``func`` (``flow/axc_flow.sdc``) on the routed database of
variant ``base``, then one in ``shift`` (``constraints/axc_shift.sdc``) on the
first round's result, since hold on the scan paths is timed only in shift mode
and the first round's clock edits move the arrival at a few scan flops. Each
round:

1. reads sign-off's own extraction of the database that it starts from
   (``signoff run -D variant=... --only parasitics``), each corner's SPEF at
   its corner: slow, fast, and typical, at which sign-off limits the slew at
   clock pins (the typical Liberty files are the slow ones' twins in the
   platform's folder). The SDC is read after the SPEF, because its port
   delays refer to the register whose clock arrives nearest the mean. Read
   before the SPEF, it picked a register that the extraction puts 68 ps after
   the mean, and the round saw a setup miss of −19.3 ps on the ``smp_*``
   inputs that sign-off did not (run ``eco5``);
2. with no setup miss, no hold slack under 6 ps, no pin over its slew or
   capacitance limit, and no register or SRAM clock pin over sign-off's
   60 ps at the typical corner, says so and passes the database through
   unchanged. The 6 ps of hold are kept above sign-off's bar of zero for the
   chip: its flat timing reads the block with the top's own clock and input
   slews, which can take a few picoseconds of hold inside the block, and a
   hard block cannot be repaired from the top. No chip top exists here, so
   the figure is not derived from a measurement;
3. otherwise moves the far sinks of the clock tree's leaves. The tree
   builder's clusters can hold a register far from the rest: on run ``full3``
   a leaf of the solver's gated clock reached ``solver.scan_pipe[2]`` 150 um
   away, 110 ps at the typical corner. The builder clusters the registers by
   its buffers' load limit and gives the clusters no diameter (CTS-0090), so a
   cluster can reach across the strip. Every register clock pin over 50 ps at
   the typical corner (the limit less 10 ps, since the new wires are only
   estimated) moves to another leaf of the same clock gate or root whose
   driver lies within 40 um of it, the one whose driver switches nearest in
   time to its own leaf's. Its arrival then falls by the long wire's delay and
   stays near the mean, which the port registers need. Only where no such
   leaf exists do the far sinks of a leaf, on each side of its driver, get a
   ``BUFx12f`` halfway between the driver and their centroid. That buffer in
   series was the first form of this step (run ``eco4``), and it put
   ``east_pipe.decision[3]``, a port register, 56 ps after the mean arrival,
   where sign-off allows 44 ps;
4. repairs slew and capacitance (``repair_design``) with 10 % margin. The
   flow's own repair reads estimated parasitics, against which sign-off's
   extraction of run ``full3`` read up to 5 % more slew on a few long nets
   (0.336 ns against the 0.32 ns limit); here every unchanged net has the
   extraction, so the margin covers only the new nets, at twice that gap;
5. repairs setup with 10 ps of margin and hold to 10 ps, by resizing,
   threshold swaps and buffers, and lists every new, resized or moved cell in
   the log. The hold target lies 4 ps above the 6 ps kept, since the changed
   nets are only estimated here: in run ``full4`` sign-off read the round's
   hold estimate of +4.7 ps as +3.7 ps, when the round repaired to 4 ps. Buffer removal and gate cloning are left out: both crashed on a
   routed database (the first asks the global router for routes of routed
   nets, which it does not keep; the second marks a net dirty in a global
   router that holds no routes);
6. legalizes the changed cells with every other cell locked, clock buffers and
   gates included; every net of a changed cell, and every clock net that
   gained or lost a sink, loses its wires, global routing
   (with the platform's layer settings, clocks on M4 to M7) gives them guides,
   and the detailed router, which keeps the remaining wires, routes them;
7. fails if the router leaves any violation; fill and supply connections are
   then restored, and the flow's final report and GDS steps write
   ``6_final.*``.

Every net with a non-default rule loses that rule for the detailed route
and gets it back afterwards. These are clock nets on double spacing. In
release 1.4 there are 89 of them: the 21 trunk and tap nets (rule
``clock_trunk``) and, for each of the tree builder's 34 trees, the net into
its root buffer and the root's output net (rules ``CTS_NDR_0`` to
``CTS_NDR_33``). The router reads their routed pin access without the taper
to the default rule, so it saw double spacing broken wherever a trunk reaches
a pin next to a rail, ripped those trunks up and could not route them again.
On run ``full1`` that left 55 violations, every one between a trunk net
(``clk``, ``clknet_0_*``, ``predictor.shadow_clock``) and the M1 or M2 rails,
and pin access vias of trunks that stayed in place came back without their
taper. The trunks' own wires already keep double spacing, so under the
default rule they are clean and the router leaves them alone.

The router writes every wire again when it ends, so with the rules off all
of their wiring came back as default-rule wiring (release 1.4, below). From
release 1.6 the round writes the routing of every net to DEF before and
after the router runs. A net with a rule whose geometry the router kept (the
same segments, vias and patches, tapers aside) gets its routing from before
back through the wire encoder, under its rule; a net with a rule that the
router moved stops the round. Every net whose routing differs is listed in
``eco_rerouted_nets_func.txt`` and ``eco_rerouted_nets_shift.txt`` of
variant ``eco``, and ``scripts/ndr_keep.py`` then compares the rule wiring of
the final DEF against the routed one. The router in this session sees every
other net as a routed net of its own, so it keeps corner spacing to them. The
changed-nets route tool of release 1.5 (section Routing the changed nets)
holds every other net as a special net instead, against which the router
does not see that rule, and its rounds of a timing ECO of 56 nets did not
converge (run records *Run eco8* and *Run eco9*). It stays for metal-only
ECOs.

We measured what the two rounds left on release 1.4's final database, against
the routed database before the ECO, with ``flow/ndr_report.tcl``
(``scripts/ndr_report.sh``). We ran it on run ``full13``'s build, whose
sign-off figures are those of run ``full12`` (run record *Run full13*). For
each ruled net the script takes its segments and the metal of its vias and
finds the nearest wire of another net on the same layer within 0.2 um, supply
wires included, edge to edge or corner to corner. Cell pins and obstructions
are not counted.

- All 89 nets still carry their rule in the final database. None lost or
  gained one, and their wires are the same rectangles as before the ECO.
- The rule is gone from their wiring, though. Before the ECO, 2,593 of their
  3,877 rectangles were written under the rule and the rest was the taper to
  the default rule at pins. After it none is under the rule, because the
  router wrote every path again as default-rule wiring (run record *Run
  eco2* saw the same). A later route on this database starts from that
  state.
- On M1 and M2 almost every one of the nets comes closer than twice the
  minimum spacing to a rail or a signal wire, in both databases, and every
  such place lies on the taper. Before the ECO the wiring under the rule kept
  double spacing on every layer.
- The ECO's own wires came closer. Nets that it added or routed again run at
  the layer's minimum spacing beside seven of the clock nets on M4, and at
  19.7 nm beside ``clock_tap_4`` on M3.

So wires do sit closer than twice the layer's minimum spacing, at the pin
tapers on M1 and M2 and in the eight places below. By layer, with the figure
before the ECO in parentheses (nm):

=====  ===========  ========  ============  ================================
layer  nets on the  twice     smallest      nets closer than twice the
       layer        minimum   spacing       minimum
=====  ===========  ========  ============  ================================
M1     89           36        25 (25)       83 (83), all at pin tapers
M2     89           36        18 (18)       85 (85), all at pin tapers
M3     84           36        19.7 (35.8)   2 (1), one at a pin taper
M4     82           48        24.0 (48.0)   7 (0)
M5     60           48        50 (50)       none
M6     10           64        96 (96)       none
=====  ===========  ========  ============  ================================

The clock nets that the ECO's wires came closer to (every one uses M1 to M5,
``clock_trunk_4`` M6 as well and
``clknet_0_cov_engine.clock_gate.gated_clk_r4_1`` only M1 to M4):

=================================================  =====  =============  ====================================
net                                                layer  spacing after  nearest wire after the ECO
                                                          (before), nm
=================================================  =====  =============  ====================================
``clock_tap_4``                                    M3     19.7 (42.0)    ``net9934``, new (``load_slew9947``)
``clock_tap_4``                                    M4     24.0 (50.0)    ``_006485_``, routed again
``clock_trunk_2``                                  M4     24.0 (72.0)    ``net6275``, routed again
``clock_trunk_4``                                  M4     24.0 (48.0)    ``net5835``, routed again
``clock_trunk_b0_1``                               M4     24.0 (50.0)    ``_006914_``, routed again
``clock_trunk_b1``                                 M4     24.0 (54.0)    ``net9947``, new (``hold9960``)
``clknet_0_cov_engine.clock_gate.gated_clk_r2``    M4     24.1 (60.9)    ``net9938``, new (``load_slew9951``)
``clknet_0_cov_engine.clock_gate.gated_clk_r4_1``  M4     24.0 (72.0)    ``net9936``, new (``wire9949``)
=================================================  =====  =============  ====================================

Release 1.4 was signed off on this database as it stands. What these
neighbours add to the trunk's delay or noise was not analysed apart.

On run ``full1``'s database (run ``eco2``, with 2 ps of setup margin then)
the round resized 10 cells and inserted 11 hold buffers, and the router
converged to no violation in three iterations. Sign-off then read hold at
+4.1 ps but setup at −1.7 ps on two endpoints (``smp_valid`` to
``predictor.active[2][79]``), against +4.1 ps in the round's own estimate,
which is why the setup margin is now 10 ps.

A pin that the router finds without access (DRT-1231), even on a cell that
the repair left alone, stops it; the script then clears that cell's nets and
routes again, at most three times. A round costs a detailed-routing pass over
the whole block (its first iterations visit every region) and about as much
memory as the full route.

Release 1.5 ECO
---------------

Release 1.5 adds CONTROL bit 2, ``SWAP_HOLD`` (*Alien-crosstalk canceller:
interface*, section Swap hold), as a metal-only change of release 1.4's final
database. Every cell keeps its master and place, so the new register and its
logic are built from spare cells and wires alone. ``flow/eco_swap_hold.tcl``
makes the connections, finding each net from release 1.4's registers and
checking the gates around it, and the used cells are listed with their
function in ``eco/swap_hold_spares.txt``. These files, the patches and the
ECO's stage are in release 1.5's commit, 3b40fdc. From release 1.6 the hold
is in the RTL and the flow builds it from synthesis.

The logic
~~~~~~~~~

The RTL change is one register, its read-back bit and the predictor's use of
``swap_armed``. In gates it needs:

* the register, a DFFHQNx1 whose QN gives ``~SWAP_HOLD``;
* its next state, ``NOR2(reset, AO22(write, ~csr_wdata[2], ~write, QN))``.
  This is the same form as ``OVERRIDE``'s, whose enable (``write``) and
  core reset branch it shares. It takes an inverter for ``~write``, an AO22
  and a NOR2;
* a scan mux in front of D (an AO22 and an inverter on the scan enable), since
  the spare flop has no scan input;
* the read-back. In the read data a later select takes over from an earlier
  one, so the new bit must be seen only when ``select_control`` is set and
  none of the later selects is, and never in the readback state. Bit 2 had
  no term below STATUS, and its value runs inverted through an OA222 for
  STATUS, UPDATE_CYCLES and SWAP_COUNT, which is 1 whenever none of those
  three selects is set, then through the stages for CAPTURE_ROW, SHADOW,
  ACTIVE and the readback state. The new term, ``select_control`` and
  ``SWAP_HOLD`` with none of the OA222's three selects set, is taken out of
  the OA222's output, so every later stage still takes over as before. It
  takes a NOR2 (``select_control & SWAP_HOLD``), two NAND2, an OAI21 and an
  inverter. A plain OR of the term into ``cross_rdata[2]``'s next state was
  tried first and failed sign-off's ``equiv`` on that register, since a
  later select must still take over when both are set, even though the
  decode never sets two;
* the swap gate, ``NAND2(swap_armed, QN)`` and an inverter, on the
  ``swap_armed`` input of the swap condition.

That is thirteen cells. A module holds one AO22, one NAND2, one NOR2 and two
inverters, so two modules are needed near the register file and one at the
swap condition.

Where the gate goes
~~~~~~~~~~~~~~~~~~~

In release 1.4 the swap condition (``smp_valid & smp_frame & swap_armed``
with the load and reset terms) is one AND3x1 at x 56 um, between the west
pins and the register file. Read at the slow corner on run full13's
extraction (which equals full12's), the path from ``smp_valid`` through its C
input to the active words has +25.2 ps, and the path from the ``swap_armed``
register through its B input +356.7 ps. A gate after the AND3 would sit on the
first path, with an x1 spare 25 um away and no upsizing allowed, so the hold
gates ``swap_armed`` at the B input instead, which is the same function. The
read-back path into ``cross_rdata[2]`` has +94.8 ps, which leaves room for the
AOI21 and the inverter.

Which modules
~~~~~~~~~~~~~

The CONTROL registers, the write enable, ``csr_wdata[2]``, ``select_control``
and ``cross_rdata[2]`` lie between x 95 and 104 um at y 49 to 54 um. The
nearest modules are number 19 (flop at x 90.5, y 53.5 um) and 20 (x 110.0, y
53.5 um), each about 12 um from the middle of that group. The nearest module
to the swap condition's AND3 is number 17 (x 51.5, y 53.5 um, 8 um away).

* Module 19 takes the register, its scan mux, and the read-back's NOR2 and
  the NAND2 of ``select_status`` and ``select_cycles`` (five cells). It has
  clock leaf nets of ``clk`` within 3 um.
* Module 20 takes the next state (AO22, NOR2 and the enable's inverter), next
  to the write enable's driver and the reset branch that ``OVERRIDE`` uses,
  and the rest of the read-back (NAND2, OAI21 and inverter), next to the
  OA222 at x 110.6 um.
* Module 17 takes the swap gate (NAND2 and inverter), so that the gated net
  to the AND3 stays short and only ``~SWAP_HOLD`` crosses the 40 um from the
  register.

The register takes the leaf net of ``clk`` with the sink nearest its flop,
which is ``clknet_leaf_6_clock_region_1_1``, and it joins chain 3 in the link
between the two nearest flops on that leaf. The flop's QN inverts, so chain 3
grows from 999 to 1,000 flops and no longer inverts. The new and changed nets
are 28: the 13 new ones, the three modules' tie nets, which lose pins, and
12 nets that gain or lose a pin (write enable, reset branch, ``~csr_wdata[2]``,
the QN of ``select_control``, ``select_status``, ``select_cycles`` and
``select_swaps``, the OA222's output, ``swap_armed``, the scan enable, the
scan link and the clock leaf). The ECO's sign-off allows 30 rerouted nets.

Routing the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~

The flow's router moves neighbours and clock trunks on a routed database, so
``scripts/eco_route.sh`` (``flow/eco_route.tcl``) routes the changed nets in
a scratch session read from the DEF, where every other net is made special
with its segments, vias and patches as special wires, and splices the new
wiring into the database with the wire encoder. A comparison of the whole
DEF before and after, the listed nets' routing left out, must find every
other line equal. On release 1.4's database the round trip without a route
gives the same database byte for byte.

In trial ``swap1`` (run record *Run swap1*) the 28 nets routed with no
marker of the router in 13 minutes on 4 threads (peak 4.5 GB), but the
router keeps only the minimum spacing (18 nm) to special wires and not the
corner spacing of M2 and M3 (20 nm), and sign-off found 13 such corners
between a new wire and a held one. The router's own checker on the spliced
database, where every net is regular, finds the same 13, so each round of
the tool ends with it and the next round routes with a keep-out at each
marker: an 8 nm square on the held net's corner (keep-outs over the whole
marker, grown by 20 or 4 nm, also covered the new wire's own end and left
the router at a few M2 markers at pin access). That cleared 12 of the 13
places in one round; at the last one (M2, at 108.75, 49.81 um) the QN of
``select_cycles``, rerouted whole, could not reach its old pin on the OA211
``_065294_`` again, whose other inputs are ``_018149_`` and ``net7907``,
held beside it.

All 13 places lay on wires that were rerouted only because their net gained
a pin, far from the new pin. So the tool now keeps the wire of every
changed net that only gained pins, as the release routed it, and routes only
a branch from the new pins to it:

* A listed net whose wire reaches a pin of another listed net lost that pin
  (the three tie nets, the scan link, ``swap_armed``'s inverted net and the
  OA222's output); it is routed anew, as before.
* Any other listed net whose wire joins all its old pins in one piece keeps
  it. In the scratch session it is held like every other net, its new pins
  go to a branch net, and the branch net gets a port on the wire: a junction
  box on the straight M2 to M5 segment nearest the new pins, at least
  150 nm from the segment's ends, with a hole of three pitches on either
  side cut from the held segment, so that the junction keeps the spacing of
  a foreign net in the scratch session.
* The splice writes the kept wire's routing from the input DEF and the
  branch's as further paths of the same net, and the comparison checks that
  every kept net's output routing is exactly its input routing followed by
  its branch.

On release 1.4's connected database (run ``full13``'s build) 9 nets keep
their wires (the QNs of ``select_control``, ``select_status``,
``select_cycles`` and ``select_swaps``, ``~csr_wdata[2]``, the write
enable, the clock leaf, the reset branch and the scan enable), with
junctions 0.7 to 17.5 um from their new pins, and 19 are routed anew. In
trial ``swap2`` (run record *Run swap2*, ``make eco-swap-hold``) the router
ended each round with no marker of its own in 6.5 minutes on 4 threads
(peak 4.0 GB); the checker on the spliced database found 4 corner-spacing
markers of listed nets after the first round, all on nets routed anew (the
scan link's new net ``swap_hold_qn``, ``swap_armed``'s inverted net and two
tie nets, at 4 of the 13 places of trial ``swap1``), and none after the
second, with 8 nm squares at those 4. A route of the same input outside the
flow, a few minutes earlier, found no marker after its first round, so the
router's result on 4 threads does not repeat exactly, and the tool's up to
three rounds are needed. The checker's other 81 markers, between nets that
the ECO does not touch, are marker for marker the ones that it finds on
release 1.4's final database over the same box, where sign-off's ``drc``
passed. ``tests/cases/eco_route/run.sh``
has a kept case (a net next to spare module 30 that gains the NAND's input)
and fails the comparison when a line of the kept net's old routing is
dropped from the output.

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

Since the spare flops have no clock, the check takes out of
``check_setup -no_clock``'s list exactly the flops whose clock pin is on the
tie of their own spare module, and fails on every other pin in it.
``scripts/check_floorplan.py`` does the same on the DEF, where a spare flop's
clock net is the one that its own module's tie drives.
``tests/cases/unclocked_bad/placed.sh`` cuts the clock of one scan flop in a
copy of the placed database and expects both checks to fail on that flop,
the placement check also on its data pins, which are then unconstrained.
``tests/cases/unclocked_bad/tree.sh`` does the same for the clock report on
the final database with three spare modules added, at SS on sign-off's
extraction.

``scripts/spare_check.sh`` reads the placed database in CI and the final one
in ``make signoff``. It fails on a module without its full mix, an input that
is not on the tie of its own module, a connected output, a spare scan flop
or a row with no module within 25 um of it, and prints the count of every
master. ``tests/cases/spares_bad/run.sh`` makes two bad copies of the
database that it is given, one with a module's XOR2x1 removed and one with
the modules of pair 3's channel removed, and expects each to fail.

``scripts/check_floorplan.py`` then holds the placed DEF and the flow's
settings to the targets above: utilization within 3 points of 53 %, the
aspect ratio, the macro pairs, their orientation, channel and order, row
keep-outs around the macros, the pin edges and orders, the routing layers,
and the eight chains from ``scan_in[i]`` to ``scan_out[i]``. It is seen to fail
on ``tests/cases/floorplan_bad/axc_bad.def``, with the failures listed in
``expected.txt`` beside it.

Release 1.6 plan
----------------

Release 1.6 is a full respin with ``SWAP_HOLD`` in the RTL. The outline,
the pins and the die area stay frozen. Synthesis of the release 1.6 RTL
(build ``t16``) gives 61,832 cells and the 16 macros, and the outline script
reads 8,022.4 um² of cells, 582.8 um² of scan twins and 53.3 % utilization
on the frozen core, against 8,027.1 um² and 53.3 % for release 1.4's netlist
(build of run ``full15``). The changes below were each chosen on a trial
before the first full run.

Clock trunk on M6 and M7
~~~~~~~~~~~~~~~~~~~~~~~~

The trunk's long runs belong on M6 and its cross runs on M7 (11.9 and
12.5 ohm/um in sign-off's extraction, against 18.0 on M4). A wider rule
must take its width from the layers' width table (32, 160, 288 nm and up),
since 64 nm breaks M6.W.3 and M7.W.3. We keep minimum width with double
spacing, because sign-off's extraction rules hold one width a layer: a
160 nm wire of 63.36 um extracts at 754.6 ohm against 753.1 ohm at 32 nm
(run record *Run trunk2*), so the wider rule would show in no sign-off
figure, and it would need bar vias that the technology LEF does not define.

One stage, a BUFx16f in SLVT driving 63.36 um into the next, takes 28.7 ps at
SS and 21.1 ps at FF on M4 and 26.3 and 18.8 ps on M6 in an OpenSTA chain
with release 1.4's capacitance per micron. Release 1.4's routed stages
through sign-off's extraction took 28.8 ps on M6 and 35.4 to 41.8 ps on M4
at SS, since its M4 runs also carried detours and neighbours. Nine stages
lead from the pin to a tap, so the layer is worth 22 ps at SS on the chain
model and up to about 60 ps against release 1.4's routed stages. The trial
routed without neighbours showed almost none of it (below), so the figure
rests on the routed environment.

The router has no per-net layer range here, so the trunk is held by the
clock range, ``MIN_CLK_ROUTING_LAYER = M6``, which every clock net above the
leaves takes: 13 trunk, 8 tap and 199 inner nets of the branch trees. In the
trial's global route this cost 928 um (15 %) more guide length on the inner
nets, 3,505 um and 1,682 vias more in the block, and 4 min more of global
routing, with no overflow left. The trunk routed alone put 100 % of its
length on M6 and M7 under its rule (release 1.4: 21.2 %) with no M6 or M7
width, spacing or via marker of the deck in the 115 windows it crosses.

Expected insertion. With the trunk's nets extracted and the rest estimated,
the trial read a ``clk`` mean of 395.4 ps at SS and 264.7 ps at FF, routed
alone. Put back into release 1.4's routed environment (its capacitance
ratio on M6, x 1.21) the trunk gives 409.3 and 274.2 ps, and an M4 trunk
432.0 and 295.4 ps. Against the aims of 440 ps and 295 ps we expect the
mean to land between those, with the M6 trunk about 20 ps inside both
aims. That is an extrapolation until the release run routes the block.

Clock power by item
~~~~~~~~~~~~~~~~~~~

At the tree step (run record *Run power2*) the estimate of release 1.4's
clock group read 11.34 mW against 9.108 mW at sign-off, a factor of 0.803.
With that factor, the release 1.6 RTL at release 1.4's settings reads
8.73 mW in the clock network: trunk 0.38, builder roots 2.32, branch leaf
buffers 3.04, dummy loads 0.95, gate copies 0.05, match stages and buffers
0.12, SRAM feeds and the ring tree 0.33 and the clock pins 1.55 mW. The flow
takes the builder without dummy loads, BUFx12f roots and leaf buffers and an
LVT tap stage, which read 8.24 mW estimated, 2.62 mW below release 1.4's
settings. On release 1.5's sign-off figures that gives about 7.0 mW for the
clock network and 55.3 mW in total, against the aims of 8.2 and 56.5 mW.
The other levers were estimated too. A gate minimum of 130 saves 0.20 mW
but makes the mean 13 ps later, smaller match stages save 0.006 mW, and a
whole LVT trunk makes the mean 47 ps later, so none of them is taken. Leaves
of 25 registers would save another 0.76 mW for 2.9 ps more skew at SS. The
clock network then holds 13 SLVT cells (the trunk's stages other than the
taps).

Solver multiply stage
~~~~~~~~~~~~~~~~~~~~~

Sign-off's worst setup path of releases 1.4 and 1.5 (+10.2 ps) runs from
``solver.operand_digit[9]`` behind tap 3 to ``solver.multiply_sum[22]``
behind tap 5, and the clock paths part at ``clock_trunk_4``, which costs
47.5 ps. ``flow/solver_region.tcl`` fences the operand and multiply
registers and the cells between them (145 registers, 2,016 cells,
290.2 um²) into x 284.0 to 314.5 um and y 55.08 to 75.6 um, inside tap 4's
window and where the multiplier settles unfenced, at a density of 0.47, for
global placement only. At the tree step (run record *Run solver1*) the
path's clock cost falls from 42.2 to 7.3 ps, the parting point moves below
the solver gate copy's root on tap 4, and the worst operand to multiply
path goes from +78.5 to +146.0 ps. The worst 10 setup paths after the tree
step's repair lie at its 20 ps margin before and after: loop 5, other 4 and
solver 1 without the fence, loop 4, other 4 and solver 2 with it. Boxes on
taps 2 and 3 split the rest of the solver across the block and were
stopped at global placement. No register is duplicated, since the path
keeps 146 ps at the tree step.

At sign-off (run ``full16``, release 1.6) setup is +22.8 ps at SS against
release 1.4's +10.2 ps, and the worst 10 ``clk`` setup endpoints are solver
5 (the divider, from ``ratio_address`` and ``divider.dividend``, +22.8 to
+31.6 ps) and ports 5 (``smp_frame`` to ``predictor.active``, +31.0 to
+31.6 ps), with no station, loop or SRAM path among them and the multiply
stage's path no longer in the list (table in run record *Run full16*).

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

These items of the first runs have since been closed: hold in ``shift`` is
repaired in a session of its own after the tree (``flow/shift_hold.tcl``),
the new tree brings the mean insertion to about 422 ps (run ``tree1``), and
with ``scan_en`` free in ``shift`` the registers behind the clock gates are
timed there. ``check_setup`` in ``shift`` still lists ``ring_clk`` without an
input delay, since it drives only the disabled mux input.
