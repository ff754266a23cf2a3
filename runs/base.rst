Run base: first placement, clock tree and global route at two taps
==================================================================

Flow variant ``base`` in ``build/flow``, OLDER_TAPS = 2, 6 threads. All
figures use the flow's estimates of the parasitics, not extracted ones.

Synthesis and floorplan
-----------------------

Synthesis gave 60,613 cells: 16 macros, 8,126 plain flops, 8 reset
synchronizer flops and 19 clock gates, with 13 % SLVT. The outline script
sized the core at 506.898 x 73.440 um (6.90:1, die 511.218 x 77.760 um) for
53.0 % utilization of the scan netlist. After global placement
``scripts/check_floorplan.py`` read 53.2 % with taps and found the macros,
pins, layers and the eight chains (1,015 or 1,016 flops each) as planned.

Channel density after global placement (``scripts/channel_density.py``),
before the hold buffers of the tree step::

    pair     channel x (um)  rows um2  cells um2  density
       0   118.88 to  130.88     504.0      132.5    26.3%
       3   255.20 to  267.20     504.0       81.4    16.1%
       7   436.96 to  448.96     504.0       33.8     6.7%

Placement
---------

The first placement missed by 53 ps. The worst path ran from a stage-A
register of pair 3 to pair 0's copy of the previous errors::

    165.34  165.34 ^ predictor.pairs[3].slicer.stage_a[6]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     ...
    885.98 ^ predictor.pairs[0].slicer.previous[45]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
    -53.45   slack (VIOLATED)

The scan flop drove 22 fF with a 283 ps slew, because ``SDF*`` was on the
flow's don't-use list (the platform bars scan cells from synthesis) and the
resizer could not upsize it. Synthesis still maps every flop to DFFHQN, so
``SDF*`` was taken off the list. The next placement missed by 9.1 ps on five
endpoints, all in the covariance engine.

Clock tree and global route
---------------------------

With the SRAM clock gates on the tree, an earlier trial clocked the SRAMs
about 400 ps behind their stations, and hold repair stopped at 15,133 buffers
(RSZ-0060). The gates are now taken off the tree and reattached beside the
flop they serve (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``). After the tree
and repair the worst setup path was the solver's clock-gate enable (−11.9 ps),
with 7,084 hold buffers. Global route had no overflow, used 537 mm of wire,
and after repair met setup with 0.01 ps to spare and hold with 15 ps.

=============================  ========  ========  ========
stage                          WNS ps    TNS ps    hold ps
=============================  ========  ========  ========
placement, scan flops fixed    −53.5     −740      −12.2
placement                      −9.1      −22.8     −12.7
clock tree and repair          −11.9     −11.9     +7.1
global route and repair        +0.0      0         +15.0
=============================  ========  ========  ========

Not done in this run: detailed routing, extraction, the ``shift`` mode after
the tree (hold on the core-to-ring crossing pins read −11.5 ps there, since
the flow repairs hold in ``func`` only), and the power grid's drop.
