FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# Detailed routing takes most of the run and needs about 25 GB, so it runs alone on more threads.
# Each stage's thread count is pinned, since results repeat exactly only at a fixed count.
ROUTE_CORES ?= 14
PYTHON ?= python3

export TMPDIR := /tmp

FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/axc/base
ECO_RESULTS := $(FLOW_WORK)/results/asap7/axc/eco
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)
# Each stage's inputs: the stamp of the stage before it and the hook scripts that it reads. The
# first stage reads the RTL, the flow settings and the constraints, so a change there redoes all.
STAMPS := build/stamps
SYNTH_INPUTS := rtl/*.sv rtl/files.f flow/config.mk flow/rc.tcl flow/axc_flow.sdc constraints/*.sdc
FLOORPLAN_INPUTS := $(STAMPS)/synth.sha256 flow/outline.tcl flow/scan_twin.tcl flow/scan_swap.tcl \
	flow/pins.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl
PLACE_GP_INPUTS := $(STAMPS)/floorplan.sha256 flow/stations.tcl flow/spares.tcl flow/spare_module.tcl \
	flow/global_place_post.tcl flow/solver_region.tcl flow/scan_stitch.tcl \
	flow/check_placed.tcl
PLACE_INPUTS := $(STAMPS)/place-gp.sha256
CTS_INPUTS := $(STAMPS)/place.sha256 flow/cts_pre.tcl flow/cts_post.tcl flow/clock_balance.tcl flow/scan_order.tcl \
	flow/scan_links.tcl flow/shift_hold.tcl flow/clock_trunk.tcl flow/clock_match.tcl
GRT_INPUTS := $(STAMPS)/cts.sha256
ROUTE_INPUTS := $(STAMPS)/grt.sha256
FINAL_INPUTS := $(STAMPS)/route.sha256
ECO_INPUTS := $(STAMPS)/final.sha256 flow/eco.tcl flow/def_routing.tcl scripts/eco.sh

# A stage runs again only when the content of its inputs changed, since a
# checkout gives every file a new date.
BY_CONTENT := $(PYTHON) scripts/by_content.py

.PHONY: all vectors residual bench mutants synth floorplan place-gp place cts grt route final eco views \
	early check-floorplan check-floorplan-bad scan-shift xstate update-three-taps ci signoff clean pinned-cores

all: views

# MODEL AND BENCH

vectors:
	$(PYTHON) model/make_vectors.py
	$(PYTHON) tests/cases/make_abort_mirror.py

residual:
	$(PYTHON) model/residual.py

bench:
	signoff run signoff/axc.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff/bench

mutants:
	signoff run signoff/axc.toml --only coverage,mutants -j $(NUM_CORES) --out build/signoff/mutants

# FLOW

# The first stage clears its results, so that the flow's own date checks cannot skip it; the later
# stages call the flow's do- steps, which run without looking back.
synth:
	$(BY_CONTENT) synth $(FLOW_RESULTS)/1_synth.odb -- $(SYNTH_INPUTS) -- \
		sh -c 'rm -f $(FLOW_RESULTS)/1_* && $(FLOW) synth'

floorplan: synth
	$(BY_CONTENT) floorplan $(FLOW_RESULTS)/2_floorplan.odb -- $(FLOORPLAN_INPUTS) -- $(FLOW) do-floorplan

place-gp: floorplan
	$(BY_CONTENT) place-gp $(FLOW_RESULTS)/3_3_place_gp.odb -- $(PLACE_GP_INPUTS) -- \
		$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: place-gp
	$(BY_CONTENT) place $(FLOW_RESULTS)/3_place.odb -- $(PLACE_INPUTS) -- \
		$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# The tree, then hold repair in shift mode in a session of its own (flow/shift_hold.tcl).
cts: place
	$(BY_CONTENT) cts $(FLOW_RESULTS)/4_2_shift_hold.odb -- $(CTS_INPUTS) -- \
		sh -c '$(FLOW) do-cts && $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold'

grt: cts
	$(BY_CONTENT) grt $(FLOW_RESULTS)/5_1_grt.odb -- $(GRT_INPUTS) -- $(FLOW) do-5_1_grt

route: grt
	$(BY_CONTENT) route $(FLOW_RESULTS)/5_route.odb -- $(ROUTE_INPUTS) -- \
		$(FLOW) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: route
	$(BY_CONTENT) final $(FLOW_RESULTS)/6_final.gds -- $(FINAL_INPUTS) -- \
		sh -c '$(FLOW) do-finish && $(FLOW) do-gds'

# The timing ECO on the routed database writes flow variant eco (scripts/eco.sh, flow/eco.tcl). With
# no setup or hold miss it copies variant base unchanged, so the views and sign-off always read eco.
eco: final
	$(BY_CONTENT) eco $(ECO_RESULTS)/6_final.gds -- $(ECO_INPUTS) -- \
		env ROUTE_CORES=$(ROUTE_CORES) bash scripts/eco.sh $(FLOW)

views: eco
	rm -rf $(CURDIR)/build/views
	for corner in slow fast; do \
		AXC_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_OUT=$(CURDIR)/build/views VIEWS_CORNER=$$corner \
			openroad -exit -no_splash -threads $(NUM_CORES) flow/views.tcl || exit 1; \
	done
	bash scripts/check_views.sh build/views

# CHECKS

early: place-gp
	signoff run signoff/axc.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) --out build/signoff/early

check-floorplan: place-gp
	$(PYTHON) scripts/check_floorplan.py $(FLOW_RESULTS)/3_3_place_gp.def --global-placement

scan-shift: place
	bash tests/scan/run.sh $(FLOW_RESULTS)/3_place.odb
	bash tests/scan/run_bad.sh $(FLOW_RESULTS)/3_place.odb

xstate:
	bash tests/xstate/run.sh
	bash tests/xstate/run_bad.sh

update-three-taps:
	bash scripts/update_at_three_taps.sh

check-floorplan-bad:
	mkdir -p build/ci
	! $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_bad/axc_bad.def > build/ci/floorplan_bad.log
	grep FAIL build/ci/floorplan_bad.log | diff - tests/cases/floorplan_bad/expected.txt

ci:
	$(PYTHON) scripts/ci.py

# The whole design from a clean checkout to the GDS and the views, then sign-off and the project's
# own checks on the result (scripts/full_checks.py).
# A release's base layers are those of the pinned thread counts, so make signoff runs at no other.
pinned-cores:
	test "$(NUM_CORES)" = 8 && test "$(ROUTE_CORES)" = 14 || { echo "make signoff runs at NUM_CORES=8 and ROUTE_CORES=14"; exit 1; }

signoff: pinned-cores views
	$(PYTHON) scripts/full_checks.py

clean:
	rm -rf build/flow build/signoff build/views build/stamps
