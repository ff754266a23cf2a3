Run swap1: first trials of the release 1.5 ECO
==============================================

The release 1.5 ECO (``SWAP_HOLD``, physical design notes, section Release
1.5 ECO) was tried on release 1.4's final database of run ``full13``'s build
(commit d72244c, rebuilt from an empty build folder; its placed-cell digest
equals the committed one of release 1.4). Each trial ran on this build with
``make eco-swap-hold`` or its parts; none of them is a ``make signoff`` from a
clean checkout.

Read-back ORed after the last gate
----------------------------------

The first connections ORed ``A1 & select_control & SWAP_HOLD`` into
``cross_rdata[2]``'s next state, behind the AO32 that loads it, with an AOI21
and an inverter. Sign-off's ``equiv`` against the patched RTL resynthesised by
the frozen synthesis step (variant ``swap_hold_rtl``) failed on that register
alone::

    FAIL  equiv        5 of 6 items passed, 266 s
            fail registers: 1 of 8019 registers' next states differ from the synthesised netlist: csr.cross_rdata[2]

In the RTL a later select takes over from an earlier one, so with
``select_control`` and, say, ``select_status`` both set the read data is
STATUS. The decode never sets two selects, but ``equiv`` compares next
states over every register value, and the OR made bit 2 read 1 there. The
term now enters read bit 2's STATUS stage (an OA222 that is 1 whenever
none of STATUS, UPDATE_CYCLES and SWAP_COUNT is selected), so every later
stage takes over as before. It costs 13 spare cells in place of 11. On the
connected database ``equiv`` then passed 6 of 6 (88 s), and the patched
bench's gate simulation passed 24 of 24. The signal check ``rtl`` failed
once on the connected database at 4 jobs while four other runs loaded the
machine (29 outputs and 180 registers unmatched, none of them near the
change) and passed 6 of 6 at 8 jobs on the same database; the later
sign-off runs passed it.

First route of the changed nets
-------------------------------

``make eco-swap-hold`` then routed the 28 changed nets in the scratch
session (router markers 119, 6, 1, 0; 774 s, peak 4.5 GB on 4 threads), and
the comparison found every other net's DEF equal. ``signoff run
signoff/axc_eco.toml --record`` on the result gave::

    SIGNOFF FAIL axc_eco (not signed off): 26 passed; failed: frozen, routing, drc

* ``routing`` and ``drc``: 13 corner-spacing markers (M2 7, M3 6; the deck's
  M2.S.6 and M3.S.6, 8 markers), each between a changed net and a held one,
  for example ``_000039_`` and ``_000395_`` at 104.280 49.851 um. The
  scratch router keeps the minimum spacing to the held special wires but
  does not see the 20 nm corner spacing against them. The router's own
  checker (``drt::check_drc``) on the spliced database, where every net is
  regular, finds exactly these 13 among 94 markers of the region (the other
  81 lie between nets that the ECO did not touch and were in release 1.4).
  The route tool now checks each round this way and routes again with a
  keep-out at each marker of a changed net. Two variants were tried and
  stopped: routing the changed nets at twice the spacing still had 122
  markers after five of the router's iterations, and keep-outs grown by the
  corner spacing (20 nm) blocked pin access on M2, so that the second round
  stayed at 4 markers (a short, two spacing and one end-of-line) from its
  fifth iteration on, and keep-outs grown by 4 nm at 6 markers (a short and
  five end-of-line markers on M2). Both boxes covered the new wire's own end
  as well as the held corner. An 8 nm square on the held net's corner alone
  cleared 12 of the 13 places in one round; the router stayed at a short and
  three end-of-line markers on M2 between ``_000396_`` (the QN of
  ``select_cycles``, which the read-back now also loads) and the square at
  108.75, 49.81 um, next to ``net7907``, and the round was stopped. A 4 nm
  square there went down to one marker by the router's twelfth iteration (a
  short between ``_000396_`` and ``_018149_`` at 108.68 to 108.74, 49.86 um)
  and swung between one and two up to the 33rd, where it was stopped. The
  tool writes the 8 nm squares; the last place is open.
* ``frozen``: the configuration listed the layers that the ECO may change,
  but ``[frozen] layers`` names the layers that must stay as they were, so
  every changed net's M1 to M6 wiring counted as a miss. With V6 to M9 listed
  it passed 14 of 14: no change to base layers, placement, ports, pins, pin
  order or outline, one new clock sink (the listed exception), and the goals
  read 0 cells added, removed, resized or moved and 28 nets rerouted (at
  most 30).

Everything else passed, among them ``slack`` (setup +10.2 ps at SS, hold
+10.0 ps in ``func`` and +8.1 ps in ``shift`` at FF), ``equiv``, ``rtl``,
``gatesim``, ``bench``, ``coverage``, ``mutants``, ``power`` (57.432 mW
against release 1.4's 57.430 mW), ``ir`` and ``lvs``.

Own checks on this database
---------------------------

============================================  =========================================
check                                         result
============================================  =========================================
placed-cell digest of the ECO's database      equal to release 1.4's (170,547 cells)
spare check with the ECO's table              PASS, 13 used, 88 complete modules, every
                                              row within 25 um of a complete module
spare check, one used cell left out           fails on ``spare_17_inv``, as it must
scan shift, all eight chains                  PASS, chain 3 with ``spare_19_flop_0``
                                              stitched (1,000 flops, not inverting)
scan shift, broken chain                      fails on chain 3, as it must
clock report, SS and FF                       PASS, 7,916 ``clk`` pins, skew 40.0 and
                                              36.1 ps, unchanged
ECO's paths (``scripts/eco_paths.sh``)        PASS in both modes at both corners
============================================  =========================================

Slack of the paths that the ECO made, on sign-off's extraction:

===========================================  ===========  ===========  ===========  ===========
path                                         setup SS     hold SS      hold FF      hold FF,
                                                                                    ``shift``
===========================================  ===========  ===========  ===========  ===========
``swap_armed`` and not ``SWAP_HOLD`` to the  +310.7 ps    +289.1 ps    +146.1 ps    +146.1 ps
swap
``SWAP_HOLD`` to its loads                   +300.5 ps    +90.6 ps     +44.5 ps     +44.5 ps
next state of ``SWAP_HOLD``                  +258.6 ps    +129.1 ps    +63.0 ps     +30.5 ps
CONTROL read-back into ``cross_rdata[2]``    +242.9 ps    +290.4 ps    +144.3 ps    +144.3 ps
scan link out of ``SWAP_HOLD`` (``shift``)   +4,795.9 ps  +90.6 ps     +44.5 ps     +44.5 ps
===========================================  ===========  ===========  ===========  ===========

The route of this trial is replaced by run ``swap2``, so the figures above
are of a database that was not handed off.
