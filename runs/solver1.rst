Run solver1: the solver's multiply stage fenced into one tap region
===================================================================

Trials of global placement and the tree step on the current RTL (release
1.6, ``SWAP_HOLD`` folded in), from the floorplan of build ``t16`` (the
flow of commit d5f39e5, placement at 8 threads and the tree step at 4). The
trials ran on 3 and 4 threads. Nothing was routed or extracted, so every
slack below is a placement estimate at the tree step.

Cause
-----

Sign-off's worst setup path in releases 1.4 and 1.5 (+10.2 ps, run record
*Run full13*) runs from ``solver.operand_digit[9]`` behind tap 3 to
``solver.multiply_sum[22]`` behind tap 5, and the launch and capture paths
part at ``clock_trunk_4``. The taps' spread and the 5 % derates below that
point cost it 47.5 ps. Build ``t16``'s tree step shows the same split on the
new RTL: the path reads a clock cost of 42.2 ps, and the worst operand to
multiply path (``operand_digit[3]`` to ``multiply_sum[21]``) 47.1 ps.

Fix
---

``flow/solver_region.tcl`` (``PRE_GLOBAL_PLACE_TCL``) collects the operand
registers (``operand_digit``, ``operand_ratio``), the multiply registers
(``multiply_sum``, ``multiply_carry``) and every cell that the first reach
and that reaches the second: 145 registers and 2,016 cells, 290.2 um². It
fences them into the box x 284.0 to 314.5 um, y 55.08 to 75.6 um
(``AXC_SOLVER_REGION``) for global placement, and
``flow/global_place_post.tcl`` lifts the fence right after, so that repair,
tree and hold buffers may stand beside the cells. The box lies in tap 4's
window (255.61 to 318.97 um), where the multiplier settles without a fence
(median x 324 um, 80 % between 305 and 341 um), at a density of 0.47, with a
channel of 8.9 um above the macros. The hook stops the flow on an empty box,
a box that leaves the core, spans two tap windows, overlaps a macro or its
halo, or holds the cells above the placement density; each was seen to stop
it once in a scratch session.

Boxes further west split the rest of the solver across the block, and each
of these was stopped at global placement:

=========================================  ========================================
box                                        global placement, ideal clocks
=========================================  ========================================
tap 3, x 197 to 229 um                     ``word_address`` to ``read_word`` −66.5 ps
tap 2, x 157 to 189 um                     ``kind`` to registers −37.1 ps, TNS −7,442 ps
tap 3, full band height, x 198 to 226 um   the same split
tap 4, x 284.0 to 314.5 um (chosen)        −3.7 ps worst, −5.3 ps TNS
no fence                                   −32.6 ps worst
=========================================  ========================================

Figures
-------

Tree step, SS, ``func``:

=============================================  =========================  =========================
figure                                         ``t16`` (no fence)         ``solver1`` (fence)
=============================================  =========================  =========================
``operand_digit[9]`` to ``multiply_sum[22]``:  456.1 (tap 3), 391.6       459.0 (tap 4), 393.6
launch, capture at the register (ps)           (tap 5)                    (tap 4)
common point, CRPR                             ``clock_trunk_4``, 22.3    the solver gate copy's
                                                                          root on tap 4, 58.1
clock cost, slack (ps)                         42.2, +121.3               7.3, +164.7
worst operand to multiply path, clock cost     47.1, +78.5                8.0, +146.0
and slack (ps)
before repair: worst, TNS, endpoints (20 ps    −80.9, −2,590, 125         −58.6, −1,242, 102
margin included)
worst after repair, by class (ps): solver,     20.6, 19.8, 20.4, 28.0     19.9, 20.2, 20.9, 27.5
loop, other, ports
endpoints under 40 ps: solver, loop, other,    32, 77, 31, 21             26, 102, 18, 51
ports
stations, SRAM worst (ps)                      126.2, 494.0               146.4, 497.6
repair: resized, buffers                       162, 9                     149, 4
hold buffers (func repair + shift step)        921 + 422 = 1,343          875 + 429 = 1,304
``clk`` min / mean / max, skew (ps)            448.0 / 462.3 / 480.1,     448.7 / 461.4 / 475.9,
                                               32.0                       27.2
``ring_clk`` mean, skew (ps)                   176.6, 18.9                195.4, 23.3
SRAMs from their stations (ps)                 −20.2 to −1.5              −19.1 to −2.6
solver, covariance engine gate copies          6 (taps 1 to 5), 8         4 (taps 4 to 6), 9
                                               (taps 2 to 7)              (taps 1 to 5)
global placement wire length, detailed         357,824 um, 382,994 um     332,279 um, 357,018 um
=============================================  =========================  =========================

The worst 10 setup paths after the tree step's repair all lie at its 20 ps
margin in both builds: in ``t16`` five of the loop, four of the covariance
engine and one of the solver (``accumulator_sum`` to ``total``), and with
the fence two of the solver (``shift`` to ``operand_ratio``), four of the
loop and four of the covariance engine. The clock report passes on both.

What it shows
-------------

The fence takes the multiply stage under one tap and one gate copy, so its
clock paths part below the copy's root and the clock cost falls from 42.2
to 7.3 ps. The whole solver moves east (taps 4 to 7) and the covariance
engine west. The operand digit's fan-out still takes 203.6 of the path's
549.8 ps (the flop drives 28 loads itself, one BUFx2 drives 16), but the
path has 146 ps at the tree step, so no register is duplicated.

Not done
--------

- No routing, extraction or sign-off: whether +20 ps holds at sign-off is
  open until the release run.
- The later ``ring_clk`` mean (19 ps) and the port and loop endpoints under
  40 ps (21 to 51, 77 to 102) were not traced.
- Ten solver registers land on tap 7 and join the gate copy of tap 6.
- The tree step's dependence on the thread count was not checked for the
  fenced placement (a fenceless placement at 4 threads repeated the one at
  8 exactly).
- The hook's stops are not kept as test cases in the repository.
