Run full1: the first full pass to the GDS and sign-off
======================================================

Flow variant ``base`` rebuilt from an empty folder by ``make final views``
(later ``make eco``), from the files of commit 39c3ed1: the RTL as committed
in 0b649d9 (OLDER_TAPS = 2), the flow staged by content, and the hold repair
in ``shift`` after the tree. 8 threads for every stage but detailed routing,
which ran on 14 (``ROUTE_CORES``). A first detailed route on 8 threads was
stopped by the kernel's out-of-memory handler after an hour, when a second
routing session (a trial of the ECO script) ran beside it; each needs about
25 GB. The route was then run again alone.

Synthesis, floorplan and placement
----------------------------------

Synthesis gave 60,613 cells (60,597 standard cells and 16 macros), 13.1 %
SLVT (``scripts/vt_share.py``), in 3 min 20 s. The outline script sized the
core from the scan netlist::

    Outline: cells 7900.3 um2, scan twins +592.4 um2, macros 11235.8 um2, core 37226.6 um2
    Outline: core 506.898 x 73.440 um (6.90:1) at 53.0 % utilization

The die is 511.218 x 77.760 um. After global placement (5 min 38 s)
``scripts/check_floorplan.py`` read 53.2 % with taps (52.8 % without) and
was clean; the eight chains hold 1,016 flops each (chains 6 and 7: 1,015).

Clock tree and repair
---------------------

After the tree, before repair, the worst setup path was the enable of the
solver's clock gate, −285.8 ps: the gate sits high in the tree, so its enable
has the gate's early clock as its strobe. Repair took it to −0.7 ps; the block
then stood at −1.1 ps of setup and +8.7 ps of hold, with 7,128 hold buffers
(7 min 41 s). The hold step in ``shift`` (``flow/shift_hold.tcl``) found 53
endpoints, worst −2.1 ps, and inserted 65 buffers for +15.0 ps.

Global route
------------

No overflow (M2 34.8 %, M3 17.8 %, M4 25.4 %, M6 14.4 % of capacity used),
537 mm of wire. Repair with global-route parasitics started at −76.0 ps (the
solver's coefficient words) and ended at +0.02 ps, with 516 more hold buffers
(14 min 32 s).

Detailed route and finish
-------------------------

Detailed routing (14 threads, 2,445 s) reached no violations::

    Total wire length = 427145 um.
    M2 128 mm, M3 109 mm, M4 129 mm, M5 8 mm, M6 54 mm, M7 0.2 mm, nothing on M8 or M9
    Total number of vias = 688025.
    [INFO DRT-0199]   Number of violations = 0.

Fill, the final report (which writes ``6_final.odb`` before extraction), the
GDS and the views took 7 min.

Sign-off of the routed database
-------------------------------

The first whole run (``signoff run signoff/axc.toml -j 10``, 21 minutes)
passed every check but ``slack`` and ``rtl``, and ``record`` stopped for want
of a recorded row. With those misses in ``signoff/pending``, the recorded run
(``signoff run signoff/axc.toml -j 12 --record``, 21 minutes) gave::

    PASS  lock, placement, size, structure, grid, design, crossings, macros, bench,
          parasitics, electrical, corners, coverage, lvs, exceptions, constrained,
          clocks, sdc, equiv, gatesim, power, routing, ir, drc, mutants, goals
    OPEN  slack        39 of 42 items passed
    OPEN  rtl          3 of 6 items passed
    N/A   frozen, antenna, rebuilt, levels, faults; record (21 figures written to runs/signoff.csv)
    SIGNOFF OPEN axc (not signed off): 26 passed; open: rtl, slack

Main figures: power 56.7 mW on the bench workload (28.0 mW in the SRAMs),
static IR drop 1.02 % (7.2 mV), 427 mm of signal wire on M2 to M7, no router
violation, DRC clean in the 84 of 416 windows that the deck drew (44,005
markers in 18 rules that stock blocks break too, not judged), LVS clean,
coverage 98.9 % of lines and 98.5 % of branches, mutants 96.7 % and 95 %,
setup slack at TT +109.7 ps and at FF +169.0 ps, hold at SS +10.6 ps.

The slack misses::

    FAIL  slack        39 of 42 items passed
      fail setup/func/SS: -0.01494 ns, solver.stat_index[1]$_SDFFE_PP0P_/QN to cov_engine.stat_data[14]$_SDFF_PP0_/D;
           8 of 17461 endpoints miss, by 0.05297 ns in all
      fail hold/func/FF: -0.000535 ns, bank[4].pair.request_out_row[9]$_DFF_P_/QN to bank[4].pair.east_sram.macro/ce_in
      fail hold/shift/FF: the same path

The setup misses are all on the statistics read of the covariance engine: the
solver's ``stat_index`` selects one of the sums across the engine through a
tree of four buffers (the last, a BUFx5 driving 25 loads, takes 178 ps), and
the register is clocked behind the solver's clock gate, 33 ps later than the
capturing register.

Timing ECO
----------

``make eco`` (``scripts/eco.sh``, ``flow/eco.tcl``, 14 threads) read the
routed database with sign-off's extraction and saw the same misses (−14.9 ps
setup, −0.5 ps hold). Its repair resized 10 cells (one up, nine to SLVT) and
inserted 11 hold buffers, for +4.1 ps of setup and hold by its own estimate;
21 cells were new or resized and 52 nets lost their wires. The first attempt,
with every cell free to move in legalization (61 cells, 112 nets), stopped in
the router's third iteration on a pin without access (DRT-1231,
``bank[5].pair.return_out_data[59]$_DFF_P_/SE``). With the unchanged cells
locked it stopped on the same pin; the script then cleared that cell's five
nets and routed again, and the router ended its 60 iterations with 55
violations (53 metal spacing, 2 shorts), every one between a clock net
(``clk``, ``clknet_0_clk``, ``predictor.shadow_clock`` and its root, the ring
clock behind the mux) and the M1 or M2 rails. So the ECO's database (variant
``eco``) is not the hand-off: sign-off and the views read variant ``base``,
and the two timing misses stand on the pending list. The ECO took 35 minutes
a round, about 27 GB.

The ``rtl`` miss::

    OPEN  rtl          3 of 6 items passed
      fail outputs: 12 of 164 outputs differ from the RTL: dm_soft[8], dm_soft[9], dm_soft[10], dm_soft[20], ...
      fail registers: 2602 of 7636 registers' next states differ from the RTL: cov_engine.high_product[0][0], ...
      fail macros: 256 of 1200 macro inputs differ from the RTL: bank[7].pair.west_sram.macro/wd_in[11], ...
      note: 1185 registers of the RTL have no partner: cov_engine.high_carry[7], ...
      note: 982 registers of the final netlist have no partner: _111275_, ...

Synthesis inferred memories from unpacked arrays and widened some of them
(``product_sum [0:7]`` of 36 bits became two words of 144 bits, whose flops
are named ``product_sum[0][0..143]`` and ``[1][...]``), so the check cannot
pair them with the RTL's ``product_sum[2][31]`` and the like; the 116
registers that "differ" and the outputs and SRAM inputs are fed by such
unpaired flops. ``equiv`` (final against synthesized netlist) and ``gatesim``
(every bench run on both netlists, from three random starts and all ones)
pass. Run ``full2`` tried synthesis without memory inference.

The project's own checks on the same database:

* SLVT share: 4,614 of 68,284 logic instances, 6.8 %.
* Clock report (extracted parasitics), slow corner: ``clk`` 8,047 registers,
  insertion 419.9 to 515.6 ps (mean 454.9, skew 95.7); ``ring_clk`` 89
  registers, 167.1 to 183.3 ps. Port registers from their clock's mean:
  ``smp_*`` +0.7 ps, ``fb_*`` +2.6, ``dm_*`` +14.4 (421.1 to 486.6 ps),
  ``ring_in_*`` −0.4, ``ring_out_*`` +0.6. SRAMs from their stations: +0.0 to
  +54.3 ps. Fast corner: ``clk`` 257.4 to 338.0 ps, SRAMs −2.1 to +35.8 ps.
* Scan shift on the final netlist: all eight chains pass (32 or 33 bits a
  chain, none wrong).

Sign-off stage of ``make signoff``
----------------------------------

``scripts/full_checks.py`` (the last step of ``make signoff``) was then run
by itself on the same build (``NUM_CORES=8``, 45 minutes). ``make signoff``
itself was not run end to end: the outline freeze changed the first stage's
inputs, so it would have redone every stage, with the same outline::

    PASS  full_signoff (2263 s)
          SIGNOFF OPEN axc (not signed off): 27 passed; open: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  full_floorplan (3 s)
    PASS  full_vt_share (0 s)
    PASS  full_clock_report_slow (75 s)
    PASS  full_clock_report_fast (81 s)
    PASS  full_scan_shift (222 s)
    PASS  full_xstate (2 s)
    PASS  full_update_three_taps (61 s)
    signoff: 8 passed, 0 failed

Here ``record`` passed too: the run's main figures lie within 2 % of
``runs/signoff.csv``.
