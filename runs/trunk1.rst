Run trunk1: a clock trunk along the strip
=========================================

Trials of the tree step with a trunk of our own at the top of the ``clk``
tree (``flow/clock_trunk.tcl``, ``flow/clock_match.tcl``, section Clock trunk
of the physical design notes), on the placement of run ``full9`` (its
``3_place.odb`` and ``3_place.sdc``). Each trial ran ``flow/cts_pre.tcl``, the
tree builder with the hook's ``CTS_ARGS``, detailed placement and
``flow/cts_post.tcl`` up to its repair, in the flow's own environment on 4
threads. The registers' ``clk`` arrivals were then read at SS and FF with
placement estimates, and ``flow/clock_report.tcl`` was run at both corners on
each result. The baseline (``base0``) is the committed tree step on the same
placement. Routing and sign-off did not run.

Cause
-----

In run ``full9`` the builder's fourth-level buffers stood in three groups
along the strip, so the leaves between 80 and 290 um hung on wires up to
120 um long (run record *Run tree2*). On the same placement the baseline
reads 96.8 ps of skew at SS, and by region and gate its branches lie up to
27.7 ps from the block's mean:

.. code-block:: text

   region  cov_engine             solver                 ungated
   2        285  458.6   +5.9      790  439.9  -12.8      194  480.4  +27.7
   3        577  462.0   +9.3       67  435.9  -16.8      136  477.0  +24.3
   4        803  459.4   +6.8      223  431.0  -21.7      290  463.9  +11.2

Trials
------

===== =========================================================
trial design
===== =========================================================
t1    8 taps at 63.36 um, trunk in LVT BUFx16f, two BUFx4f ahead of each
      region's ungated registers, a gate copy in every region with 16 of
      its registers, one net a region and gate
t2    t1 with the trunk in SLVT, one BUFx4f, copies only where a region has
      100 registers of the gate, no net over 400 registers, and the
      branches below the taps delay-matched
t3    t2 with the SRAM gates' buffers and the clock mux's buffer fed from
      the nearest tap
t4    t3 with the leaf balance's window narrowed from 20 to 10 ps
t5    t4 with a gate copy in every region with 40 of its registers
===== =========================================================

====== ====================== ====================== ======== ================= ============== ======== =======
trial  SS min / mean / max,   FF min / mean / max,   branch   SRAMs from their  enable setup,  gate     step
       skew (ps)              skew (ps)              offset   stations, SS /    SS, worst      slew TT  time
                                                     SS / FF  FF (ps)           (ps)           (ps)     (s)
====== ====================== ====================== ======== ================= ============== ======== =======
base0  423.0 / 452.7 / 519.8, 268.5 / 293.8 / 360.4, 27.7 /   −28.4 to +18.6 /  +156.1         51.8     868
       96.8                   91.8                   26.2     −23.0 to +3.7
t1     446.0 / 470.9 / 519.0, 278.1 / 295.0 / 320.1, 40.9 /   −20.1 to +9.9 /   −10.5          17.9     815
       73.0                   42.0                   18.2     −21.9 to −0.6
t2     412.6 / 437.4 / 487.8, 271.5 / 286.2 / 312.9, 47.8 /   −37.7 to +10.4 /  −17.9          20.6     792
       75.2                   41.4                   21.1     −31.2 to +1.3
t3     419.6 / 439.0 / 451.9, 275.5 / 287.6 / 302.4, 12.8 /   −18.9 to −3.3 /   +13.6          28.7     677
       32.4                   26.9                   6.6      −20.2 to −8.4
t4     424.8 / 440.4 / 454.3, 280.5 / 288.3 / 301.0, 11.2 /   −17.0 to −3.4 /   +10.0          28.7     697
       29.5                   20.5                   10.1     −20.2 to −8.4
t5     417.7 / 426.5 / 439.1, 273.9 / 280.4 / 291.0, 6.6 /    −20.0 to −4.3 /   +13.6          8.9      436
       21.4                   17.1                   4.4      −20.2 to −9.8
====== ====================== ====================== ======== ================= ============== ======== =======

The branch offset is the worst mean of one region's ungated registers, or of
one gate's registers in a region, from the block's mean. The enable setup is
the worst slack into the ENA pin of a functional clock gate or copy, on
unbuffered enable nets. Gate slew is the worst clock-pin slew of every clock
gate at TT with placement estimates. The step time runs from the start of the
tree step to its database.

t1 placed the trunk and the copies as designed, and the builder's local trees
came out tight (2 to 25 ps a branch before the balance), but the branches
differed by the builder's depth: the 1,226 ungated registers of region 0
arrived at 495.5 ps at SS and the solver's 54 in region 5 at 415.3 ps. The
taps arrived at 293 to 299 ps, 33 ps a trunk stage, and two BUFx4f took 38 to
43 ps where a gate copy took 23 ps. After the balance, the SRAM gates' feeds
went onto region nets behind their single delay stage and region 6 arrived
40.9 ps late.

t2 moved the trunk to SLVT (taps at 251 to 257 ps), split the large nets and
matched the branches by delay buffers at the taps. Before the SRAM feeds the
registers spanned 412.6 to 443.1 ps (30.6 ps), and the balance found nothing
to move. The SRAM feeds then again landed on local nets, regions 2 to 4 came
out 28 to 48 ps late, and the test clock's buffer hung on the trunk net over
taps 2 and 3.

t3 feeds the SRAM gates and the clock mux from the nearest tap. Every branch
then lies within 12.8 ps of the mean at SS and 6.6 ps at FF:

.. code-block:: text

   clock report: clk, all registers    7915 pins  min  419.6  mean  439.0  max  451.9  skew   32.4 ps
   clock report: clk, all registers    7915 pins  min  275.5  mean  287.6  max  302.4  skew   26.9 ps
   clock report: 16 SRAMs, from their stations: earliest -18.9 ps, latest -3.3 ps (window -50 to +25 ps)
   clock report: 16 SRAMs, from their stations: earliest -20.2 ps, latest -8.4 ps (window -50 to +25 ps)

The delay match put 60 BUFx4f ahead of 30 of the 31 branches (one to four
each), and the SRAM feeds 65 more. The widest clock net has 30 sinks.

t4 let the leaf balance act below the branches. It moved 39 leaves and put
32 delay buffers ahead of early ones, which took the skew to 29.5 ps at SS and
20.5 ps at FF. Its widest branch was now the solver's copy on tap 4, 29.5 ps
at SS: with a minimum of 100 registers, the solver's 69 in region 3 and 56 in
region 5 had joined that copy, whose registers then spanned x from 192 to
351 um, the long wires that the trunk was built to avoid. t5 gives those
shares copies of their own (40 registers at least). Every branch then lies
within 6.6 ps of the mean at SS and 4.4 ps at FF, and the mean is 26.2 ps
earlier than the baseline's at SS and 13.4 ps at FF:

.. code-block:: text

   clock match: round 1, branches 364.2 to 415.1 ps, 14 delay buffers
   clock match: round 2, branches 405.2 to 426.4 ps, 29 delay buffers
   clock report: clk, all registers    7915 pins  min  417.7  mean  426.5  max  439.1  skew   21.4 ps
   clock report: clk, all registers    7915 pins  min  273.9  mean  280.4  max  291.0  skew   17.1 ps

In t5 the clock mux's buffer, on tap 0 with no delay buffer, puts the mux's
``clk`` input 26 ps from its target (10 ps in the baseline), because the
whole tree arrives earlier than the path from tap 0 through the mux and the
ring tree. The ring slave is then late in ``shift``, which the shift hold
step repairs.

Repair on t3 and t5
-------------------

t3 and t5 were run once more through the whole of ``flow/cts_post.tcl`` with
its repair (trials t3r and t5r), and ``flow/shift_hold.tcl`` on each result.
The baseline's figures are those of run ``full9``'s own tree step on the same
placement (its logs ``4_1_cts.log`` and ``4_2_shift_hold.log``):

==============================  =================  =================  =================
figure                          ``full9`` tree     t3r                t5r
                                step
==============================  =================  =================  =================
setup endpoints to repair       81                 97                 69
hold endpoints to repair        947                504                474
hold buffers, functional        1,472              846                771
shift hold before repair        −64.1 ps, 209      −52.9 ps, 216      −48.2 ps, 230
                                endpoints          endpoints          endpoints
hold buffers, shift             467                305                332
hold buffers, tree step         1,939              1,151              1,103
setup after repair              WNS 0, TNS 0       WNS 0, TNS 0       WNS 0, TNS 0
worst hold after repair, func   +15.9 ps           +15.5 ps           +15.4 ps
worst hold after repair, shift  +16.0 ps           +15.7 ps           +16.0 ps
==============================  =================  =================  =================

The flow's own tree step (``cts.tcl`` with the hooks, ``do-cts``) was then
run from the branch, with no setting overridden, on the same placement. It
repeated t5r's figures exactly (the same delay match rounds and leaf
balance, 474 hold endpoints, 771 hold buffers, worst hold +15.42 ps).
After it, ``flow/clock_match.tcl`` was changed to stop on a branch without
registers instead of skipping it. All 33 branches had registers in that run,
the script ran through on t5's tree, and it stopped as intended on a copy of
that tree with an extra gate on tap 0 that clocked nothing.

Release 1.3's 2,092 hold buffers also count those added after global
routing and in the ECO, which did not run here.

Not done
--------

- The trunk has not been routed. Placement estimates read the builder's
  routed tree of run ``full6`` 30 ps wider in skew than sign-off's extraction,
  and at that gap t5's skew (21.4 ps at SS, 17.1 ps at FF) would reach about
  51 and 47 ps. Whether the gap is the same for the trunk is not known.
- The trunk's layer (M6) is not enforced on the router, which takes the
  double width and spacing rule only. The estimate takes every clock wire on
  M5.
- The enable of the covariance engine's gate runs to copies up to 350 um
  apart. At placement its worst setup at SS is +13.6 ps (``gate_r6_1``, t5);
  the repair met setup at the flow's 20 ps margin, but the routed slack is
  not known.
- The copies change the netlist. Sign-off's equivalence check did not run.
- Global routing, its repair, detailed routing, the ECO and sign-off did
  not run on the trunk, and neither did the power report (the trunk adds 21
  buffers, the delay match about 43 and the SRAM feeds about 49).
- The delay match adds buffers in steps of one BUFx4f (about 20 ps), so a
  branch can stay up to half a step from the latest one.
