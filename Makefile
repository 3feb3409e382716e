# dpp: synthesis and layout stages

export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

SYNTH_OUT := build/synth
FLOW_OUT := build/flow
RESULTS := $(FLOW_OUT)/results/asap7/dpp/base
REPORTS := $(FLOW_OUT)/reports/asap7/dpp/base
LOGS := $(FLOW_OUT)/logs/asap7/dpp/base
STAMPS := build/stamps

DESIGN_JSON ?= design.json
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

.PHONY: synth floorplan place grt ci-flow FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_OUT)/dpp.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.def
grt: $(REPORTS)/trial_route_congestion.png

# Stage inputs. A stamp holds the hash of their content and changes only with it, so a fresh
# checkout, which dates every file anew, redoes nothing. Each stage's stamp covers the stage before.
INPUTS_synth = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl constraints/dpp.sdc
INPUTS_floorplan = $(SYNTH_OUT)/dpp.v constraints/dpp.sdc flow/config.mk flow/pre_floorplan.tcl flow/pins.tcl \
	flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
INPUTS_place = $(STAMPS)/floorplan.hash flow/scan_stitch.tcl flow/post_place.tcl flow/place_report.tcl
INPUTS_grt = $(STAMPS)/place.hash flow/trial_route.tcl scripts/layout_images.tcl scripts/congestion_map.py

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(STAMPS)/floorplan.hash: $(SYNTH_OUT)/dpp.v
$(STAMPS)/place.hash: $(RESULTS)/2_floorplan.odb
$(STAMPS)/grt.hash: $(RESULTS)/3_place.def

# Synthesis
$(SYNTH_OUT)/dpp.v: $(STAMPS)/synth.hash
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL"; exit 1; }
	mkdir -p $(SYNTH_OUT)
	$(SYNTH) $(DESIGN_JSON) $(SYNTH_OUT) > $(SYNTH_OUT)/synth.log 2>&1 || { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
	cat $(SYNTH_OUT)/counts.txt

# Floorplan from the netlist: pins, scan flops, macro columns, taps and grid
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	rm -rf $(FLOW_OUT)
	$(FLOW_MAKE) do-yosys do-1_synth do-floorplan
	$(FLOW_RUN) RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_floorplan_def \
		ODB_FILE=$(abspath $(RESULTS)/2_floorplan.odb) DEF_FILE=$(abspath $(RESULTS)/2_floorplan.def)

# Placement from the floorplan, with the scan chains, then its checks, reports and DEF
$(RESULTS)/3_place.def: $(STAMPS)/place.hash
	$(FLOW_MAKE) do-place
	$(FLOW_RUN) RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_place_report

# Trial global route from the placement, and pictures of both
$(REPORTS)/trial_route_congestion.png: $(STAMPS)/grt.hash
	$(FLOW_RUN) RUN_SCRIPT=$(abspath flow/trial_route.tcl) RUN_LOG_NAME_STEM=5_trial_route
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/3_place.def IMAGE=$(REPORTS)/place.png \
		openroad -no_splash -exit scripts/layout_images.tcl > $(LOGS)/place_image.log 2>&1
	klayout -zz -r scripts/congestion_map.py -rd gcells=$(REPORTS)/trial_route_gcells.tsv \
		-rd def_file=$(RESULTS)/3_place.def -rd image=$@

# CI: synthesis through placement. place_report.tcl has failed the stage on an unconstrained endpoint,
# an illegal macro or an open supply; here a constraint that matches nothing and the floorplan's
# targets fail it too.
ci-flow: $(RESULTS)/3_place.def
	@! grep -H -E '$(UNMATCHED_NAMES)' $(SYNTH_OUT)/synth.log $(LOGS)/1_synth.log $(LOGS)/3_place_report.log \
		|| { echo "the constraints name objects that do not exist"; exit 1; }
	python3 scripts/check_floorplan.py $(RESULTS)/3_place.def flow/config.mk
	cp $(RESULTS)/3_place.def $(FLOW_OUT)/placed.def
	@echo "placed DEF for the early sign-off run: $(FLOW_OUT)/placed.def"

# Everything that continuous integration runs
.PHONY: ci
ci:
	scripts/ci.sh
