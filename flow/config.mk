AXC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export AXC_ROOT

# DESIGN

export PLATFORM = asap7
export DESIGN_NAME = axc
export DESIGN_NICKNAME = axc

# rtl/files.f lists one source a line, relative to the repository root.
AXC_FILE_LIST ?= $(AXC_ROOT)/rtl/files.f
AXC_SOURCES ?= $(addprefix $(AXC_ROOT)/,$(filter-out +% -% //%,$(shell cat $(AXC_FILE_LIST) 2>/dev/null)))
export VERILOG_FILES = $(AXC_SOURCES)
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE = $(AXC_ROOT)/flow/axc_flow.sdc
export AXC_FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -n 's/^create_clock -name clk -period \([0-9.]*\).*/\1/p' $(AXC_ROOT)/constraints/axc_func.sdc)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# LIBRARIES AND CORNERS

# LVT gives the flops and the clock tree; SLVT is left to the compressor trees.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(AXC_ROOT)/flow/rc.tcl

# The platform assigns this list after the design's settings are read, so it is overridden here.
# DFFHQx4 is barred because it has no scan twin, and the flops map to DFFHQN, which swaps to SDFH.
# The platform's bar on SDF* is lifted so that repair can size the scan flops. Synthesis cannot map
# to them, since their next state depends on more than one pin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# SYNTHESIS

export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# FLOORPLAN

# Outline from the scan netlist's area, macro row and pins; see doc/physical.rst.
export AXC_UTILIZATION = 0.53
# Frozen at the RTL freeze: the core that flow/outline.tcl computed from the scan netlist at 53 %.
export AXC_CORE_SIZE = 506.898 73.440
export AXC_ASPECT = 7
export AXC_CORE_MARGIN = 2.16
export AXC_ROW_START = 100
export AXC_CHANNEL = 12
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_FLOORPLAN_TCL = $(AXC_ROOT)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(AXC_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(AXC_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(AXC_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(AXC_ROOT)/flow/taps.tcl
export PDN_TCL = $(AXC_ROOT)/flow/pdn.tcl

# PLACEMENT

export PLACE_DENSITY = 0.60
# Station flops are packed into their pair's channel and held there through global placement.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(AXC_ROOT)/flow/stations.tcl
export AXC_MACRO_HALO = $(MACRO_ROWS_HALO_X)
export AXC_SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_TCL = $(AXC_ROOT)/flow/global_place_post.tcl
# The solver's multiply stage (operand registers, multiplier, multiply registers) is fenced into this
# box (x0 y0 x1 y1, um) for global placement, so that its paths part from the clock only below tap 4.
# The box lies where the multiplier settles without it and leaves a channel at the foot of the band.
# Placed 100 um west of there (taps 2 and 3), it split the rest of the solver across the block.
export PRE_GLOBAL_PLACE_TCL = $(AXC_ROOT)/flow/solver_region.tcl
export AXC_SOLVER_REGION ?= 284.0 55.08 314.5 75.6
export AXC_CHECK_SDC = $(SDC_FILE) $(AXC_ROOT)/constraints/axc_func.sdc $(AXC_ROOT)/constraints/axc_shift.sdc
export AXC_SYNC_FIRST ?= *.first_stage*

# CLOCK TREE AND REPAIR

# Margins from the gap between the flow's last slack and sign-off's on run full1; see doc/physical.rst.
export HOLD_SLACK_MARGIN = 16
# The QN-to-SI links' own margin: the 99th percentile of their gap inside one leaf plus the ECO's 10 ps.
export AXC_SCAN_HOLD_MARGIN = 13
# Links between two clock taps read up to 9.1 ps less at sign-off (run int1); they keep 6 ps and more.
export AXC_SCAN_TAP_HOLD_MARGIN = 17.5
export AXC_SCAN_TAP_HOLD_CELL = BUFx2_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 20
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(AXC_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(AXC_ROOT)/flow/cts_post.tcl
# SRAM clock gates go on the tree net that clocks the SRAM with its station, within this reach (um).
export AXC_SRAM_CLOCK_LEAD = 12
export AXC_SRAM_CLOCK_REACH = 80
export AXC_SRAM_CLOCK_DELAY = 20
export AXC_SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# Below the clock trunk each SRAM gate is fed from its nearest tap through up to this many delay buffers.
export AXC_SRAM_CLOCK_TAP_DELAYS = 8
export AXC_CLOCK_GATE_DRIVER = BUFx24_ASAP7_75t_L
# Leaves of the clk tree are moved until their registers' mean lies within this window (ps) of the
# tree's mean, on tree nets within this reach (um), or behind a delay buffer. Below the clock trunk
# every branch already lies within 13 ps of the mean, so the window is narrowed to the leaves.
export AXC_CLOCK_WINDOW = 10
export AXC_CLOCK_REACH = 60
export AXC_CLOCK_DELAY_CELL = BUFx4f_ASAP7_75t_L
# A register further than this (um) from its leaf buffer gets a leaf buffer of its own (run int1).
export AXC_CLOCK_LEAF_REACH = 60
export AXC_CLOCK_LEAF_BUFFER = BUFx12f_ASAP7_75t_L
# Own trunk of clk: taps along the strip, each with a delay stage ahead of its ungated registers and
# a copy of every clock gate that has at least AXC_CLOCK_GATE_MIN registers in its region.
export AXC_CLOCK_TAPS ?= 8
# The trunk stays in SLVT, since each of its nine stages in LVT makes every register 5 to 6 ps later
# at SS. Only the tap stage is in LVT, which the earlier arrival of the smaller trees below pays for.
export AXC_CLOCK_TRUNK_CELL ?= BUFx16f_ASAP7_75t_SL
export AXC_CLOCK_TAP_CELL ?= BUFx16f_ASAP7_75t_L
export AXC_CLOCK_MATCH_CELLS ?= BUFx4f_ASAP7_75t_L
export AXC_CLOCK_GATE_MIN ?= 40
export AXC_CLOCK_NET_SINKS ?= 400
# Below the taps the builder's roots and leaf buffers are BUFx12f and it adds no dummy loads, because
# the delay match and the leaf balance even out the branches. Against BUFx24 roots, BUFx16f leaves and
# the dummy loads this saved a quarter of the clock network's power at the tree step (run power2).
# Leaves of 25 registers saved more but widened the skew at SS by 3 ps, and leaves of 30 by 14 ps.
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -root_buf BUFx12f_ASAP7_75t_L \
	-sink_clustering_buffer BUFx12f_ASAP7_75t_L -buf_list "$(CTS_BUF_LIST)"
export SKIP_REPORT_METRICS = 1

# ROUTING

# Signals stay on M2 to M7; M8 and M9 carry the power grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets above the leaves go on M6 and M7, which holds the clk trunk there (run trunk2). The
# range is written into the database at the floorplan, and the tree's inner nets take it too.
export MIN_CLK_ROUTING_LAYER = M6
