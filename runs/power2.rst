Run power2: clock power levers at the tree step
===============================================

Trials of the flow's own tree step (``do-cts``) on build ``t16``'s
placement (the release 1.6 RTL with release 1.4's flow settings), one
thread each, with one or more settings changed by an included copy of
``flow/config.mk``. Arrivals are from ``scripts/clock_report.sh`` and power,
clock-driving cells and slews from ``flow/tree_power.tcl``, both on placement
estimates at OpenSTA's default activities. Nothing was routed, and the
shift-mode hold step ran only on the baseline and trials t6 and t8.

Cause
-----

Release 1.5's clock network draws 9.108 mW at sign-off and the bench
workload's total is 57.432 mW, against aims of 8.2 and 56.5 mW. BUFx12f roots
alone save about 0.5 mW at sign-off (run record *Run power1*), LVT trunk
buffers about 0.01 mW, and the trunk draws only 0.38 mW, so the branch trees
below the taps must give most of it. The tree step's power by item
(``flow/tree_power.tcl``, which now splits the clock group and fails on a
clock cell of no known item) shows where it goes. Besides the roots and the
leaf buffers, the builder adds about 433 dummy loads (146 of them SLVT) to
balance its own branches, which the delay match and the leaf balance do
after it anyway.

Trials
------

====  ======================================  ==================  ==================  =========  ==========  ==========
name  settings                                ``clk`` SS min /    ``clk`` FF min /    hold       Clock est.  SLVT in
                                              mean / max, skew    mean / max, skew    buffers    (mW)        the clock
====  ======================================  ==================  ==================  =========  ==========  ==========
base  release 1.4's                           448.0 / 462.3 /     308.4 / 318.1 /     921        10.860      166
                                              480.1, 32.0         334.3, 25.9
s1    no dummy loads                          448.8 / 462.8 /     306.5 / 318.2 /     848        9.706       20
                                              478.0, 29.2         332.5, 26.0
s2    BUFx12f leaf buffers                    450.8 / 463.7 /     307.2 / 318.4 /     845        10.090      174
                                              478.8, 27.9         332.8, 25.5
s3    BUFx12f roots                           442.8 / 456.3 /     300.7 / 311.6 /     979        10.290      166
                                              472.8, 30.0         326.7, 25.9
t1    s1, s2 and s3                           436.7 / 454.3 /     297.2 / 310.0 /     936        8.252       20
                                              468.6, 31.9         322.7, 25.5
t2    t1, BUFx8 roots, leaves of 30           417.5 / 465.6 /     290.6 / 315.5 /     1,022      6.850       20
                                              480.1, 62.5         329.5, 38.9
t3    t1, whole trunk LVT, gate minimum       497.8 / 514.2 /     321.7 / 333.0 /     978        7.865       0
      130, BUFx3 match stages                 530.5, 32.7         343.3, 21.6
t4    t1, BUFx8 roots                         456.5 / 474.7 /     307.9 / 320.4 /     1,089      8.071       20
                                              489.6, 33.1         332.7, 24.8
t5    t1, leaves of 30                        417.2 / 450.9 /     288.3 / 308.2 /     966        7.083       20
                                              463.4, 46.2         321.3, 33.0
t6    t1, tap stage LVT (the flow's set)      442.5 / 460.4 /     299.2 / 312.2 /     943        8.240       13
                                              474.2, 31.7         324.7, 25.6
t7    t1, gate minimum 130                    453.2 / 467.3 /     308.0 / 317.8 /     999        7.998       20
                                              485.0, 31.8         332.6, 24.6
t8    t6, leaves of 25                        438.0 / 456.4 /     298.9 / 310.0 /     959        7.294       13
                                              472.6, 34.6         319.9, 21.0
====  ======================================  ==================  ==================  =========  ==========  ==========

Hold buffers are the functional repair's. With the shift-mode step the
totals are 1,343 (base), 1,415 (t6) and 1,334 (t8). The worst clock gate
clock-pin slew at TT falls from 30.7 ps to 9.4 ps with BUFx12f leaf
buffers, and reaches 55.7 ps in t3. Every trial's SRAMs stay in their window
(−20.4 to −1.5 ps at SS).

Clock network by item
---------------------

The tree step's estimate read 11.34 mW for release 1.4's clock group against
9.108 mW at sign-off, a factor of 0.803. Grouped the same way, sign-off's
per-instance table of release 1.4 scales the builder's items by 0.79 and
the trunk by 0.91, so one factor serves. Figures in mW:

==============================  ==========  ============  ========  ==========
item                            base, est.  base x 0.803  t8, est.  t8 x 0.803
==============================  ==========  ============  ========  ==========
trunk (21 buffers)              0.468       0.376         0.450     0.361
builder roots and levels        2.886       2.318         2.043     1.641
branch leaf buffers             3.787       3.042         2.387     1.917
dummy loads                     1.186       0.953         0         0
gate copies                     0.056       0.045         0.054     0.043
match stages                    0.049       0.039         0.052     0.042
match delay buffers             0.101       0.081         0.104     0.084
SRAM feeds                      0.291       0.234         0.247     0.198
ring tree and test clock        0.113       0.091         0.084     0.067
clock pins (leaves)             1.927       1.548         1.874     1.505
clock network                   10.864      8.726         7.294     5.858
==============================  ==========  ============  ========  ==========

Trial t6 was read as a total only: 8.240 mW estimated, 2.62 mW below the
baseline (2.11 mW at the scale). On release 1.5's sign-off figures that puts
the clock network near 7.0 mW and the total near 55.3 mW, under the aims of
8.2 and 56.5 mW, and t8 would reach about 6.2 and 54.6 mW. The total
assumes that the rest of the block draws what release 1.5 drew.

What each lever costs
---------------------

- No dummy loads: −0.93 mW at sign-off scale, skew 2.8 ps smaller at SS,
  73 fewer hold buffers.
- BUFx12f leaf buffers: −0.62 mW, skew 4.1 ps smaller at SS, and the
  gates' clock-pin slew falls to 9.4 ps.
- BUFx12f roots: −0.46 mW, mean 6.0 ps earlier, 58 more hold buffers.
- Tap stage in LVT: −0.01 mW and 7 fewer SLVT cells, mean 6.1 ps later.
  Every trunk stage in LVT makes the registers 5 to 6 ps later at SS, so
  the rest of the trunk stays SLVT.
- Leaves of 25 registers (t8): −0.76 mW, skew 2.9 ps wider at SS and 4.6 ps
  narrower at FF. Leaves of 30: skew 14.3 ps wider. BUFx8 roots: mean
  20.4 ps later and 153 more hold buffers.
- A gate minimum of 130: −0.20 mW and the mean 13.0 ps later, since the
  400-register split brings the nets back. Smaller match stages (BUFx3)
  save about 0.006 mW. Neither is taken.

We take t6 into the flow: no dummy loads, BUFx12f roots and leaf buffers,
and the tap stage in LVT (``AXC_CLOCK_TAP_CELL``). Release 1.4's tree step
read 28.1 ps of skew at SS, which came out 40.0 ps at sign-off, so t8's
34.6 ps would land near 46 ps against the aim of 45 ps, and t6's 31.7 ps
near 43 ps. The clock network counts 13 SLVT cells (the trunk's stages other
than the taps), against 166 in the baseline.

Not done
--------

- No trial was routed, extracted or signed off, and the sign-off figures
  rest on the single factor of 0.803.
- The shift-mode hold step ran only on the baseline, t6 and t8.
- Only one gate minimum (130) was tried, and ``AXC_CLOCK_NET_SINKS`` was not.
- In every trial on the release 1.6 RTL, ``clock_tap_7_buffer`` is sized up
  to BUFx24 and moved towards ``gate_r7``: region 7 has no ungated
  registers, so the gate-driver step of ``flow/cts_post.tcl`` takes the tap
  for a tree buffer that drives that gate alone. The match rounds absorb
  the timing, but tap 7 is no longer the same stage as the other taps.
