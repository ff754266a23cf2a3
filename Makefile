FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3

export TMPDIR := /tmp

FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/axc/base
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)
FLOW_INPUTS := rtl/*.sv flow/* constraints/*

# A stage runs again only when the content of its inputs changed, since a
# checkout gives every file a new date.
BY_CONTENT := $(PYTHON) scripts/by_content.py

.PHONY: all vectors residual bench mutants synth floorplan place-gp place cts route final views \
	early check-floorplan check-floorplan-bad scan-shift xstate update-three-taps ci signoff clean

all: final views

# MODEL AND BENCH

vectors:
	$(PYTHON) model/make_vectors.py

residual:
	$(PYTHON) model/residual.py

bench:
	signoff run signoff/axc.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff/bench

mutants:
	signoff run signoff/axc.toml --only coverage,mutants -j $(NUM_CORES) --out build/signoff/mutants

# FLOW

synth:
	$(BY_CONTENT) synth $(FLOW_RESULTS)/1_synth.odb -- $(FLOW_INPUTS) -- $(FLOW) synth

floorplan: synth
	$(BY_CONTENT) floorplan $(FLOW_RESULTS)/2_floorplan.odb -- $(FLOW_INPUTS) -- $(FLOW) floorplan

place-gp: floorplan
	$(BY_CONTENT) place-gp $(FLOW_RESULTS)/3_3_place_gp.odb -- $(FLOW_INPUTS) -- $(FLOW) $(FLOW_RESULTS)/3_3_place_gp.odb

place: place-gp
	$(BY_CONTENT) place $(FLOW_RESULTS)/3_place.odb -- $(FLOW_INPUTS) -- $(FLOW) place

cts: place
	$(BY_CONTENT) cts $(FLOW_RESULTS)/4_cts.odb -- $(FLOW_INPUTS) -- $(FLOW) cts

route: cts
	$(BY_CONTENT) route $(FLOW_RESULTS)/5_route.odb -- $(FLOW_INPUTS) -- $(FLOW) route

final: route
	$(BY_CONTENT) final $(FLOW_RESULTS)/6_final.gds -- $(FLOW_INPUTS) -- $(FLOW) finish

views: final
	for corner in slow fast; do \
		AXC_ROOT=$(CURDIR) VIEWS_RESULTS=$(FLOW_RESULTS) VIEWS_OUT=$(CURDIR)/build/views VIEWS_CORNER=$$corner \
			openroad -exit -no_splash -threads $(NUM_CORES) flow/views.tcl || exit 1; \
	done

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

signoff: final views
	signoff run signoff/axc.toml -j $(NUM_CORES) --out build/signoff/axc
	bash scripts/update_at_three_taps.sh
	bash tests/xstate/run.sh
	bash tests/scan/run.sh $(FLOW_RESULTS)/6_final.odb

clean:
	rm -rf build/flow build/signoff build/views
