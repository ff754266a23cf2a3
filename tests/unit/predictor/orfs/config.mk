export REPOSITORY     = $(abspath $(dir $(DESIGN_CONFIG))/../../../..)
export PREDICTOR_TESTS = $(REPOSITORY)/tests/unit/predictor

export PLATFORM        = asap7
export DESIGN_NAME     = axc_predictor
export DESIGN_NICKNAME = predictor

export VERILOG_FILES = $(sort $(wildcard $(REPOSITORY)/rtl/axc_predictor*.sv)) \
                       $(REPOSITORY)/rtl/axc_clock_gate.sv
export SDC_FILE      = $(PREDICTOR_TESTS)/orfs/constraint.sdc
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = OLDER_TAPS $(or $(TAPS),3)

# synthesis
export CORNER            = WC
export ASAP7_USE_VT      = LVT SLVT
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE    =
# abc_speed.script gave a quarter fewer cells than abc_area.script here, with
# both stages meeting after placement
export ABC_AREA          = 0
export SYNTH_ARGS        = -noabc
export POST_SYNTH_TCL    = $(PREDICTOR_TESTS)/orfs/scan_flops.tcl

# floorplan and placement
export CORE_UTILIZATION  = 55
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN       = 2
export PLACE_DENSITY     = 0.65
export SKIP_REPORT_METRICS = 1
