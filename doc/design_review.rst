Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. Each finding below came with a
failing case, and the plan in *Alien-crosstalk canceller: design plan* carries
every fix. A second reading of the plan and the requirements gave findings
S1 to S4, which are entered the same way. The last column names the model
run, testbench run (``+test=NAME``) or flow run that covers the finding, as
listed in *Verification* and in the runs table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Uncoupled AR(1) noise with ρ = 0.9: solving the older taps from the
       pair's own lags counts its correlation twice. The residual was 4.45σ²
       against 1.00σ² for the matrix alone.
     - serious
     - The matrix is solved first; the taps predict what it leaves, with
       c(l) = r(l) − Σ_q B[p][q] R_{l−1}[q][p].
     - ``model/residual.py`` (uncoupled, coupled and common noise)
   * - 2
     - Registers behind clock gates are never reset, because the gate enables
       are low during reset.
     - serious
     - Every functional gate enable is forced on while its domain's reset is
       asserted.
     - ``+test=registers`` reads every register in the first cycles after
       reset; gate-level runs from random starts (sign-off ``gatesim``, not run yet)
   * - 3
     - A reset of one domain alone replays a completed ring request or
       executes one during the other domain's reset.
     - serious
     - Each reset is synchronized into the other domain and returns both
       sides of the handshake to idle; a cut request gets an error response
       and is never replayed.
     - ``+test=core_reset`` and ``+test=ring_reset``
   * - 4
     - A swap at a frame strobe installs a set that is partly from a solver
       load and partly from ring writes.
     - serious
     - A load writes the whole set from one source, override is sampled at
       the load's start, and only a complete load or ``ARM_SWAP`` arms.
     - ``+test=meeting`` and ``+test=load``
   * - 5
     - Stage A of the loop had 886 of 889 ps before routing at the slow
       corner.
     - serious
     - The last compressor levels move into stage B, each pair has its own
       error register, and the error needs only a 5-bit subtraction.
     - run ``base`` in ``runs/`` (stage A and B paths after placement and
       the tree)
   * - 6
     - The older-tap sum was planned with three cycles, but 400 MBaud also
       brings gaps of two.
     - moderate
     - Two-cycle budget, with the lag-2 rows in the stage-A tree.
     - ``+test=workload`` (every gap is two cycles) and ``+test=stream
       +case=stream_gaps``
   * - 7
     - The flagged symbol ran with the new matrix and the old taps.
     - moderate
     - The symbol after the flagged one is the first on the whole new set.
     - ``+test=stream +case=stream_swap`` (flag at vector 6)
   * - 8
     - With override set, only an update that may abort could arm a swap.
     - moderate
     - ``ARM_SWAP`` arms without an update, and a dropped result skips the
       abort checks.
     - ``+test=meeting``
   * - 9
     - An all-zero or constant capture aborted on a zero pivot.
     - moderate
     - δ on every diagonal.
     - ``+test=update`` with ``update_zero``, ``update_constant`` and
       ``update_fullscale``
   * - 10
     - An 8 um pair channel could not hold the station, selects, hold buffers
       and gates.
     - moderate
     - 12 um channels.
     - run ``base``: ``scripts/channel_density.py`` on the globally placed
       design gives 7 % to 26 % of each channel's 504 um² before hold repair
   * - 11
     - SRAM power was half the Liberty figure.
     - moderate
     - The grid is planned for 3.0 mW a clocked macro, as Liberty gives.
     - run ``full1``: sign-off's power on the bench workload is 56.7 mW,
       28.0 mW of it in the sixteen SRAMs (1.5 mW each counted as active,
       as the IR-drop target states, over Liberty's own figure), and the
       static IR drop is 1.02 % (7.2 mV). The grid was not run at 3.0 mW a
       macro
   * - 12
     - The update time a tap was understated, since the walk rounds up to
       whole cycles a row.
     - moderate
     - The plan states the rounding; the walk overlaps the capture.
     - ``FIGURE update_ns`` of ``+test=update`` (23.4 us at two taps) and
       ``scripts/update_at_three_taps.sh`` (31.2 us at three)
   * - 13
     - The instance count left out hold buffers and undercounted the loop.
     - moderate
     - The first synthesis count sets ``OLDER_TAPS``.
     - run ``trial`` in ``runs/`` (67,969 cells at three taps, so two taps)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Noise common to all pairs, r(l) = 0.8^l: without the cross-pair terms
       at lags of two and more, c(3) and c(4) are far from zero, the taps come
       out near −0.85 and 1.07, and the residual rises from 0.36 to about
       0.77.
     - serious
     - The engine accumulates the full 4x4 covariances at lags 1 to L
       (14 + 16L products a row), and the walk overlaps the capture so the
       update stays within 36 us.
     - ``model/residual.py`` (common noise, and its negative control
       ``--drop-cross-lags``); ``+test=update`` with ``update_common``
   * - S2
     - A complete load arms a swap, then software sets override and starts
       writing; a strobe after five writes activates a mixed set.
     - serious
     - Setting override or any shadow write disarms until ``ARM_SWAP``; a
       load in progress finishes without arming; ring shadow writes wait for
       it.
     - ``+test=meeting`` and ``+test=load``
   * - S3
     - Ring responses from two ports carry the same hop count, so the master
       cannot tell which port answered.
     - moderate
     - A slave sends its own responses with hop 0 and increments the hop of
       every response it forwards.
     - ``+test=registers`` (hop of own and forwarded responses)
   * - S4
     - The reset synchronizer's output falls asynchronously into synchronous
       reset inputs, so a forwarded flit can leave with some bits cleared.
     - serious
     - Two ordinary flip-flops follow each reset synchronizer, and the second
       drives every synchronous reset and forced gate enable.
     - sign-off ``crossings`` on the placed database of run ``base``
       (the raw resets reach only synchronizer chains); RTL simulation
       cannot show the fault, and ``+test=ring_reset`` checks only that
       flits are dropped once the reset has taken effect

Recovery plan for release 1.3
------------------------------

Five cases were found against the recovery plan before it was started. The
last column gives the state at release 1.3 (run ``full9``, with the candidate
run ``full8`` and run ``full7``, the first routed run of the new tree).

.. list-table::
   :header-rows: 1
   :widths: 4 28 28 22 18

   * - no.
     - failing case
     - fix
     - covered by
     - state
   * - 18
     - Lowering the hold margin would give back the chip's hold: the 16 ps
       margin is the measured gap of ``full1`` (+15.0 ps in the flow read
       −0.5 ps at sign-off on an SRAM enable), and release 1.2's worst hold
       is an SRAM input at +9.3 ps on a typical-only macro model.
     - Only buffers shown to come from skew are removed. A class's margin is
       lowered only from its own measured gap plus the ECO's 10 ps, and the
       SRAM inputs keep 16 ps.
     - The gap per class on ``full6`` (run record *Run full6 hold gap*) and
       on ``full7``; hold at least +6 ps in both modes at sign-off.
     - Margins unchanged but for the scan links (12.5 ps from their own gap); the
       gap on ``full7`` supports it (in-leaf near p99 2.8 ps). Sign-off hold
       +10.3 ps in ``func`` and +8.3 ps in ``shift`` (``full9``).
   * - 19
     - A scan margin set from the gap alone moves the buffers into the
       routed-block ECO, which repairs every endpoint under 10 ps.
     - The scan links' margin is a high percentile of their gap plus 10 ps,
       and the links run from a later-clocked flop to an earlier one inside a
       leaf. The class is counted on the final database after both ECO
       rounds.
     - Hold classes on the final database of the release run.
     - Scan-shift class 393 on the final database of ``full9`` (5,548 in
       release 1.2); the ECO added 48 hold buffers in all.
   * - 20
     - SRAM gates on leaves would clock the SRAMs late (an ICGx5 takes about
       63 ps at FF against 39 to 52 ps for a leaf buffer), and the clock
       report, which failed only on an SRAM more than 50 ps ahead, would not
       see it.
     - Each SRAM gate has a buffer of its own fed from above the leaves, and
       the window is two-sided (50 ps ahead to 25 ps behind) at both corners
       on the final database.
     - The clock report at SS and FF in ``make signoff``, seen failing on run
       ``full6`` and on ``tests/cases/clock_window_bad/``.
     - Met in ``full9``: −30.1 to +12.3 ps at SS, −24.4 to −2.0 ps at FF, and
       the report passes. In ``full8`` it failed on an unloaded delay buffer's
       net, fixed in commit fb720be.
   * - 21
     - The skew aim was set where earlier trials had already failed, and at
       one corner: hold is decided at FF, where the skew is 101.3 ps on
       285 ps of insertion.
     - The aim holds at both corners on the final database; trial ``h4t``
       counts as the first attempt at bounded clusters, and repair's effect
       on the tree is measured.
     - Clock report at SS and FF in the release run; run record *Run tree2*.
     - Open: 103.7 ps at SS and 95.3 ps at FF in ``full9`` (89.8 and 84.9 ps
       in ``full8``, 110.7 and 101.3 ps in release 1.2); attempts in *Run
       tree2*.
   * - 22
     - The mean insertion delay, which the chip balances to, was left free;
       the ``h4t`` settings alone moved it by 21 ps.
     - The mean stays within 10 ps of release 1.2's at each corner, or the
       change is declared as a clock interface change with new timing
       models.
     - The release comparison table (run record *Run full9*) and the
       integration notes.
     - Met in ``full9``: mean 431.8 ps at SS (+6.0) and 285.1 ps at FF
       (+0.0); no interface change.

Plan for release 1.4
--------------------

Five cases were found against the plan for release 1.4 before it was
started. The last column gives the state in run ``full12``, the release run,
with runs ``full10`` and ``full11``, which stopped before sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 28 28 22 18

   * - no.
     - failing case
     - fix
     - covered by
     - state
   * - 23
     - A spare register with a tied clock breaks every script that lists
       registers: ``check_setup`` reports it unclocked, the tree step's
       balance stops on its empty clock, the clock report finds no arrival,
       the scan stitch would chain it behind a lockup latch on the tie net,
       and ``dont_touch`` on a register stops the tree builder.
     - The spares are placed after the scan swap as DFFHQNx1;
       ``dont_touch`` goes on the spare gates and ties only; each script
       skips exactly the ``spare_*`` flops on their own module's tie and
       still fails on any other unclocked register.
     - CI and the tree step with the spares in; a copy with a scan flop's
       clock cut fails the placement check, the floorplan check and the
       scan stitch in CI, and the clock report on the final database.
     - Met: CI passes with the spares (26 checks), the tree step ran with them
       in ``full12``, and the bad copies fail each check named (the clock
       report in ``full12``'s own checks).
   * - 24
     - Under an own trunk the tree builder leaves gated branches unbalanced
       and nets it is not given without a tree.
     - Every tap net, gate output and the mux output are listed to the
       builder; gates are copied into each region with 40 of their
       registers and fed from the tap; every branch below a tap is
       delay-matched; the trials print each region's means.
     - The region tables of run record *Run trunk1*; the clock report on
       ``clk`` and ``ring_clk`` at SS and FF.
     - Met for skew: 40.0 ps at SS and 36.1 ps at FF in ``full12``, both
       clock reports pass on ``clk`` and ``ring_clk``. Missed for the mean:
       13.4 ps later at SS and 24.8 ps at FF than release 1.3, declared as
       an interface change; run ``full13`` traced it to the trunk's
       single-width wires on the balanced 475 um path (run record *Run
       full13*).
   * - 25
     - The spare mix names a cell that the kit lacks (no two-input mux).
     - The mux is an AO22x1 with an INVx1 on the select; every master and
       count is named in the notes and the check.
     - The spare check, seen failing on a module without its XOR2x1.
     - Met: the check passes in CI on the placed database and names the
       count of each of the 10 masters; it fails on the bad copy.
   * - 26
     - The spare budget was misstated, and a plain grid misses most pair
       channels.
     - The budget is about 136 um²; each channel gets its own modules; the
       notes derive count, mix and pitch and spend the area beyond the
       reach on a second flop a module and a grid for half the reach.
     - The spare check's distance test, seen failing with one channel's
       modules removed.
     - Met: 91 modules, 136.7 um², every row within 25 um of a module; the
       bad copy fails on row ``ROW_0_8``.
   * - 27
     - The gate slew's bad case stops failing once the solver's gate moves.
     - The case finds its gate by query (the gate whose clock net carries
       the most capacitance) and stretches that net to 200 um of RC.
     - The case on the first routed database of the new tree.
     - Met: on ``full12`` the case picked
       ``solver.clock_gate.gate_r1_1`` on ``clock_tap_1`` and failed at
       303.7 ps; on ``full9``'s build it picked the solver's gate.

Plan for release 1.5
--------------------

Five cases were found against the plan for release 1.5, the metal-only ECO
that adds ``SWAP_HOLD``, before it was started. The last column gives the
state at the time of writing; runs that have not been made are named as
such.

.. list-table::
   :header-rows: 1
   :widths: 4 28 28 22 18

   * - no.
     - failing case
     - fix
     - covered by
     - state
   * - 28
     - With ``OVERRIDE`` set, software writes the shadow words and
       ``ARM_SWAP``, then writes CONTROL = 0x7 to set the hold. The write
       has ``OVERRIDE`` set, so it disarms, and clearing the hold later with
       CONTROL = 0x3 disarms again: the armed swap is lost.
     - The disarm rule stays. The interface notes say that with
       ``OVERRIDE`` set the swap is armed by an ``ARM_SWAP`` after the write
       that clears the hold, and that the hold serves swaps armed by a load
       or by ``ARM_SWAP`` with ``OVERRIDE`` clear; the meeting table has the
       row.
     - ``+test=swap_hold``: a CONTROL write with ``OVERRIDE`` and
       ``SWAP_HOLD`` set disarms, clearing the hold with ``OVERRIDE`` set
       disarms, and the ``ARM_SWAP`` after it swaps at the next frame strobe.
     - Met on the patched RTL (the patched bench's 12 runs pass); the run
       fails on release 1.4's RTL. In trial ``swap1`` sign-off's ``bench``
       and ``gatesim`` passed on the ECO's netlist with the test in.
   * - 29
     - ANDing ``~SWAP_HOLD`` after the swap condition puts an x1 spare gate
       25 um away on the path from ``smp_valid`` and ``smp_frame`` (360 ps of
       input delay) to the active words' enables, which had +25.2 ps at SS in
       ``full12``, with no upsizing allowed.
     - The hold gates the register-launched ``swap_armed`` where it enters
       the swap condition (+356.7 ps in ``full12``), which is the same
       function; the notes read both slacks before choosing the spare.
     - The ECO's path report at both corners in both modes
       (``scripts/eco_paths.sh``).
     - Met in trial ``swap1`` on sign-off's extraction: the gated
       ``swap_armed`` path has +310.7 ps of setup at SS and +146.1 ps of
       hold at FF, the read-back +242.9 ps and +144.3 ps, and sign-off's
       worst setup (+10.2 ps) is release 1.4's path. Trial ``swap2``, with
       the kept wires of case 30, passed sign-off's ``slack`` with the same
       worst figures. In run ``full14`` the ECO paths were reported on the
       recorded sign-off's extraction: swap gate +310.4 ps setup at SS and
       +146.4 ps hold at FF, read-back +244.1 ps, worst hold +30.1 ps at FF
       in ``shift`` on the register's next state.
   * - 30
     - The flow's router moves neighbours and clock trunks whatever their
       wire type, and release 1.4's timing ECO rerouted every signal net after
       a pin without access and wrote the trunks' wiring without their rule,
       so ``nets_rerouted`` would be far beyond the changed nets.
     - Only the changed nets are routed, in a scratch session from the DEF in
       which every other net is special with its shapes, and their wiring is
       spliced back; ``nets_rerouted`` is bounded by the list of changed nets.
     - ``[frozen]`` of the ECO's sign-off and its ``nets_rerouted`` goal (at
       most 30 for the 28 changed nets).
     - Met in trial ``swap2`` and in run ``full14``'s ``make signoff``
       (``signoff run signoff/axc_eco.toml --record``, SIGNOFF PASS): ``frozen``
       and the goals pass (no cell added, removed, resized or moved, base
       layers and placement unchanged, 28 nets rerouted), and ``routing``
       and ``drc`` pass since nets that only gained pins keep their wires
       and get a routed branch. In trial ``swap1``, with whole reroutes,
       the scratch router left 13 corner-spacing markers against held
       wires.
   * - 31
     - ``[frozen]`` compares with the rebuild, not with what was released: a
       ``make signoff`` at other thread counts rebuilds release 1.4 with
       cells elsewhere, and the metal would fit base layers never taped out.
     - A digest of release 1.4's placed cells (master, place and orientation
       of every instance, fill and taps included) is committed with its
       generator; the ECO stage fails when the rebuilt start differs;
       ``make signoff`` runs only at the pinned thread counts.
     - The digest check in the ECO stage and in ``make signoff``, seen failing
       on a copy with one filler moved by one site.
     - Met for the check: release 1.4's builds of runs ``full13``,
       ``full14`` and ``full15`` (the latter two from clean clones, in the
       ECO stage) match,
       and the moved copy fails naming the cell.
   * - 32
     - The scan shift simulation counts SDFH/SDFL cells and delays only
       their outputs, so a chain with a stitched DFFHQNx1 has one flop more
       than the count, counting every DFFHQNx1 would add the tied spares, and
       without a clock-to-output delay the next flop can capture the new
       value and the chain drops a bit.
     - The count comes from the chain file; each chain entry that is not a
       scan flop must be a DFFHQNx1 with a live clock; DFFHQNx1 gets the
       scan flops' delayed model.
     - The simulation and its bad case on release 1.4's and on the ECO's
       netlists; a copy with a spare stitched into chain 5.
     - Met on release 1.4's final database, the stitched copy and the
       ECO's netlists of trial ``swap1`` and run ``full14`` (chain 3 with
       the spare flop, 1,000 flops, passes, the broken chain fails).

Plan for release 1.6
--------------------

Four cases were found against the plan for release 1.6, the full respin
with ``SWAP_HOLD`` in the RTL, before it was started. The trials before the
first full run have been made. No full build of release 1.6 exists yet, so
every case stays open until its release run, and the last column says what
has and has not been run.

.. list-table::
   :header-rows: 1
   :widths: 4 28 28 22 18

   * - no.
     - failing case
     - fix
     - covered by
     - state
   * - 33
     - A trunk rule of double width on M6 and M7 is not a legal width. Both
       layers have a minimum width of 32 nm and a width table of 0.032,
       0.16, 0.288, 0.416 and 0.544 um, and the DRC deck flags a width that
       is an even multiple of the minimum (M6.W.3, M7.W.3). A 64 nm trunk
       would fail sign-off's ``drc`` on nearly every draw (about 48 of the
       416 windows hold the trunk, and 84 are drawn), while the router and
       a check that only asks for the rule's width accept it. A taper on M6
       or M7 is a non-rectangle, the class of run ``full10``'s 78 ``Rect
       Only`` markers.
     - The rule's width on M6 and M7 comes from the width table (160 nm,
       spacing at least 72 nm) and is landed with bar vias whose cuts are
       0.16 um long, so every shape is a rectangle. M5 and below keep the
       default width. Minimum width with double spacing is used instead if
       the derivation shows that the layer alone is enough.
     - A routed trial of the trunk, with the deck's M6 and M7 width and
       rectangle rules on every window that it crosses, before the first
       full run. The layer check must fail on a width outside the table.
     - Closed. Trial ``trunk2`` chose minimum width with double spacing,
       since sign-off extracts a 160 nm wire as a 32 nm one, and routed the
       trunk alone on M6 and M7 (100 % of its length under the rule) with
       no M6 or M7 width, spacing or via marker in the 115 windows that it
       crosses, only the deck's rules from M4 up having run. The layer check
       failed on a 64 nm wire on M6 and on four other bad copies. Closed by
       run ``full16`` (release 1.6): the trunk layer check passes on the
       final database, and sign-off's ``drc`` passes.
   * - 34
     - The power aims could not be reached by the named levers. The clock
       network takes 9.108 mW (run ``full12``) and the block 57.432 mW
       (run ``full14``). BUFx12f roots saved 0.77 mW on the estimate (run
       ``power1``), LVT trunk buffers about 0.01 mW, and the whole trunk
       draws only about 0.22 mW. The best case was about 8.33 and
       56.67 mW against the earlier aims of 7.9 and 56.2 mW.
     - The aims are 8.2 mW for the clock network and 56.5 mW in total, set
       from an estimate that names further levers: the 454 BUFx16f fan-out
       buffers of the branch trees, the count of gate copies and the match
       buffers. Each is estimated at the tree step before the first full
       run.
     - The tree-step estimates in the physical design notes, then power by
       group and sign-off's ``power`` in the release run.
     - Closed. Trial ``power2`` estimated each lever at the tree step: no
       dummy loads, BUFx12f roots and leaf buffers and an LVT tap stage
       take the clock group from 10.86 to 8.24 mW estimated, about 7.0 mW
       and 55.3 mW in total at sign-off's scale. Closed by run ``full16``:
       the clock network takes 6.792 mW and the block 54.843 mW
       (sign-off), under both aims.
   * - 35
     - Fixed wiring drawn in the tree step would not hold the trunk. Global
       routing skips nets that already have wires, so the trunk gets no
       guides. The detailed router moves clock trunks whatever their wire
       type, and in the timing ECO of run ``full1`` it ripped up the ruled
       trunk's pin access next to the rails (55 violations). The route would then fail or
       reroute the trunk, which only the layer check on the final database
       would show, one full run later.
     - The way the trunk is held is chosen on a routed trial of one placed
       database. The flow's clock layer range applies to every clock net,
       not to one net, so its cost on the inner nets of the branch trees is
       counted.
     - The routed trunk trial and the layer check on its database, before
       the first full run.
     - Closed. Trial ``trunk2`` found no per-net layer range and held the
       trunk by the clock range (``MIN_CLK_ROUTING_LAYER = M6``), at a
       cost on the inner nets of 928 um of guides (15 %) and two branch
       roots whose rule the global router dropped. Its routed trunk passed
       the layer check. Closed by run ``full16``: the layer check passes on
       the final database, after the timing ECO, which now gives every net
       with a rule its wiring back (run record *Run eco10*).
   * - 36
     - Putting the multiplier on one tap without moving it gains little
       setup. The worst path (+10.2 ps) loses 47.5 ps by launching behind
       tap 3 and capturing behind tap 5. With the registers left in regions
       1 to 5 on one tap's solver copy, that net spans about 250 to 317 um,
       and a copy spanning 159 um was already 29.5 ps wide at SS (trial t4
       of run ``trunk1``). The 5 % derates on the roughly 146 ps below a
       tap still cost about 15 ps, so the slack lands near +14 ps against
       the aim of +20 ps.
     - The multiplier's registers and logic are placed in one region,
       within one tap's reach of 68 um, and the tap assignment follows. The
       path's clock cost is read at the tree step.
     - The worst-path table by class at the tree step and at sign-off.
     - Closed. Trial ``solver1`` fenced the multiply stage into tap 4's
       window for global placement: at the tree step the path's clock cost
       fell from 42.2 to 7.3 ps and the worst operand to multiply path from
       +78.5 to +146.0 ps. Closed by run ``full16``: setup at SS is
       +22.8 ps at sign-off, against the aim of +20 ps (worst paths in run
       record *Run full16*).
