Alien-crosstalk canceller: integration notes
============================================

``axc`` is a flat hard block in ASAP7, one instance for each of the four ports
of the PHY. Its die is 511.218 x 77.760 um with the core 2.16 um inside it on
every side. Signal pins are on M4 along the west and east edges only, the
supply pins are straps on M8 and M9, and signals are routed on M2 to M7. The
block delivered is release 1.7, built by run ``full18`` (``make signoff``
from a clean checkout of commit cfcf3f3, SIGNOFF PASS with ``--record`` and
with ``--release``, and every own check passed); its outline, pins and ports
are release 1.4's (see `Release 1.7`_). The views check, the clock table,
the ring slack, the pin and chain tables, the hold, IR drop and power below
are run ``full18``'s, read from that run's build by the commands under
`Refreshing the figures`_.

Every figure below names the run it comes from. Unless stated otherwise the
timing figures use sign-off's extraction of the routed database.

Hand-off
--------

``make views`` writes the views from the final database, each corner in an
OpenROAD session of its own (``flow/views.tcl``):

=========================  =======================================================
file                       contents
=========================  =======================================================
``axc.gds``                layout, top cell ``axc``
``axc.lef``                abstract: outline, signal pins on M4, VDD and VSS on M8
                           and M9, obstructions on every layer the block uses
``axc.v``                  scan-inserted netlist, flat, taps and fill left out
``axc_slow.lib``           timing model at SS 0.63 V 100 C, mode ``func``
``axc_fast.lib``           timing model at FF, mode ``func``
``axc_slow.spef``,         parasitics of the netlist (both from one extraction;
``axc_fast.spef``          the corners differ by their Liberty)
``axc_func_slow.sdc``,     constraints of each mode at each corner, as sign-off
``axc_func_fast.sdc``,     reads them, with the port budgets resolved to a
``axc_shift_slow.sdc``,    register clock pin (see `Port budgets`_)
``axc_shift_fast.sdc``
``axc_model_*.sdc``        the constraints that each timing model was written
                           from (``func`` without driving cells)
``log/``                   logs of the OpenSTA sessions that resolve the
                           constraints
=========================  =======================================================

The timing models are written from constraints without ``set_driving_cell``,
because the model would otherwise count the clock port's driver into every
arc. The top must therefore give the block's inputs their real drivers. Only
``func`` has a timing model. Shift is timed on the netlist with its SPEF and
``axc_shift_*.sdc``. Note that the models list ``VDD`` and ``VSS`` as input
pins of no capacitance, which the netlist does not have.

``scripts/check_views.sh VIEWS_DIR`` reads the views back and fails on a
missing or unreadable one: the netlist with its SPEF, mode constraints and
timing model in OpenSTA for both modes at both corners, and the LEF and GDS in
KLayout against the netlist's ports. On views written by ``flow/views.tcl``
from the final database of run ``full18`` it printed (trimmed)::

    views check: func slow: clocks clk ring_clk, worst setup slack 22.9 ps, worst hold slack 26.2 ps
    views check: shift slow: clocks clk, worst setup slack 823.4 ps, worst hold slack 26.2 ps
    views check: func fast: clocks clk ring_clk, worst setup slack 218.1 ps, worst hold slack 7.4 ps
    views check: shift fast: clocks clk, worst setup slack 855.0 ps, worst hold slack 7.4 ps
    views check: func slow: 1001 unannotated drivers (1001 without a load), 0 partially annotated
    views check: func slow: timing model axc_slow with 271 pins, the netlist's ports and VDD, VSS
    views check: LEF macro axc 511.218 x 77.760 um, 269 signal pins on M4, as the netlist's ports
    views check: LEF supply M8: 8 horizontal straps of VDD and VSS, width [1.6] um, start-to-start [2.0, 19.6] um
    views check: LEF supply M9: 48 vertical straps of VDD and VSS, width [1.6] um, start-to-start [2.0, 19.6] um
    views check: GDS top cell axc 511.218 x 77.760 um, 155 cells, a label for every port
    views check: PASS

Sign-off's figures for that run are setup +22.9 ps at SS and hold +7.4 ps
at FF in ``func``, and hold +7.4 ps at FF in ``shift``, within 0.1 ps of
what the views give, although the views' SPEF is the flow's extraction and
not sign-off's. The unannotated drivers are the clock tree's
dummy loads and the spare cells' open outputs, which drive no net. The check was seen to fail on copies of the
views without ``axc_fast.spef``, with ``axc_slow.spef`` cut off halfway and
with the LEF cut off inside a pin (``tests/cases/views_bad/run.sh``).

Floorplan and abutment
----------------------

The block sits in its strip between the port's transmit datapath (north) and
the next port's canceller (south), so the four instances stand in a column
and abut on their north and south edges. No pin is on those edges, and the
2.16 um margin of each die holds no cell, so two abutting instances keep
4.32 um between their cores. An instance may be mirrored about the x axis
(MX) to face its neighbour; its pin offsets in y then become 77.760 um less
those in the tables below.

The sixteen SRAMs stand along the south edge from 102.16 um to 465.68 um in x
(*Alien-crosstalk canceller: physical design*, section Macro row), so the
south edge of each instance carries the macros and the north edge the
standard cells. The LEF obstructs every layer from M1 to M9 over the whole
block, so the top routes no signal across it and joins only its pins.

Pins
----

Pins are 0.192 x 0.024 um on M4, centred on an M4 track and 0.096 um inside
the die edge, and spread evenly over the core's height with 2 um kept clear at
each corner. The west edge carries the front end (``smp_*``, ``fb_*``), the
clock and core reset, the scan and test pins and the ring input. The east
edge carries the demapper (``dm_*``) and the ring output. Each pair's bits lie
together, on the west edge with pairs 0 and 1 south of the clock and pairs 2
and 3 north of it.

``scripts/pin_order.sh DATABASE TABLE RUN`` reads every pin from a database,
writes the tables below and fails when a pin's layer or place differs from
the flow's pin plan (``flow/pins.tcl``) or when an edge's order differs from
the plan's. It passed on the final database of run ``full18``, and was seen to
fail on a copy with ``smp_data[5]`` moved north by one track
(``tests/cases/pins_bad/run.sh``). Offsets are those of the pin's centre from
the die's south-west corner. Position counts the pins of the edge from the
south, starting at 1.

.. include:: integration_pins.inc

Port budgets
------------

The constraints give each port a delay outside the block, measured from the
mean clock arrival at the block's registers. The top must meet these with its
own paths, and the block meets the rest of the cycle:

=====================================================  ============  ========================  =================  =============
ports                                                  clock         outside, max (ps)         outside, min (ps)  drive or load
=====================================================  ============  ========================  =================  =============
``smp_*``, ``test_mode``, ``scan_en``, ``scan_in[*]``  ``clk``       360                       0                  BUFx2 driver
``fb_*``, ``scan_out[*]``                              ``clk``       360                       0                  5 fF
``dm_*``                                               ``clk``       450                       0                  10 fF
``ring_in_*``                                          ``ring_clk``  1600                      0                  BUFx2 driver
``ring_out_*``                                         ``ring_clk``  1600                      0                  10 fF
``rst_n``, ``ring_rst_n``                              none          889 to the synchronizers  no check           BUFx2 driver
=====================================================  ============  ========================  =================  =============

Clock uncertainty is 27 ps for setup and 8 ps for hold, and every path carries
a derate of ±5 % (±10 % on the SRAM's arcs). The resolved SDC files name the
register whose clock arrival stands nearest the mean, at that corner, as the
``-reference_pin`` of every port delay, so a flat timing run at the top needs
no procedure of its own. In ``shift`` the ring ports are timed against
``clk`` at 5 ns.

Clocks
------

``clk`` (889 ps) enters at mid-height on the west edge and drives a trunk of
BUFx16f buffers to taps along the strip, 63.36 um apart: seven taps and 20
buffers in run ``full18``, since the eighth place, at the east end, has
nothing to clock and its tap is removed. Each tap
drives delay-matched branches (its region's ungated registers, a copy of
each clock gate with registers there, and the SRAM gates and the clock mux
nearest to it), and a tree of BUFx24, BUFx16f, BUFx12f and BUFx8 below each
branch (*Alien-crosstalk canceller: physical design*, section Clock trunk). ``ring_clk`` (4 ns, asynchronous to ``clk``) drives
only the ring slave near the west edge. In test mode a clock mux puts the ring
slave on ``clk``.

The top balances its own registers that talk to the block against the
block's mean insertion delay, from the clock pin to the registers' clock pins.
The figures are from ``scripts/clock_report.sh`` on the final database of run
``full18`` with sign-off's extraction, in ``func``, tabled by
``scripts/clock_table.py``:

.. include:: integration_clocks.inc

The means are 4.1 ps later than release 1.6's at SS (401.1 ps, run
``full16``) and 2.8 ps later at FF (266.1 ps). The port budgets count from
the mean and the views carry the new arrivals, but a top that balances its
own registers against the block must take the means above.

All four instances are the same layout, so their trees match. The port
budgets count from these means, so the top's registers that talk to a block
should be clocked at the block's clock pin arrival plus the mean above.

Hold inside the block has +7.4 ps at sign-off in ``func`` and in
``shift`` (FF, run ``full18``). Flat timing at the top can read hold inside an
instance a few picoseconds worse than the block alone, since the clock and
the inputs arrive with the top's own slews. The timing ECO keeps 6 ps of
hold above zero for that (*Alien-crosstalk canceller: physical design*,
section Routing, finish and the timing ECO), a figure that no chip-level run
has measured, so the top's flat timing run must still be read for hold
inside each instance.

Resets
------

Each domain has its own reset pin, active low, asserted asynchronously and
released synchronously (*Alien-crosstalk canceller: interface*, section
Resets):

==============  ============  ==========================================================
pin             domain        behaviour in reset
==============  ============  ==========================================================
``rst_n``       ``clk``       core in reset from 2 ``clk`` cycles after the fall to 4
                              cycles after the rise, the ring still forwarding flits
``ring_rst_n``  ``ring_clk``  ring side drops flits and holds ``ring_out_valid`` low,
                              the core still running
==============  ============  ==========================================================

Each pin must be held low for at least four ``ring_clk`` cycles and at
least 16 ns. Both enter reset synchronizers
with asynchronous assertion, so the top needs no synchronizer of its own and
no timing relation between the pin and either clock. The constraints bound
the wire from the pin to the synchronizers at 889 ps.

Ring
----

The ring carries one 32-bit flit a ``ring_clk`` cycle from ``ring_out_*`` of
one instance to ``ring_in_*`` of the next, and the master closes it. Each
slave forwards a flit one ``ring_clk`` cycle after it arrives. A request's
hop field counts the slaves that it must pass, and a response's hop counts the
slaves that forwarded it, so with the ring wired from the master through the
four instances in turn:

=====================  ===========  ======================================
slave on the ring      request hop  hop of its responses at the master
=====================  ===========  ======================================
first after master     0            3
second                 1            2
third                  2            1
fourth                 3            0
=====================  ===========  ======================================

``ring_out_*`` leaves at the north end of the east edge and ``ring_in_*``
enters at the north end of the west edge, so each hop between abutting
instances crosses the length of the strip at the top, about 590 um. The
constraints leave 1600 ps outside the block on each side of a hop for it. Inside the
block the output leg met its 4 ns cycle with +1,891.3 ps of setup slack in run
``full18`` (*Alien-crosstalk canceller: bus plan*).

Test
----

Test mode is ``test_mode`` high with ``scan_en`` high for shift. Both must be
low in functional mode. ``scan_en`` also opens every clock gate through its
test enable. In test mode one clock, ``clk`` with a period of 5 ns, shifts
all eight chains. Each chain starts and ends on the west edge. The chains are
stitched by placement in eight bands from south to north, each running east
along the lower half of its band and back west along the upper half, and once
the clock tree is built each chain is reordered leaf by leaf, so that within
a clock leaf the shift runs from the latest-clocked flop to the earliest. The
chains' members, ends and lengths stay those of the first stitch. Chain 7
also holds the ring slave's flops, with a lockup latch where it enters and
leaves them. The scan flops (SDFH) have only an inverting output, so a chain
with an odd number of flops returns its input inverted (chains 3 to 7 in run
``full18``). The order of every chain, with its polarity, is in
``scan_chains.txt`` in the flow's results folder. The table of chains under
`Pins`_ is traced from the database by ``scripts/pin_order.sh``.

The ``shift`` constraints hold ``test_mode`` high and leave ``scan_en`` free,
so they time the shift paths, the scan enable itself and the capture paths,
all at 5 ns. Capture at a faster clock is not constrained.

Spare cells
-----------

The block holds 91 spare modules for metal-only ECOs, placed before global
placement and locked, so every row lies within 25 um of one (the grid is
built for 12.5 um). Each module holds 14 cells in one row, 5.562 um wide and
1.502 um² in all, 136.7 um² over the block. Its pitch is about 19.5 um
east-west in the band above the macros and in the west zone, two rows of
modules deep in the band. Each pair channel holds two modules, one in each
half of its height, below the station flops. The derivation is in
*Alien-crosstalk canceller: physical design*, section *Spare cells*.

=====================  ========================  ===================
instance               master                    use
=====================  ========================  ===================
``spare_N_tielo``      TIELOx1_ASAP7_75t_L       ties every input
``spare_N_nand2``      NAND2x1_ASAP7_75t_L
``spare_N_nor2``       NOR2x1_ASAP7_75t_L
``spare_N_aoi21``      AOI21x1_ASAP7_75t_L
``spare_N_oai21``      OAI21x1_ASAP7_75t_L
``spare_N_xor2``       XOR2x1_ASAP7_75t_L
``spare_N_inv``        INVx1_ASAP7_75t_L
``spare_N_buf``        BUFx2_ASAP7_75t_L
``spare_N_mux_ao22``   AO22x1_ASAP7_75t_L        mux with ``mux_inv``
``spare_N_mux_inv``    INVx1_ASAP7_75t_L         inverts the select
``spare_N_flop_0``     DFFHQNx1_ASAP7_75t_L      not in a chain
``spare_N_flop_1``     DFFHQNx1_ASAP7_75t_L      not in a chain
=====================  ========================  ===================

N runs from 0 to 90. The tie net of module N is ``spare_N_tie_low``, and it
drives every input of the module, the flops' ``CLK`` and ``D`` included. All
outputs are open. The modules are numbered by area (the west zone first, then
the band above the macros, the pair channels from west to east and the east
zone) and within an area by row of the grid, then from west to east. The
nearest modules to a point are found in the database, for example:

::

   foreach inst [[ord::get_db_block] getInsts] {
     if {[string match spare_*_tielo [$inst getName]]} {
       puts "[$inst getName] [$inst getLocation]"
     }
   }

The cells are LOCKED, and the gates, the tie and the tie net are
``dont_touch``. An ECO that uses a cell must clear ``dont_touch`` on it and on
its module's tie net before it disconnects a pin from the tie (odb refuses the
edit otherwise), and a used flop needs a clock from the tree and its data. The
flops are plain DFFHQNx1 and join no scan chain, so a register built from
them is not scanned. ``scripts/spare_check.sh DATABASE`` checks the modules:
each module with its full mix, every input on the tie of its own module, no
output connected, no scan flop, and every row within 25 um of a module. On
the placed database (global placement on run ``full9``'s floorplan) it prints:

::

   spare check: TIELOx1_ASAP7_75t_L      91
   spare check: NAND2x1_ASAP7_75t_L      91
   spare check: NOR2x1_ASAP7_75t_L       91
   spare check: AOI21x1_ASAP7_75t_L      91
   spare check: OAI21x1_ASAP7_75t_L      91
   spare check: XOR2x1_ASAP7_75t_L       91
   spare check: INVx1_ASAP7_75t_L       182
   spare check: BUFx2_ASAP7_75t_L        91
   spare check: AO22x1_ASAP7_75t_L       91
   spare check: DFFHQNx1_ASAP7_75t_L    182
   spare check: 91 modules, 1739 rows within 25.0 um of a module
   spare check: PASS

Supplies
--------

VDD and VSS are straps 1.6 um wide, 24 a net on M9 (vertical) and four a net
on M8 (horizontal). Straps of one net stand 21.6 um apart, with 2 um between a
VDD and a VSS strap. The LEF gives all of them as the block's supply pins, and
the top joins its grid to them.

Sign-off's static IR drop of run ``full18`` (release 1.7), with the supply
held ideal on all 24 M9 pin shapes of each net, is 1.25 % (8.78 mV) on the
worse rail, VDD. Of the 2 % that the specification allows per rail, the block
takes 1.25 %, so the chip's grid down to the block's M9 straps may drop at
most 0.75 %. The block's figure takes 1.5 mW for each of the sixteen SRAMs, all
counted as active.

Power
-----

Sign-off gives 54.8 mW for one instance on the bench workload (mode ``func``,
TT corner, run ``full18``): 28.0 mW in the SRAMs (4.0 mW from their Liberty
and 1.5 mW a macro from the IR-drop target) and 6.9 mW in the clock network.
Four instances take about 220 mW. The activity comes
from a simulation without cell delays, so glitch power is left out.

Estimates
---------

The ``fakeram_256x64`` macro has only a typical Liberty view and an abstract
layout, so these figures are estimates:

* every slack on a path into or out of an SRAM, at every corner (the
  constraints derate the macro's arcs by ±10 % instead of ±5 % for this);
* the timing models' arcs that pass through an SRAM;
* the SRAMs' share of the power (28.0 mW), which is what their Liberty and
  the 1.5 mW a macro of the IR-drop target give;
* the static IR drop, which takes that power;
* DRC and LVS inside the macro outlines: the GDS holds an empty cell
  ``fakeram_256x64`` for each macro, so the chip must merge the macro's own
  layout there.

Refreshing the figures
----------------------

Every figure above comes from one of these, and each can be
rerun on the final database (``RESULTS`` below is its results folder and
``PARASITICS`` sign-off's extraction of it):

* views: ``make views``, then ``scripts/check_views.sh build/views``;
* pin and chain tables: ``scripts/pin_order.sh RESULTS/6_final.odb
  doc/integration_pins.inc RUN``;
* clocks: ``scripts/clock_report.sh RESULTS/6_final.odb PARASITICS/SS.spef
  slow``, and the same with ``FF.spef fast``, then ``scripts/clock_table.py
  SLOW_LOG FAST_LOG RUN > doc/integration_clocks.inc``;
* bus figures: ``scripts/bus_report.sh RESULTS PARASITICS RUN build/bus
  doc/bus_plan_tables.inc``;
* IR drop and power: sign-off's ``ir`` and ``power`` checks of that run.

Release 1.5
-----------

Release 1.5 is a metal-only change of release 1.4: every cell, fill and tap
stays where release 1.4 placed it, and only wires on M1 to M7 and their vias
differ. It adds CONTROL bit 2, ``SWAP_HOLD`` (*Alien-crosstalk canceller:
interface*, section Swap hold), which holds an armed swap while it is set, so
that firmware can keep the active coefficient set while the link retrains or
while it reads diagnostics.

What software sees:

* CONTROL reads ``{13'd0, SWAP_HOLD, OVERRIDE, CANCEL_ENABLE}``. Release 1.4
  reads bit 2 as 0, so a write of 0x4 to CONTROL followed by a read tells the
  two releases apart. The ID register is the same (0xAC02) in both.
* While ``SWAP_HOLD`` is set, a frame strobe does not swap and the arming
  stays; the first frame strobe after the hold clears swaps. A CONTROL write
  with ``OVERRIDE`` set still disarms, so in override mode the swap is armed
  by an ``ARM_SWAP`` after the write that clears the hold.
* The core reset clears the bit, and a ring reset alone leaves it.

What the top sees: the LEF, the pins and their order, the outline and the
ports are release 1.4's, so the pin and bus tables above stand. The new
register is clocked from a leaf of ``clk`` and sits in scan chain 3, which
grows from 999 to 1,000 flops and no longer inverts; the chain table under
`Pins`_ gives release 1.7's chains, and the chain list of release 1.5 is
``scan_chains.txt`` in the results of flow variant ``swap_hold``. The views
of release 1.5 come from ``make eco-views`` (``build/views_eco``) at its
commit, 3b40fdc.

Release 1.6
-----------

Release 1.6 is a full respin of release 1.5. ``SWAP_HOLD`` is now part of
the RTL, so its register and logic are synthesized and placed with the rest
of the block, and the spare cells that release 1.5 used are spare again.
Software sees release 1.5's behaviour unchanged:

* The ID register reads 0xAC02, as in releases 1.4 and 1.5. It was not
  changed, since the RTL is frozen apart from the hold.
* Software tells release 1.4 apart from releases 1.5 and 1.6 by writing
  0x4 to CONTROL and reading bit 2 back, which reads 1 only where the hold
  exists. Releases 1.5 and 1.6 cannot be told apart by software, and they
  need not be, since their register maps and behaviour are the same
  (*Alien-crosstalk canceller: interface*, section Revision history).

What the top sees: the outline, the pins, their order and the ports are
release 1.4's, and an own check holds the LEF's pins to release 1.4's. The
scan chains are stitched again by the flow, so their lengths and polarities
may differ from release 1.4's; release 1.6's chain list is
``scan_chains.txt`` in the results of its build. The clock trunk is routed on
M6 and M7, so the mean ``clk`` insertion moves, 44.1 ps earlier at SS and
43.8 ps earlier at FF than in releases 1.4 and 1.5 (clock report on
sign-off's extraction of run ``full16``):

=============  ========================  ============================  ==========================
corner         release 1.4 (``full12``)  release 1.5 (``full14``)      release 1.6 (``full16``)
=============  ========================  ============================  ==========================
SS mean, skew  445.2 ps, 40.0 ps         skew 40.0 ps (moved +0.0 ps)  401.1 ps, 30.4 ps
FF mean, skew  309.9 ps, 36.1 ps         skew 36.1 ps (moved +0.0 ps)  266.1 ps, 20.2 ps
=============  ========================  ============================  ==========================

Release 1.5 changed no clock buffer or clock wire of release 1.4 and added
one sink, so its means are release 1.4's within the skew check's 2 ps. The
aims for release 1.6 were a mean of at most 440 ps at SS and 295 ps at FF,
with the skew at most 45 ps at both corners, and release 1.6 meets them.

Release 1.7
-----------

Release 1.7 is a full respin of release 1.6 with one term of the update
control mended: a CONTROL write with ``OVERRIDE`` set whose register write
lands in the core in the cycle of an update's last load word now disarms the
swap, as the interface's override rule asks, where release 1.6 let that
load arm it, so that the next frame strobe could swap the solved set in
although firmware had taken over. The register map, the ID (0xAC02) and
every other behaviour are release 1.6's, and software cannot tell the two
apart. On release 1.6, firmware can avoid the fault by writing CONTROL with
``OVERRIDE`` and ``SWAP_HOLD`` set, then once more with both set, then with
``OVERRIDE`` set and ``SWAP_HOLD`` as wanted (derived from the RTL, not
simulated on release 1.6's netlist); the same writes are harmless on
release 1.7.

What the top sees: the outline, the pins, their order and the ports are
release 1.4's (the own check of the LEF's pins against release 1.4's passed
in run ``full18``). The chains are stitched again, and the chain table under
`Pins`_ is release 1.7's. The clock trunk has seven taps, since the eighth
clocks nothing in this placement, and the means move by a few picoseconds
(clock report on sign-off's extraction):

=============  ==========================  ==========================
corner         release 1.6 (``full16``)    release 1.7 (``full18``)
=============  ==========================  ==========================
SS mean, skew  401.1 ps, 30.4 ps           405.2 ps, 43.3 ps
FF mean, skew  266.1 ps, 20.2 ps           268.9 ps, 27.2 ps
=============  ==========================  ==========================

Both releases meet release 1.6's aims of a mean of at most 440 ps at SS and
295 ps at FF with the skew at most 45 ps.
