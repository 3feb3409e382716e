# dpp1088 and dpp: synthesis and layout stages. DESIGN picks the design, dpp1088 (release 3.0) unless
# given, or dpp, the phone part, which keeps its folders under build/ from the releases before.

export FLOW_HOME ?= /opt/orfs/flow

# compare-release compares dpp with its earlier releases, so it takes dpp unless DESIGN is given.
ifneq ($(filter compare-release equiv-release,$(MAKECMDGOALS)),)
DESIGN ?= dpp
endif
DESIGN ?= dpp1088
ifeq ($(DESIGN),dpp)
DESIGN_JSON ?= design.json
WORK := build
SYNTH_OUT := build/synth
FLOW_OUT := build/flow
FINAL = $(FLOW_OUT)/final
HANDOFF := build/handoff
STAMPS := build/stamps
COLUMNS := flow/dpp/columns.json
else ifeq ($(DESIGN),dpp1088)
DESIGN_JSON ?= designs/dpp1088.json
WORK := build/dpp1088
SYNTH_OUT := build/dpp1088/synth
FLOW_OUT := build/dpp1088/flow
FINAL = build/dpp1088/final
HANDOFF := build/dpp1088/handoff
STAMPS := build/dpp1088/stamps
COLUMNS := flow/dpp1088/columns.json
else
$(error DESIGN is dpp1088 or dpp, not $(DESIGN))
endif

# The flow's settings and constraints, as the design's description names them
FLOW_CONFIG := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["flow"]["config"])')
CONSTRAINTS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["flow"]["sdc"]))')
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')

include tools/tools.mk

RESULTS := $(FLOW_OUT)/results/asap7/$(DESIGN)/base
REPORTS := $(FLOW_OUT)/reports/asap7/$(DESIGN)/base
LOGS := $(FLOW_OUT)/logs/asap7/$(DESIGN)/base
ECO_RESULTS := $(FLOW_OUT)/results/asap7/$(DESIGN)/eco

DESIGN_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
# The bench's defines choose its top (DPP1088 for dpp1088), so every run of the bench takes them.
BENCH_DEFINES = $(addprefix +define+,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"].get("defines", [])))'))

.PHONY: synth floorplan place grt cts global-route route final eco handoff ci-flow FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_OUT)/$(DESIGN).v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.def
grt: $(REPORTS)/trial_route_congestion.png
cts: $(RESULTS)/4_cts.odb
global-route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds
eco: $(FINAL)/$(DESIGN).gds
handoff: $(HANDOFF)/$(DESIGN).lef

# Stage inputs. A stamp holds the hash of their content and changes only with it, so a fresh
# checkout, which dates every file anew, redoes nothing. Each stage's stamp covers the stage before.
INPUTS_synth = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(CONSTRAINTS)
INPUTS_floorplan = $(SYNTH_OUT)/$(DESIGN).v $(CONSTRAINTS) $(FLOW_CONFIG) flow/common.mk $(COLUMNS) flow/columns.py \
	flow/columns.tcl flow/outline.py flow/pre_floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl \
	flow/tapcell.tcl flow/pdn.tcl
INPUTS_place = $(STAMPS)/floorplan.hash flow/pre_global_place.tcl flow/post_global_place.tcl flow/scan_stitch.tcl \
	flow/post_place.tcl flow/place_report.tcl flow/spares.tcl flow/spare_check.tcl \
	flow/pre_resize.tcl flow/post_resize.tcl flow/resize_count.tcl
INPUTS_grt = $(STAMPS)/place.hash flow/trial_route.tcl flow/pre_global_route.tcl flow/gcell_usage.tcl \
	scripts/layout_images.tcl scripts/congestion_map.py
INPUTS_cts = $(STAMPS)/place.hash flow/pre_cts.tcl flow/post_cts.tcl flow/scan_restitch.tcl flow/spare_check.tcl flow/resize_count.tcl tools/tools.mk
INPUTS_global_route = $(STAMPS)/cts.hash flow/pre_global_route.tcl flow/post_global_route.tcl \
	flow/gcell_usage.tcl scripts/congestion_map.py flow/spare_check.tcl flow/resize_count.tcl
INPUTS_route = $(STAMPS)/global_route.hash flow/post_fillcell.tcl flow/spare_check.tcl
INPUTS_final = $(STAMPS)/route.hash flow/pre_final_report.tcl flow/post_final_report.tcl flow/extract_rcx.tcl \
	flow/spare_check.tcl
INPUTS_eco = $(STAMPS)/final.hash flow/eco.tcl flow/clock_trim.tcl flow/extract_rcx.tcl flow/spare_check.tcl flow/resize_count.tcl
INPUTS_handoff = $(STAMPS)/eco.hash flow/views.tcl

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(STAMPS)/floorplan.hash: $(SYNTH_OUT)/$(DESIGN).v
$(STAMPS)/place.hash: $(RESULTS)/2_floorplan.odb
$(STAMPS)/grt.hash: $(RESULTS)/3_place.def
$(STAMPS)/cts.hash: $(RESULTS)/3_place.def
$(STAMPS)/global_route.hash: $(RESULTS)/4_cts.odb
$(STAMPS)/route.hash: $(RESULTS)/5_1_grt.odb
$(STAMPS)/final.hash: $(RESULTS)/5_route.odb
$(STAMPS)/eco.hash: $(RESULTS)/6_final.gds
$(STAMPS)/handoff.hash: $(FINAL)/$(DESIGN).gds

# Synthesis
$(SYNTH_OUT)/$(DESIGN).v: $(STAMPS)/synth.hash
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
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/3_place.def IMAGE=$(REPORTS)/place.png MACROS='$(MACROS)' \
		openroad -no_splash -exit scripts/layout_images.tcl > $(LOGS)/place_image.log 2>&1
	klayout -zz -r scripts/congestion_map.py -rd gcells=$(REPORTS)/trial_route_gcells.tsv \
		-rd def_file=$(RESULTS)/3_place.def -rd image=$@

# Clock tree from the placement, with the macro clocks and setup and hold repair against the tree
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash
	$(FLOW_MAKE) do-cts

# Global route with repair on its parasitics, and a map of its congestion
$(RESULTS)/5_1_grt.odb: $(STAMPS)/global_route.hash
	$(FLOW_MAKE) do-grt
	klayout -zz -r scripts/congestion_map.py -rd gcells=$(REPORTS)/global_route_gcells.tsv \
		-rd def_file=$(RESULTS)/3_place.def -rd image=$(REPORTS)/global_route_congestion.png
	cp $(REPORTS)/global_route_congestion.png $(WORK)/global_route_congestion.png

# Detailed-route trial of the global route, with the router's violations after each pass by place: at
# each macro's pin face, over the macros and elsewhere. It leaves the flow's own results as they are.
ROUTE_TRIAL_OUT := $(WORK)/route_trial

.PHONY: route-trial
route-trial: $(RESULTS)/5_1_grt.odb
	rm -rf $(ROUTE_TRIAL_OUT)
	$(FLOW_RUN) RUN_SCRIPT=$(abspath flow/route_trial.tcl) RUN_LOG_NAME_STEM=5_route_trial \
		TRIAL_DIR=$(abspath $(ROUTE_TRIAL_OUT)) > /dev/null
	@grep -E "Number of violations" $(LOGS)/5_route_trial.log | head -n 1
	@for report in $$(ls $(ROUTE_TRIAL_OUT)/route_drc.rpt-*.rpt | sort -t- -k2 -n) $(ROUTE_TRIAL_OUT)/route_drc.rpt; do \
		python3 scripts/route_violations.py $(ROUTE_TRIAL_OUT)/route_trial.def $$report --columns $(COLUMNS) || exit 1; \
	done

# Detailed route and filler cells
$(RESULTS)/5_route.odb: $(STAMPS)/route.hash
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@echo "router violations: $$(grep -c '^violation type' $(REPORTS)/5_route_drc.rpt)"

# Final database, DEF, netlist, parasitics, reports at both corners, and the GDS
$(RESULTS)/6_final.gds: $(STAMPS)/final.hash
	$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ECO round on the routed design, then its final report, DEF and GDS as the flow variant eco. These are
# the final files that the sign-off run reads.
$(FINAL)/$(DESIGN).gds: $(STAMPS)/eco.hash
	$(FLOW_RUN) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_eco \
		ROUTED_DIR=$(abspath $(RESULTS))
	$(FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds
	mkdir -p $(FINAL)
	cp $(ECO_RESULTS)/6_final.def $(FINAL)/$(DESIGN).def
	cp $(ECO_RESULTS)/6_final.v $(FINAL)/$(DESIGN).v
	cp $(ECO_RESULTS)/6_final.spef $(FINAL)/$(DESIGN).spef
	cp $(ECO_RESULTS)/6_final.gds $@

# Hand-off views: GDS, abstract, timing models at SS, TT and FF, netlist, parasitics and constraints.
# ASAP7 has one set of extraction rules, so the parasitics of every corner are the same extraction.
$(HANDOFF)/$(DESIGN).lef: $(STAMPS)/handoff.hash
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for corner in SS TT FF; do \
		$(FLOW_RUN) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEWS_DIR=$(abspath $(HANDOFF)) LAYOUT=$(abspath $(ECO_RESULTS)/6_final.odb) \
			SPEF=$(abspath $(ECO_RESULTS)/6_final.spef) > /dev/null || exit 1; \
	done
	cp $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).v $(HANDOFF)/
	for corner in SS TT FF; do cp $(ECO_RESULTS)/6_final.spef $(HANDOFF)/$(DESIGN)_$$corner.spef; done
	ls -l $(HANDOFF)

# The abstract and the timing models are committed in views/, and the sign-off run compares them with
# the ones just built. After a layout change, make views and commit what it copies.
COMMITTED_VIEWS := $(addprefix views/$(DESIGN),.lef _SS.lib _TT.lib _FF.lib)

.PHONY: views
views: $(HANDOFF)/$(DESIGN).lef
	mkdir -p views
	cp $(addprefix $(HANDOFF)/,$(notdir $(COMMITTED_VIEWS))) views/

# Metal-only change with the spare cells: make metal-eco METAL_ECO_EDITS=FILE. The edit file calls
# create_net, connect_pin, disconnect_pin and pin_net (flow/metal_eco.tcl). The final layout is first
# checked against the committed digest of the base layers, and the stage stops on any other answer than
# equal.
# The change is routed and written as the flow variant metal_eco, its views are copied to build/metal_eco
# with a comparison of the wiring, and its sign-off configuration is written there:
# signoff run build/metal_eco/dpp.toml. make metal-eco-estimate stops before routing, with the timing of
# the rewired pins on wires estimated from the placement.
METAL_ECO_EDITS ?=
METAL_ECO_BASE_CHECK ?= python3 scripts/base_digest.py check $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).gds $(BASE_DIGEST)
METAL_ECO_RESULTS := $(FLOW_OUT)/results/asap7/$(DESIGN)/metal_eco
METAL_ECO_REPORTS := $(FLOW_OUT)/reports/asap7/$(DESIGN)/metal_eco
METAL_ECO_OUT := build/metal_eco
METAL_ECO_KEEP := base_layers,ports,pins,pin_order,outline
METAL_ECO_RUN = $(FLOW_RUN) FLOW_VARIANT=metal_eco RUN_SCRIPT=$(abspath flow/metal_eco.tcl) \
	RUN_LOG_NAME_STEM=8_metal_eco BASE_DIR=$(abspath $(ECO_RESULTS)) EDITS=$(abspath $(METAL_ECO_EDITS))
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: metal-eco metal-eco-base metal-eco-estimate
metal-eco-base:
	@test -n "$(METAL_ECO_EDITS)" || { echo "give the edits: make metal-eco METAL_ECO_EDITS=FILE"; exit 1; }
	@test -f "$(METAL_ECO_EDITS)" || { echo "no edit file $(METAL_ECO_EDITS)"; exit 1; }
	$(METAL_ECO_BASE_CHECK)
	cmp $(FINAL)/$(DESIGN).def $(ECO_RESULTS)/6_final.def

metal-eco-estimate: metal-eco-base
	$(METAL_ECO_RUN) DRY_RUN=1

metal-eco: metal-eco-base
	rm -rf $(METAL_ECO_RESULTS) $(METAL_ECO_REPORTS) $(METAL_ECO_OUT)
	$(METAL_ECO_RUN)
	$(FLOW_MAKE) FLOW_VARIANT=metal_eco do-6_report do-gds
	mkdir -p $(METAL_ECO_OUT)
	cp $(METAL_ECO_RESULTS)/6_final.def $(METAL_ECO_OUT)/dpp.def
	cp $(METAL_ECO_RESULTS)/6_final.v $(METAL_ECO_OUT)/dpp.v
	cp $(METAL_ECO_RESULTS)/6_final.spef $(METAL_ECO_OUT)/dpp.spef
	cp $(METAL_ECO_RESULTS)/6_final.gds $(METAL_ECO_OUT)/dpp.gds
	python3 scripts/wiring_compare.py $(FINAL)/$(DESIGN).def $(METAL_ECO_OUT)/dpp.def --lef $(TECH_LEF) \
		--edited $(METAL_ECO_RESULTS)/metal_eco_nets.txt --report $(METAL_ECO_OUT)/wiring.txt
	python3 scripts/eco_signoff_config.py $(SIGNOFF_CONFIG) $(METAL_ECO_OUT)/dpp.toml \
		--def $(METAL_ECO_OUT)/dpp.def --gds $(METAL_ECO_OUT)/dpp.gds --start $(FINAL)/$(DESIGN).def --keep $(METAL_ECO_KEEP)
	signoff validate $(METAL_ECO_OUT)/dpp.toml

# The abstract against release 2.0's, which make release-2.0 rebuilds: size, and along each edge the pins'
# names, order and places. LEF_EARLIER=build/r12/views/dpp.lef compares with release 1.2's.
LEF_EARLIER ?= $(R20_TREE)/views/dpp.lef
LEF_CURRENT ?= views/$(DESIGN).lef

.PHONY: lef-compare
lef-compare:
	@test -f $(LEF_EARLIER) || { echo "no $(LEF_EARLIER): make release-2.0 first"; exit 1; }
	python3 scripts/lef_compare.py $(LEF_EARLIER) $(LEF_CURRENT)

# Read-back of the hand-off views as a chip would use them, each part in a session of its own: the
# abstract placed in a small top, and at each corner the timing model in that top against the final
# netlist with the sign-off run's parasitics (CORNER in the name stands for SS, TT or FF). dpp's views
# are the committed ones, and HANDOFF_VIEWS=build/handoff checks those just built. dpp1088 has no
# committed views, so its own are read from HANDOFF.
HANDOFF_CHECK_OUT := $(WORK)/handoff_check
HANDOFF_VIEWS ?= $(if $(filter dpp,$(DESIGN)),views,$(HANDOFF))
HANDOFF_NETLIST ?= $(FINAL)/$(DESIGN).v
HANDOFF_SPEF ?= $(SIGNOFF_OUT)/parasitics/CORNER.spef
HANDOFF_TOP = $(abspath tests/cases/handoff/$(DESIGN)_top.v)
# Largest difference at any stream port, in ps. The models are written from the flow's extraction and
# match the netlist on it within 1 ps, and against the sign-off extraction the tile inputs differ by up
# to 11 ps. Left without derates, the macro's clock-to-output times differed by up to 33 ps.
HANDOFF_TOLERANCE ?= 15

.PHONY: handoff-check
handoff-check:
	@rm -rf $(HANDOFF_CHECK_OUT)
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@status=0; \
	$(FLOW_RUN) RUN_SCRIPT=$(abspath scripts/abstract_check.tcl) RUN_LOG_NAME_STEM=abstract \
		LOG_DIR=$(abspath $(HANDOFF_CHECK_OUT)) ABSTRACT=$(abspath $(HANDOFF_VIEWS)/$(DESIGN).lef) \
		TOP_NETLIST=$(HANDOFF_TOP) > /dev/null 2>&1 || status=1; \
	grep -E '^(abstract_check.tcl|Error)' $(HANDOFF_CHECK_OUT)/abstract.log; \
	for corner in SS TT FF; do \
		$(FLOW_RUN) RUN_SCRIPT=$(abspath scripts/port_timing.tcl) RUN_LOG_NAME_STEM=model_$$corner \
			LOG_DIR=$(abspath $(HANDOFF_CHECK_OUT)) TIMING_CORNER=$$corner PORT_SDC=$(abspath tests/cases/handoff/ports.sdc) \
			MODEL=$(abspath $(HANDOFF_VIEWS))/$(DESIGN)_$$corner.lib ABSTRACT=$(abspath $(HANDOFF_VIEWS)/$(DESIGN).lef) \
			TOP_NETLIST=$(HANDOFF_TOP) TABLE=$(abspath $(HANDOFF_CHECK_OUT))/model_$$corner.tsv > /dev/null 2>&1 || status=1; \
		$(FLOW_RUN) RUN_SCRIPT=$(abspath scripts/port_timing.tcl) RUN_LOG_NAME_STEM=block_$$corner \
			LOG_DIR=$(abspath $(HANDOFF_CHECK_OUT)) TIMING_CORNER=$$corner PORT_SDC=$(abspath tests/cases/handoff/ports.sdc) \
			NETLIST=$(abspath $(HANDOFF_NETLIST)) SPEF=$(call corner_spef,$(HANDOFF_SPEF)) \
			TABLE=$(abspath $(HANDOFF_CHECK_OUT))/block_$$corner.tsv > /dev/null 2>&1 || status=1; \
		grep -h -E '^(port_timing.tcl|Error)' $(HANDOFF_CHECK_OUT)/model_$$corner.log $(HANDOFF_CHECK_OUT)/block_$$corner.log; \
	done; \
	python3 scripts/handoff_compare.py $(HANDOFF_CHECK_OUT) --tolerance $(HANDOFF_TOLERANCE) || status=1; \
	if [ $$status -ne 0 ]; then echo "handoff-check: FAIL"; fi; exit $$status

# Pictures of the final layout: the floorplan as built from the DEF for the README, and the routing from
# the GDS for doc/. They read FINAL as it stands and build nothing, so FINAL can name another layout.
FLOORPLAN_PICTURE := doc/images/$(DESIGN)_floorplan.png
ROUTED_PICTURE := doc/images/$(DESIGN)_routed.png

.PHONY: picture
picture:
	@mkdir -p $(dir $(FLOORPLAN_PICTURE))
	python3 scripts/floorplan_picture.py --def $(FINAL)/$(DESIGN).def --columns $(COLUMNS) --image $(FLOORPLAN_PICTURE) --width 480
	klayout -zz -r scripts/layout_picture.py -rd gds=$(FINAL)/$(DESIGN).gds -rd image=$(ROUTED_PICTURE) -rd width=800
	@for image in $(FLOORPLAN_PICTURE) $(ROUTED_PICTURE); do \
		test $$(stat -c %s $$image) -lt 300000 || { echo "$$image is 300 KB or more"; rm $$image; exit 1; }; \
	done

# The floorplan with the spare islands coloured by unit, from DEF as it stands
SPARE_PICTURE := doc/images/$(DESIGN)_spares.png

.PHONY: spare-picture
spare-picture:
	@test -f "$(DEF)" || { echo "no layout $(DEF); give DEF=FILE"; exit 1; }
	@mkdir -p $(dir $(SPARE_PICTURE))
	python3 scripts/spare_picture.py --def $(DEF) --columns $(COLUMNS) --image $(SPARE_PICTURE) --width 480
	@test $$(stat -c %s $(SPARE_PICTURE)) -lt 300000 || { echo "$(SPARE_PICTURE) is 300 KB or more"; rm $(SPARE_PICTURE); exit 1; }

# Where the SRAM clock gates, their column buffers and their enable registers stand in the final layout
GATE_PICTURE := doc/images/$(DESIGN)_gates.png

.PHONY: gate-picture
gate-picture:
	python3 scripts/gate_picture.py --def $(FINAL)/$(DESIGN).def --image $(GATE_PICTURE)
	@test $$(stat -c %s $(GATE_PICTURE)) -lt 300000 || { echo "$(GATE_PICTURE) is 300 KB or more"; rm $(GATE_PICTURE); exit 1; }

# CI: synthesis through placement. place_report.tcl has failed the stage on an unconstrained endpoint,
# an illegal macro or an open supply; here a constraint that matches nothing and the floorplan's
# targets fail it too.
ci-flow: $(RESULTS)/3_place.def
	@for log in $(SYNTH_OUT)/synth.log $(LOGS)/1_synth.log $(LOGS)/3_place_report.log; do \
		test -f $$log || { echo "no $$log to search for constraints that match nothing"; exit 1; }; \
	done
	@! grep -H -E '$(UNMATCHED_NAMES)' $(SYNTH_OUT)/synth.log $(LOGS)/1_synth.log $(LOGS)/3_place_report.log \
		|| { echo "the constraints name objects that do not exist"; exit 1; }
	python3 scripts/check_floorplan.py $(RESULTS)/3_place.def $(FLOW_CONFIG)
	cp $(RESULTS)/3_place.def $(FLOW_OUT)/placed.def
	@echo "placed DEF for the early sign-off run: $(FLOW_OUT)/placed.def"

# The spare check, seen to pass on a layout and to fail on it with one spare removed. The flow runs the check
# after every stage.
SPARE_LAYOUT ?= $(RESULTS)/3_place.odb
SPARE_REMOVED ?= spare_config_0_nand2_1

.PHONY: spare-check-test
spare-check-test:
	@test -f $(SPARE_LAYOUT) || { echo "no layout $(SPARE_LAYOUT)"; exit 1; }
	@mkdir -p $(WORK)/spare_check
	@$(FLOW_RUN) RUN_SCRIPT=$(abspath scripts/spare_check_test.tcl) RUN_LOG_NAME_STEM=spare_check_test \
		LOG_DIR=$(abspath $(WORK)/spare_check) LAYOUT=$(abspath $(SPARE_LAYOUT)) SPARE_REMOVED=$(SPARE_REMOVED) \
		SPARE_CHECK=$(abspath flow/spare_check.tcl) > /dev/null 2>&1; status=$$?; \
	grep -E '^(spare_check|Error)' $(WORK)/spare_check/spare_check_test.log; exit $$status

# Equivalence of the placed netlist, scan flops swapped and chains stitched, with the RTL. scan_out is
# taken off both sides, since the RTL ties it low and the layout drives it from the chains.
EQUIV_OUT := $(WORK)/equiv

.PHONY: equiv
equiv: $(RESULTS)/3_place.def
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL"; exit 1; }
	@mkdir -p $(EQUIV_OUT)
	$(FLOW_RUN) RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl RUN_LOG_NAME_STEM=3_place_netlist \
		ODB_FILE=$(abspath $(RESULTS)/3_place.odb) VERILOG_FILE=$(abspath $(EQUIV_OUT)/3_place.v)
	python3 scripts/remove_ports.py $(EQUIV_OUT)/3_place.v $(EQUIV_OUT)/placed.v scan_out
	$(EQUIV) $(EQUIV_OUT)/proof $(DESIGN) '$(MACROS)' $(EQUIV_OUT)/placed.v $(SYNTH_OUT)/stages $(RTL_FILES)

# Failing setup paths of the placed design at the slow corner in the functional mode, grouped by start and
# end register, on the placement's parasitics and on a global route of it
CLASSES_OUT := $(WORK)/classes

.PHONY: path-classes
path-classes: $(RESULTS)/3_place.def
	@mkdir -p $(CLASSES_OUT)
	@status=0; for parasitics in placement global_route; do \
		$(FLOW_RUN) RUN_SCRIPT=$(abspath scripts/path_classes.tcl) RUN_LOG_NAME_STEM=$$parasitics \
			LOG_DIR=$(abspath $(CLASSES_OUT)) PATH_LAYOUT=3_place.odb PATH_PARASITICS=$$parasitics \
			PATH_TABLE=$(abspath $(CLASSES_OUT))/$$parasitics.tsv > /dev/null 2>&1 || status=1; \
		grep -E '^(path_classes.tcl|Error)' $(CLASSES_OUT)/$$parasitics.log; \
		python3 scripts/path_classes.py $(CLASSES_OUT)/$$parasitics.tsv || status=1; \
	done; exit $$status

# The worst setup endpoints of the final netlist in the functional mode at one corner, on the parasitics of
# the sign-off run, grouped by start and end register with the clock arrivals and gates of each class's
# worst path: make worst-paths WORST_CORNER=slow WORST_COUNT=50. WORST_FROM and WORST_TO (Tcl regular
# expressions of register names) keep only the paths between those registers.
WORST_OUT := $(WORK)/worst_paths
WORST_FROM ?=
WORST_TO ?=
WORST_CORNER ?= slow
WORST_COUNT ?= 50
WORST_NETLIST ?= $(FINAL)/$(DESIGN).v
WORST_SPEF ?= $(SIGNOFF_OUT)/parasitics/SIGNOFF_CORNER.spef

.PHONY: worst-paths
worst-paths:
	@mkdir -p $(WORST_OUT)
	@corner=$(WORST_CORNER); signoff_corner=$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi); \
	$(FLOW_RUN) RUN_SCRIPT=$(abspath scripts/worst_paths.tcl) RUN_LOG_NAME_STEM=$$corner \
		LOG_DIR=$(abspath $(WORST_OUT)) TIMING_CORNER=$$corner NETLIST=$(abspath $(WORST_NETLIST)) \
		SPEF=$(call corner_spef,$(WORST_SPEF)) PATH_COUNT=$(WORST_COUNT) PATH_FROM='$(WORST_FROM)' PATH_TO='$(WORST_TO)' \
		TABLE=$(abspath $(WORST_OUT))/$$corner.tsv > /dev/null 2>&1 || { grep -E '^Error' $(WORST_OUT)/$$corner.log; exit 1; }; \
	grep -E '^worst_paths.tcl' $(WORST_OUT)/$$corner.log; \
	python3 scripts/path_classes.py $(WORST_OUT)/$$corner.tsv

# Checks of our own beyond the sign-off command. Each fails when it cannot run.
.PHONY: bench-run gated-reset power-duty compare-release xcheck scan-sim layout-report skew flat-timing
.PHONY: spare-report spare-report-broken

DEF ?= $(FINAL)/$(DESIGN).def
LAYOUT = $(or $(ODB),$(DEF))

# A SPEF for the corner of a shell loop, where CORNER in the name stands for $$corner (slow or fast) and
# SIGNOFF_CORNER for the sign-off run's name of that corner (SS or FF)
corner_spef = $(if $(1),$(abspath $(subst CORNER,$$corner,$(subst SIGNOFF_CORNER,$$signoff_corner,$(1)))))

# Kit cell models. The kit has RVT models only, so the LVT and SLVT cells get renamed copies.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) $(CELL_MODEL_DIR)/empty.v
CLOCK_GATE_MODEL = $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# One run of the bench on the RTL: make bench-run TEST=NAME SEED=N, for any run that design.json lists.
# BENCH_OUT=build/bench/NAME keeps runs that go side by side apart.
BENCH_OUT := $(WORK)/bench
TEST ?= hidden
SEED ?= 12

bench-run:
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL"; exit 1; }
	@mkdir -p $(BENCH_OUT)
	printf '%s\n' $(RTL_FILES) sim/*.sv $(BENCH_FILES) > $(BENCH_OUT)/sources.txt
	$(call SIM_LIST,dpp_tb,$(SEED),$(BENCH_OUT)/sources.txt,$(CLOCK_GATE_MODEL)) $(BENCH_DEFINES) +test=$(TEST) +seed=$(SEED) \
		> $(BENCH_OUT)/$(TEST).log 2>&1 || { grep -m 3 -E 'ERROR|Error' $(BENCH_OUT)/$(TEST).log; exit 1; }
	@grep -q '^BENCH PASS' $(BENCH_OUT)/$(TEST).log || { tail -5 $(BENCH_OUT)/$(TEST).log; exit 1; }
	@grep -E '^(run |BENCH)' $(BENCH_OUT)/$(TEST).log

# The bench's reset run with a check beside it that every gated register with a synchronous reset takes
# its reset value (tests/reset). The check finds dpp at GATED_RESET_SCOPE in the bench, and the band
# width resets to GATED_RESET_BAND_MAX.
GATED_RESET_OUT := $(WORK)/gated_reset
ifeq ($(DESIGN),dpp1088)
GATED_RESET_SCOPE := dpp_tb.dut.u_dpp
GATED_RESET_BAND_MAX := 1088
else
GATED_RESET_SCOPE := dpp_tb.dut
GATED_RESET_BAND_MAX := 720
endif

gated-reset:
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL"; exit 1; }
	@mkdir -p $(GATED_RESET_OUT)
	printf '%s\n' $(RTL_FILES) sim/*.sv $(BENCH_FILES) tests/reset/gated_reset_check.sv \
		> $(GATED_RESET_OUT)/sources.txt
	$(call SIM_LIST,dpp_tb gated_reset_check,8,$(GATED_RESET_OUT)/sources.txt,$(CLOCK_GATE_MODEL)) $(BENCH_DEFINES) \
		+define+DPP_SCOPE=$(GATED_RESET_SCOPE) +define+BAND_MAX=$(GATED_RESET_BAND_MAX) +test=reset +seed=8 \
		> $(GATED_RESET_OUT)/sim.log 2>&1 || { grep -m 5 -E 'ERROR|Error|gated reset' $(GATED_RESET_OUT)/sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(GATED_RESET_OUT)/sim.log || { tail -5 $(GATED_RESET_OUT)/sim.log; exit 1; }
	@grep -q '^gated reset check: PASS' $(GATED_RESET_OUT)/sim.log || { tail -5 $(GATED_RESET_OUT)/sim.log; exit 1; }
	@grep -E '^(run |gated reset check)' $(GATED_RESET_OUT)/sim.log

# Duty of the load enables and the SRAM chip enables on the workload run at design.json's clock, counted
# beside the bench (tests/power); the DUTY lines of the log are the table of runs/power.rst
DUTY_OUT := $(WORK)/duty

power-duty:
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL"; exit 1; }
	@mkdir -p $(DUTY_OUT)
	printf '%s\n' $(RTL_FILES) sim/*.sv $(BENCH_FILES) tests/power/enable_duty.sv > $(DUTY_OUT)/sources.txt
	$(call SIM_LIST,dpp_tb enable_duty,1,$(DUTY_OUT)/sources.txt,$(CLOCK_GATE_MODEL)) $(BENCH_DEFINES) +test=workload +seed=1 \
		+period_ns=$(DESIGN_PERIOD) > $(DUTY_OUT)/sim.log 2>&1 || { grep -m 3 -E 'ERROR|Error' $(DUTY_OUT)/sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(DUTY_OUT)/sim.log || { tail -5 $(DUTY_OUT)/sim.log; exit 1; }
	@grep -E '^DUTY' $(DUTY_OUT)/sim.log

# The main line's RTL of DESIGN_JSON against an earlier release's on every run of DESIGN_JSON's bench: each
# output pixel and status word taken, in order and whatever its cycle, read from the lines of a monitor
# beside the bench (tests/compare). COMPARE_WITH=2.2 (the default) takes release 2.2's RTL, which is release
# 2.1's RTL at its commit with that commit's eco/rtl.patch applied, and compares every bit. COMPARE_WITH=1.2
# takes release 1.2, which reads STATUS[4] (unseen) as 0, so its runs leave that bit unchecked in the bench
# and the comparison clears it in both releases' reads of STATUS (address 0x07). Both earlier releases lower
# the handshake outputs as rst_n falls and leave reset an edge sooner, so their runs take +async_reset, which
# makes the bench expect that reset. Both earlier releases pace the base stream only after a held frame
# start, and the panel run's parts backlog and ahead miss panel slots there, so COMPARE_PACING_PATCH makes the
# earlier release pace from every frame start, as the main line does (tests/cases/release_pacing). Both
# trees are copied under COMPARE_OUT and run the same bench at DESIGN_JSON's clock period. Where the bench resets the block in
# mid-traffic the two releases stand at different points, so there only the transfers that both made before
# the reset are compared. A planted difference shows that the target fails: COMPARE_PATCH=FILE applies a
# patch to the copy of the main line only (patch -p1, as git diff writes it), for example one that inverts
# out_eol in rtl/dpp_out.sv.
COMPARE_OUT := build/compare
COMPARE_WITH ?= 2.2
COMPARE_TREES = $(COMPARE_OUT)/main $(COMPARE_OUT)/release-$(COMPARE_WITH)
COMPARE_PATCH ?=
COMPARE_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace("+test=", "").replace(" +seed=", "_") \
	for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
COMPARE_PERIOD = $(DESIGN_PERIOD)
COMPARE_LOGS = $(foreach tree,$(COMPARE_TREES),$(addprefix $(tree)/logs/,$(addsuffix .log,$(COMPARE_RUNS))))
ifeq ($(COMPARE_WITH),2.2)
COMPARE_COMMIT = $(R22_COMMIT)
COMPARE_EARLIER_PATCH := eco/rtl.patch
COMPARE_PACING_PATCH := tests/cases/release_pacing/release_2.2.patch
COMPARE_EARLIER_PLUSARGS := +async_reset
COMPARE_MASKS :=
else ifeq ($(COMPARE_WITH),1.2)
COMPARE_COMMIT = $(R12_COMMIT)
COMPARE_EARLIER_PATCH :=
COMPARE_PACING_PATCH := tests/cases/release_pacing/release_1.2.patch
COMPARE_EARLIER_PLUSARGS := +mask_unseen +async_reset
COMPARE_MASKS := --mask-read 07:00000010
else
$(if $(filter compare-release,$(MAKECMDGOALS)),$(error COMPARE_WITH is 2.2 or 1.2))
endif
# Four simulations side by side on two threads each
COMPARE_JOBS := 4
COMPARE_SIM_THREADS := 2

compare-release:
	@test -n "$(COMPARE_RUNS)" || { echo "$(DESIGN_JSON) lists no bench runs"; exit 1; }
	@test -n "$(COMPARE_PERIOD)" || { echo "$(DESIGN_JSON) gives no clock period"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL"; exit 1; }
	rm -rf $(COMPARE_OUT)
	mkdir -p $(addsuffix /logs,$(COMPARE_TREES))
	cp --parents $(RTL_FILES) $(COMPARE_OUT)/main/
	cp -r sim $(COMPARE_OUT)/main/
	cp $(DESIGN_JSON) $(COMPARE_OUT)/main/design.json
	git archive $(COMPARE_COMMIT) design.json rtl sim $(COMPARE_EARLIER_PATCH) | tar -x -C $(COMPARE_OUT)/release-$(COMPARE_WITH)
	$(if $(COMPARE_EARLIER_PATCH),patch -d $(COMPARE_OUT)/release-$(COMPARE_WITH) -p1 --no-backup-if-mismatch < $(COMPARE_OUT)/release-$(COMPARE_WITH)/$(COMPARE_EARLIER_PATCH))
	patch -d $(COMPARE_OUT)/release-$(COMPARE_WITH) -p1 --no-backup-if-mismatch < $(COMPARE_PACING_PATCH)
	$(if $(COMPARE_PATCH),patch -d $(COMPARE_OUT)/main -p1 < $(abspath $(COMPARE_PATCH)))
	@for tree in $(COMPARE_TREES); do \
		python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' \
			$$tree > $$tree/sources.txt || exit 1; \
		printf '%s\n' $$tree/sim/*.sv $(BENCH_FILES) tests/compare/transfer_log.sv >> $$tree/sources.txt; \
	done
	$(MAKE) --no-print-directory -j $(COMPARE_JOBS) DESIGN=$(DESIGN) $(COMPARE_LOGS)
	python3 scripts/compare_release.py $(COMPARE_MASKS) $(DESIGN_JSON) main=$(COMPARE_OUT)/main/logs \
		$(COMPARE_WITH)=$(COMPARE_OUT)/release-$(COMPARE_WITH)/logs

# One run for the comparison, TREE/logs/TEST_SEED.log. A run that fails keeps its log, and the comparison
# judges it.
$(COMPARE_OUT)/%.log: override SIM_THREADS := $(COMPARE_SIM_THREADS)
$(COMPARE_OUT)/release-$(COMPARE_WITH)/logs/%.log: COMPARE_PLUSARGS = $(COMPARE_EARLIER_PLUSARGS)
$(COMPARE_OUT)/%.log:
	$(call SIM_LIST,dpp_tb transfer_log,$(lastword $(subst _, ,$*)),$(COMPARE_OUT)/$(firstword $(subst /, ,$*))/sources.txt,$(CLOCK_GATE_MODEL)) \
		+test=$(firstword $(subst _, ,$(notdir $*))) +seed=$(lastword $(subst _, ,$*)) $(COMPARE_PLUSARGS) \
		+period_ns=$(COMPARE_PERIOD) > $@ 2>&1 || echo "simulator exit status $$?" >> $@

# Reset from an unknown state on the RTL of the design's top, then random traffic
XCHECK_OUT := $(WORK)/xcheck
XCHECK_SEED ?= 1
XCHECK_FILES ?= $(RTL_FILES)
XCHECK_TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')

xcheck:
	@test -n "$(XCHECK_FILES)" || { echo "no RTL for the reset check"; exit 1; }
	@mkdir -p $(XCHECK_OUT)
	printf '%s\n' $(XCHECK_FILES) sim/*.sv tests/xcheck/reset_xcheck_tb.sv > $(XCHECK_OUT)/sources.txt
	$(call SIM_LIST,reset_xcheck_tb,$(XCHECK_SEED),$(XCHECK_OUT)/sources.txt,$(CLOCK_GATE_MODEL)) \
		+define+XCHECK_TOP=$(XCHECK_TOP) > $(XCHECK_OUT)/sim.log 2>&1 || { tail -20 $(XCHECK_OUT)/sim.log; exit 1; }
	@grep -q '^PASS' $(XCHECK_OUT)/sim.log || { tail -20 $(XCHECK_OUT)/sim.log; echo "the reset check did not finish"; exit 1; }
	@grep -E '^(both resets|PASS)' $(XCHECK_OUT)/sim.log

# Scan shift through every chain of a netlist with the chains stitched. Until there is a final netlist,
# give the placed one: make scan-sim SCAN_NETLIST=build/scan/3_place.v
SCAN_OUT := $(WORK)/scan
SCAN_NETLIST ?= $(FINAL)/$(DESIGN).v
SCAN_MODELS = $(CELL_MODELS) $(SCAN_OUT)/cells_L.v $(SCAN_OUT)/cells_SL.v

scan-sim: $(SCAN_NETLIST) $(SCAN_OUT)/cells_L.v $(SCAN_OUT)/cells_SL.v
	rm -f $(SCAN_OUT)/scan_chains.svh
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN_OUT)/scan_chains.svh
	echo '`define SCAN_TOP $(DESIGN)' >> $(SCAN_OUT)/scan_chains.svh
	printf '%s\n' sim/*.sv $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_OUT)/sources.txt
	$(call SIM_GATES,scan_shift_tb,1,$(SCAN_OUT)/sources.txt,$(SCAN_MODELS),$(SCAN_OUT)) \
		> $(SCAN_OUT)/sim.log 2>&1 || { tail -20 $(SCAN_OUT)/sim.log; exit 1; }
	@grep -q '^PASS' $(SCAN_OUT)/sim.log || { tail -20 $(SCAN_OUT)/sim.log; echo "the scan shift run did not finish"; exit 1; }
	@grep -E '^([0-9]+ chains|PASS)' $(SCAN_OUT)/sim.log

$(SCAN_OUT)/cells_%.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	sed -E 's/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$*/' $(CELL_MODELS) > $@

$(SCAN_OUT)/3_place.v: $(RESULTS)/3_place.odb
	@mkdir -p $(@D)
	$(FLOW_RUN) RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl RUN_LOG_NAME_STEM=3_place_verilog \
		ODB_FILE=$(abspath $<) VERILOG_FILE=$(abspath $@)

# Power of the final layout at TT, from the layout tool's own report, on the activity of bench runs
# simulated on the final netlist without delays. The sign-off figure comes from the workload run alone.
# The other runs access the macros at other rates. POWER_RUNS lists TEST:SEED, any run of design.json.
# The runs are simulated and the clock is timed at POWER_PERIOD in ns, design.json's period unless given:
# The SRAMs' fixed estimate comes from POWER_LIMITS. make power-runs POWER_PERIOD=0.868
# POWER_OUT=build/power_runs_0.868 POWER_LIMITS=build/r12/signoff/dpp.limits.toml gives the power at release
# 1.2's clock with release 1.2's estimate of the SRAMs at that clock.
POWER_OUT ?= $(WORK)/power_runs
POWER_PERIOD ?= $(DESIGN_PERIOD)
POWER_LIMITS ?= signoff/$(DESIGN).limits.toml
POWER_RUNS ?= workload:1 panel:2 rotation:3 steps:4
POWER_NETLIST ?= $(FINAL)/$(DESIGN).v
POWER_LAYOUT ?= $(ECO_RESULTS)/6_final.odb
POWER_SDC ?= $(ECO_RESULTS)/6_final.sdc
POWER_SPEF ?= $(FINAL)/$(DESIGN).spef
POWER_SCOPE := dpp_tb.dut
POWER_NAMES = $(subst :,_,$(POWER_RUNS))
# Two simulations side by side on two threads each, then each report on four
POWER_JOBS := 2
POWER_SIM_THREADS := 2
POWER_CORES := 4

.PHONY: power-runs
power-runs:
	@test -n "$(POWER_PERIOD)" || { echo "no clock period for the power runs"; exit 1; }
	@for file in $(POWER_NETLIST) $(POWER_LAYOUT) $(POWER_SDC) $(POWER_SPEF); do \
		test -f $$file || { echo "no $$file"; exit 1; }; \
	done
	$(MAKE) --no-print-directory -j $(POWER_JOBS) $(addprefix $(POWER_OUT)/,$(addsuffix .saif,$(POWER_NAMES)))
	@status=0; for run in $(POWER_NAMES); do \
		$(FLOW_RUN) NUM_CORES=$(POWER_CORES) RUN_SCRIPT=$(abspath scripts/power_report.tcl) \
			RUN_LOG_NAME_STEM=$${run}_power LOG_DIR=$(abspath $(POWER_OUT)) POWER_RUN=$$run \
			ACTIVITY=$(abspath $(POWER_OUT))/$$run.saif ACTIVITY_SCOPE=$(subst .,/,$(POWER_SCOPE)) \
			LAYOUT=$(abspath $(POWER_LAYOUT)) SPEF=$(abspath $(POWER_SPEF)) CONSTRAINTS=$(abspath $(POWER_SDC)) \
			TABLE=$(abspath $(POWER_OUT))/$$run.power.tsv MACRO_TABLE=$(abspath $(POWER_OUT))/$$run.macros.tsv \
			PERIOD_NS=$(POWER_PERIOD) \
			> /dev/null 2>&1 || status=1; \
		grep -E '^(power_report.tcl: [0-9]|Error)' $(POWER_OUT)/$${run}_power.log; \
	done; \
	python3 scripts/power_table.py $(POWER_OUT) $(POWER_NAMES) --limits $(POWER_LIMITS) \
		--table $(POWER_OUT)/power_runs.tsv || status=1; \
	if [ $$status -ne 0 ]; then echo "power-runs: FAIL"; fi; exit $$status

# One bench run on the netlist, named TEST_SEED. The bench holds the scan inputs at 0 throughout, as
# the sign-off's gate simulation does.
$(POWER_OUT)/%.saif: override SIM_THREADS := $(POWER_SIM_THREADS)
$(POWER_OUT)/%.saif: $(POWER_NETLIST) $(SCAN_OUT)/cells_L.v $(SCAN_OUT)/cells_SL.v $(BENCH_FILES)
	@mkdir -p $(@D)
	printf '%s\n' sim/*.sv $(POWER_NETLIST) $(BENCH_FILES) > $(POWER_OUT)/$*.sources.txt
	$(call SIM_GATES,dpp_tb,$(lastword $(subst _, ,$*)),$(POWER_OUT)/$*.sources.txt,$(SCAN_MODELS)) $(BENCH_DEFINES) \
		$(call SIM_ACTIVITY,$@.new,$(POWER_SCOPE)) +test=$(firstword $(subst _, ,$*)) +seed=$(lastword $(subst _, ,$*)) \
		+period_ns=$(POWER_PERIOD) > $(POWER_OUT)/$*_sim.log 2>&1 || { grep -m 3 -E 'ERROR|Error' $(POWER_OUT)/$*_sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_OUT)/$*_sim.log || { tail -5 $(POWER_OUT)/$*_sim.log; exit 1; }
	@grep -q '^run .* period $(shell printf %.3f $(POWER_PERIOD)) ns' $(POWER_OUT)/$*_sim.log || \
		{ echo "$*: the run's clock is not $(POWER_PERIOD) ns"; exit 1; }
	@grep -E '^run ' $(POWER_OUT)/$*_sim.log
	mv $@.new $@

# Utilization, SLVT share, outline, pin edges and routing layers of a layout
layout-report:
	@test -f "$(DEF)" || { echo "no layout $(DEF); give DEF=FILE"; exit 1; }
	python3 scripts/layout_report.py $(DEF) $(FLOW_CONFIG)

# Spare islands of a layout by unit and kind, their share of the cells and the core, and the largest
# distance from a cell to the nearest island. It reads a placed DEF as well as the final one.
SPARE_OUT := $(WORK)/spare_report

spare-report:
	@test -f "$(DEF)" || { echo "no layout $(DEF); give DEF=FILE"; exit 1; }
	python3 scripts/spare_report.py $(DEF) $(FLOW_CONFIG) --out $(SPARE_OUT) $(if $(SPARES_USED),--used $(SPARES_USED))

# The spare report on four broken copies of DEF, each of which it must refuse: no spares at all, an
# island without its second NAND2, an island whose XOR2 has another master, and no island in the output
# stage's region. DEF must have spares, or there is nothing to break.
SPARE_BROKEN := $(SPARE_OUT)/broken

spare-report-broken:
	@test -f "$(DEF)" || { echo "no layout $(DEF); give DEF=FILE"; exit 1; }
	@mkdir -p $(SPARE_BROKEN)
	awk '/^COMPONENTS /{inside=1} /^END COMPONENTS/{inside=0} inside && /^ *- spare_/{removed++; next} 1; \
		END{print "removed " removed + 0 " spare cells" > "/dev/stderr"; exit !removed}' $(DEF) > $(SPARE_BROKEN)/no_spares.def
	awk '/^COMPONENTS /{inside=1} /^END COMPONENTS/{inside=0} \
		inside && !done && /^ *- spare_[a-z_]+_[0-9]+_nand2_1 /{done=1; print "removed " $$2 > "/dev/stderr"; next} 1; \
		END{exit !done}' $(DEF) > $(SPARE_BROKEN)/missing_cell.def
	awk '/^COMPONENTS /{inside=1} /^END COMPONENTS/{inside=0} \
		inside && !done && /^ *- spare_[a-z_]+_[0-9]+_xor2 XOR2x1_ASAP7_75t_R /{done=1; sub(/XOR2x1_/, "XOR2x2_"); \
		print "changed " $$2 " to " $$3 > "/dev/stderr"} 1; \
		END{exit !done}' $(DEF) > $(SPARE_BROKEN)/wrong_master.def
	awk '/^COMPONENTS /{inside=1} /^END COMPONENTS/{inside=0} inside && /^ *- spare_out_/{removed++; next} 1; \
		END{print "removed " removed + 0 " spare cells of out" > "/dev/stderr"; exit !removed}' $(DEF) > $(SPARE_BROKEN)/bare_unit.def
	@status=0; for case in no_spares missing_cell wrong_master bare_unit; do \
		echo "== $$case"; \
		if python3 scripts/spare_report.py $(SPARE_BROKEN)/$$case.def $(FLOW_CONFIG) --out $(SPARE_BROKEN)/$$case; then \
			echo "spare-report-broken: $$case passed, but it must fail"; status=1; \
		else \
			echo "spare-report-broken: $$case failed, as it must"; \
		fi; \
	done; \
	echo "== used_not_spare"; \
	printf 'spare_blend_0_flop\nu_blend.clip_set$$_SDFF_PP0_\n' > $(SPARE_BROKEN)/used_not_spare.txt; \
	if python3 scripts/spare_report.py $(DEF) $(FLOW_CONFIG) --out $(SPARE_BROKEN)/used_not_spare \
		--used $(SPARE_BROKEN)/used_not_spare.txt; then \
		echo "spare-report-broken: used_not_spare passed, but it must fail"; status=1; \
	else \
		echo "spare-report-broken: used_not_spare failed, as it must"; \
	fi; rm -f $(SPARE_BROKEN)/*.def; exit $$status

# Clock skew and insertion delay at both corners, each in a session of its own, on the final layout and
# its extraction. With SKEW_SPEF= the parasitics are estimated from placement (CORNER in a file name
# stands for the corner).
SKEW_OUT := $(WORK)/skew
SKEW_SPEF ?= $(FINAL)/$(DESIGN).spef

skew:
	@test -f "$(LAYOUT)" || { echo "no layout $(LAYOUT); give ODB=FILE or DEF=FILE"; exit 1; }
	@mkdir -p $(SKEW_OUT)
	@status=0; for corner in slow fast; do \
		$(FLOW_RUN) RUN_SCRIPT=$(abspath scripts/clock_skew.tcl) RUN_LOG_NAME_STEM=$$corner \
			LOG_DIR=$(abspath $(SKEW_OUT)) TIMING_CORNER=$$corner LAYOUT=$(abspath $(LAYOUT)) \
			SPEF=$(call corner_spef,$(SKEW_SPEF)) > /dev/null 2>&1 || status=1; \
		grep -E '^(clock_skew.tcl|Clock pins|flops|macros|clock gates|Error)| (setup|hold) skew$$' $(SKEW_OUT)/$$corner.log; \
	done; exit $$status

# Worst slack of the pipe enable and coefficient broadcast endpoints, of the clock gates' enables and of the
# SRAM inputs at both corners, on the final netlist
# with the parasitics of the sign-off run. Without them, give the layout and no SPEF, and the parasitics
# are estimated from placement: make flat-timing FLAT_LAYOUT=FILE FLAT_SPEF=
FLAT_OUT := $(WORK)/flat_timing
FLAT_NETLIST ?= $(FINAL)/$(DESIGN).v
FLAT_SPEF ?= $(SIGNOFF_OUT)/parasitics/SIGNOFF_CORNER.spef
FLAT_LAYOUT ?=
FLAT_DESIGN = $(if $(FLAT_LAYOUT),LAYOUT=$(abspath $(FLAT_LAYOUT)),NETLIST=$(abspath $(FLAT_NETLIST)))
# Register patterns (Tcl regular expressions) of the two sets, empty for the script's own
FLAT_ENABLE ?=
FLAT_COEFFICIENT ?=

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/slow.tsv $(FLAT_OUT)/fast.tsv
	@status=0; for corner in slow fast; do \
		signoff_corner=$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi); \
		$(FLOW_RUN) RUN_SCRIPT=$(abspath scripts/flat_timing.tcl) RUN_LOG_NAME_STEM=$$corner \
			LOG_DIR=$(abspath $(FLAT_OUT)) TIMING_CORNER=$$corner $(FLAT_DESIGN) SPEF=$(call corner_spef,$(FLAT_SPEF)) \
			ENABLE_REGISTERS='$(FLAT_ENABLE)' COEFFICIENT_REGISTERS='$(FLAT_COEFFICIENT)' \
			TABLE=$(abspath $(FLAT_OUT))/$$corner.tsv > /dev/null 2>&1 || status=1; \
		grep -E '^(flat_timing.tcl|Error)' $(FLAT_OUT)/$$corner.log; \
	done; \
	[ $$(cat $(FLAT_OUT)/slow.tsv $(FLAT_OUT)/fast.tsv 2> /dev/null | wc -l) -eq 10 ] || status=1; \
	cat $(FLAT_OUT)/slow.tsv $(FLAT_OUT)/fast.tsv 2> /dev/null | awk -F '\t' \
		'BEGIN { printf "%-24s %-6s %6s %11s %10s\n", "Endpoints", "Corner", "Count", "Setup (ps)", "Hold (ps)" } \
		{ printf "%-24s %-6s %6d %11.1f %10.1f\n", $$1, $$2, $$3, $$4, $$6; \
			ends = ends sprintf("%s at %s: worst setup %s, worst hold %s\n", $$1, $$2, $$5, $$7) } \
		END { printf "\n%s", ends }'; \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL"; fi; exit $$status

# Hold buffers of a netlist by the endpoints they serve and the stage that put them in, and the hold slack
# behind them at both corners in both modes with the sign-off run's parasitics. The stages are told apart by
# the netlists after the tree and after global route.
HOLD_OUT := $(WORK)/hold
HOLD_NETLIST ?= $(FINAL)/$(DESIGN).v
HOLD_SPEF ?= $(SIGNOFF_OUT)/parasitics/SIGNOFF_CORNER.spef
HOLD_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef $(addsuffix .lef,$(MACROS)))

.PHONY: hold-buffers hold-slack
hold-buffers: $(HOLD_OUT)/4_cts.v $(HOLD_OUT)/5_1_grt.v
	@test -f "$(HOLD_NETLIST)" || { echo "no netlist $(HOLD_NETLIST)"; exit 1; }
	python3 scripts/hold_buffers.py $(HOLD_NETLIST) --lef $(HOLD_LEFS) --stage "after the tree=$(HOLD_OUT)/4_cts.v" \
		--stage "global route=$(HOLD_OUT)/5_1_grt.v" --last ECO --table $(HOLD_OUT)/hold_buffers.tsv

hold-slack: hold-buffers
	@status=0; for mode in func shift; do for corner in slow fast; do \
		signoff_corner=$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi); \
		$(FLOW_RUN) RUN_SCRIPT=$(abspath scripts/hold_slack.tcl) RUN_LOG_NAME_STEM=$${mode}_$$corner \
			LOG_DIR=$(abspath $(HOLD_OUT)) TIMING_MODE=$$mode TIMING_CORNER=$$corner NETLIST=$(abspath $(HOLD_NETLIST)) \
			SPEF=$(call corner_spef,$(HOLD_SPEF)) BUFFERS=$(abspath $(HOLD_OUT)/hold_buffers.tsv) \
			TABLE=$(abspath $(HOLD_OUT))/slack_$${mode}_$$corner.tsv > /dev/null 2>&1 || status=1; \
		grep -A6 -E '^(hold_slack.tcl|Error)' $(HOLD_OUT)/$${mode}_$$corner.log; \
	done; done; exit $$status

$(HOLD_OUT)/%.v: $(RESULTS)/%.odb
	@mkdir -p $(@D)
	$(FLOW_RUN) RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl RUN_LOG_NAME_STEM=$*_verilog \
		ODB_FILE=$(abspath $<) VERILOG_FILE=$(abspath $@)

# Each macro's clock enable covers its accesses, for every input sequence from the second cycle on, proved
# by induction on the rotation buffer and on the vertical filter (tests/formal)
FORMAL_OUT := build/formal

.PHONY: prove-enables
prove-enables:
	@mkdir -p $(FORMAL_OUT)
	@status=0; for unit in rotbuf vfilter; do \
		(cd tests/formal && sby -f -d $(abspath $(FORMAL_OUT))/$$unit $${unit}_enables.sby) > $(FORMAL_OUT)/$$unit.log 2>&1 || status=1; \
		grep -q 'DONE (PASS' $(FORMAL_OUT)/$$unit.log || status=1; \
		grep -E 'summary: +(successful|failed)|DONE' $(FORMAL_OUT)/$$unit.log | sed -E "s/^SBY [0-9:]+ \[[^]]*\]/$$unit:/"; \
	done; \
	if [ $$status -ne 0 ]; then echo "prove-enables: FAIL"; fi; exit $$status

# Mutant 108 of the control set, pass_taps of the sequencer loaded on every enabled cycle, against the design
# by induction on the sequencer and vertical filter together (tests/formal/mutant108.sby). MUTANT108_TASK=control
# runs the same miter on a mutant whose change reaches the ports and expects FAIL, and reach covers a filtered
# column and the two tap fields apart.
MUTANT108_TASK := prove

.PHONY: prove-mutant108
prove-mutant108:
	@mkdir -p $(FORMAL_OUT)
	@run=$(abspath $(FORMAL_OUT))/mutant108_$(MUTANT108_TASK); start=$$(date +%s); \
	(cd tests/formal && timeout 1800 sby -f -d $$run mutant108.sby $(MUTANT108_TASK)) > $$run.log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	result=$$(sed -nE 's/.*DONE \(([A-Z]+), rc=[0-9]+\).*/\1/p' $$run.log | tail -n 1); \
	expected=$$(if [ $(MUTANT108_TASK) = control ]; then echo FAIL; else echo PASS; fi); \
	engine=$$(sed -nE 's/.*summary: engine_0 \(([^)]*)\).*/\1/p' $$run.log | head -n 1); \
	method=$$(sed -nE 's/.*summary: +(successful proof by [a-z-]+|failed assertion [^ ]+ at +step [0-9]+).*/\1/p' $$run.log | head -n 1); \
	depth=$$(sed -nE 's/^depth ([0-9]+)/\1/p' $$run/config.sby 2>/dev/null); \
	echo "prove-mutant108 $(MUTANT108_TASK): $${result:-ERROR} (expected $$expected), $$engine, depth $$depth, $${method:+$$method, }$$seconds s"; \
	test "$$result" = "$$expected"

# Release 1.2's final layout, rebuilt from its own commit in a folder of its own. It was the start of the
# sign-off's frozen check for release 2.0, which held it to release 1.2's ports and pin order.
R12_COMMIT := 2f00342
R12_TREE := build/r12
R12_DEF := $(R12_TREE)/build/flow/final/dpp.def

.PHONY: release-1.2
release-1.2: $(R12_DEF)

$(R12_DEF):
	rm -rf $(R12_TREE)
	mkdir -p $(R12_TREE)
	git archive $(R12_COMMIT) | tar -x -C $(R12_TREE)
	$(MAKE) --no-print-directory -C $(R12_TREE) eco > $(R12_TREE).log 2>&1 || { tail -20 $(R12_TREE).log; exit 1; }

# Release 2.0's final layout, rebuilt the same way. It is the start of the sign-off's frozen check, which
# holds release 2.1 to its ports, pins, pin order and outline.
R20_COMMIT := 0b5c54f
R20_TREE := build/r20
R20_DEF := $(R20_TREE)/build/flow/final/dpp.def

.PHONY: release-2.0
release-2.0: $(R20_DEF)

$(R20_DEF):
	rm -rf $(R20_TREE)
	mkdir -p $(R20_TREE)
	git archive $(R20_COMMIT) | tar -x -C $(R20_TREE)
	$(MAKE) --no-print-directory -C $(R20_TREE) eco > $(R20_TREE).log 2>&1 || { tail -20 $(R20_TREE).log; exit 1; }

# The main line's dpp against release 2.2's RTL, which is release 2.1's RTL at release 2.2's commit with that
# commit's eco/rtl.patch applied: the equivalence checker proves the main line's synthesized netlist of dpp
# equal to it, with the synthesis stages as hints. The main line asserts its reset on clock edges, and
# release 2.2 cleared the synchronizer and the four handshake registers asynchronously, so
# EQUIV_RELEASE_RESET_PATCH makes exactly that change in release 2.2's copy first. Release 2.2 paces the
# base stream only after a held frame start and the main line from every frame start, so
# EQUIV_RELEASE_PACING_PATCH makes that change as well, and the proof covers everything else. With either
# patch left out (EQUIV_RELEASE_RESET_PATCH= or EQUIV_RELEASE_PACING_PATCH=) the proof fails.
# EQUIV_RELEASE_PATCH=FILE plants a further difference in release 2.2's copy (patch -p1), so that the
# proof is seen to fail.
EQUIV_RELEASE_OUT := build/equiv_release
EQUIV_RELEASE_TREE := $(EQUIV_RELEASE_OUT)/release-2.2
EQUIV_RELEASE_RESET_PATCH ?= tests/cases/equiv_release/reset_on_clock_edges.patch
EQUIV_RELEASE_PACING_PATCH ?= tests/cases/release_pacing/release_2.2.patch
EQUIV_RELEASE_PATCH ?=

.PHONY: equiv-release
equiv-release: $(SYNTH_OUT)/$(DESIGN).v
	@test "$(DESIGN)" = dpp || { echo "equiv-release compares dpp, not $(DESIGN)"; exit 1; }
	rm -rf $(EQUIV_RELEASE_OUT)
	mkdir -p $(EQUIV_RELEASE_TREE)
	git archive $(R22_COMMIT) design.json rtl eco/rtl.patch | tar -x -C $(EQUIV_RELEASE_TREE)
	patch -d $(EQUIV_RELEASE_TREE) -p1 --no-backup-if-mismatch --quiet < $(EQUIV_RELEASE_TREE)/eco/rtl.patch
	$(if $(EQUIV_RELEASE_RESET_PATCH),patch -d $(EQUIV_RELEASE_TREE) -p1 --no-backup-if-mismatch < $(abspath $(EQUIV_RELEASE_RESET_PATCH)))
	$(if $(EQUIV_RELEASE_PACING_PATCH),patch -d $(EQUIV_RELEASE_TREE) -p1 --no-backup-if-mismatch < $(abspath $(EQUIV_RELEASE_PACING_PATCH)))
	$(if $(EQUIV_RELEASE_PATCH),patch -d $(EQUIV_RELEASE_TREE) -p1 --no-backup-if-mismatch < $(abspath $(EQUIV_RELEASE_PATCH)))
	python3 scripts/remove_ports.py $(SYNTH_OUT)/dpp.v $(EQUIV_RELEASE_OUT)/dpp.v scan_out
	$(EQUIV) $(EQUIV_RELEASE_OUT)/proof dpp '$(MACROS)' $(EQUIV_RELEASE_OUT)/dpp.v $(SYNTH_OUT)/stages \
		$$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(EQUIV_RELEASE_TREE))

# Release 2.2's final layout, rebuilt from its own commit: release 2.1's layout with the metal-only change
# of STATUS[4] (unseen) on its spare cells. The edit file, the RTL, bench and model patches, the sign-off
# configuration dpp-2.2 and its timing models stay in that commit's eco/. Its sign-off configuration's lock
# check fails there, since the lock now also holds dpp1088's limits, so the rebuild is judged by its final
# DEF and GDS against the record.
R22_COMMIT := 16e0568
R22_TREE := build/r22
R22_DEF := $(R22_TREE)/build/r22/final/dpp.def
R22_DEF_MD5 := 6e0988e0

.PHONY: release-2.2
release-2.2: $(R22_DEF)
	@md5=$$(md5sum $(R22_DEF) | cut -c1-8); echo "release 2.2 final DEF md5 $$md5, record $(R22_DEF_MD5)"; \
	test "$$md5" = "$(R22_DEF_MD5)"

$(R22_DEF):
	rm -rf $(R22_TREE)
	mkdir -p $(R22_TREE)
	git archive $(R22_COMMIT) | tar -x -C $(R22_TREE)
	$(MAKE) --no-print-directory -C $(R22_TREE) r22-metal > $(R22_TREE).log 2>&1 || { tail -20 $(R22_TREE).log; exit 1; }

# Digest of the final layout's base: the DEF's components and the GDS layers below V1. A metal-only
# change is drawn on a layout rebuilt from the release's commit, so it checks that rebuild against the
# digest committed at the release before it edits anything. Both targets read the files as they stand.
BASE_DIGEST ?= views/dpp_base.digest
DIGEST_DEF ?= $(FINAL)/$(DESIGN).def
DIGEST_GDS ?= $(FINAL)/$(DESIGN).gds
DIGEST_TEST_OUT := build/base_digest_test

.PHONY: base-digest base-digest-check base-digest-test
base-digest:
	python3 scripts/base_digest.py write $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).gds $(BASE_DIGEST)

base-digest-check:
	python3 scripts/base_digest.py check $(DIGEST_DEF) $(DIGEST_GDS) $(BASE_DIGEST)

# The check against a digest of the same layout, then with one standard cell moved by one site in a copy
# of the DEF, then in a copy of the GDS, then with the GDS missing. A moved cell must fail as a
# difference (exit 1) and a missing file as an error (exit 2).
base-digest-test:
	@rm -rf $(DIGEST_TEST_OUT)
	@mkdir -p $(DIGEST_TEST_OUT)
	python3 scripts/base_digest.py write $(DIGEST_DEF) $(DIGEST_GDS) $(DIGEST_TEST_OUT)/dpp_base.digest
	python3 scripts/move_cell.py $(DIGEST_DEF) $(DIGEST_GDS) $(DIGEST_TEST_OUT)/moved.def $(DIGEST_TEST_OUT)/moved.gds
	@status=0; \
	for case in "0 unchanged $(DIGEST_DEF) $(DIGEST_GDS)" \
		"1 moved-in-DEF $(DIGEST_TEST_OUT)/moved.def $(DIGEST_GDS)" \
		"1 moved-in-GDS $(DIGEST_DEF) $(DIGEST_TEST_OUT)/moved.gds" \
		"2 missing-GDS $(DIGEST_DEF) $(DIGEST_TEST_OUT)/missing.gds"; do \
		set -- $$case; \
		echo "== $$2: $$3 $$4"; \
		python3 scripts/base_digest.py check $$3 $$4 $(DIGEST_TEST_OUT)/dpp_base.digest; result=$$?; \
		if [ $$result -eq $$1 ]; then echo "$$2: exit $$result as expected"; \
		else echo "$$2: exit $$result, expected $$1"; status=1; fi; \
	done; \
	rm -f $(DIGEST_TEST_OUT)/moved.def $(DIGEST_TEST_OUT)/moved.gds; \
	if [ $$status -ne 0 ]; then echo "base-digest-test: FAIL"; else echo "base-digest-test: PASS"; fi; exit $$status

# Sign-off of the design on its own layout: the sign-off command on signoff/DESIGN.toml, then our own
# checks. Every check runs, and the target fails if any of them fails. flat-timing and handoff-check read the
# parasitics of the sign-off run, so they come after it. Not run in CI. The sign-off command has a line of
# its own, so that make -n only prints it.
# lef-compare holds dpp's abstract to release 2.0's, and dpp1088 has no earlier abstract to compare with.
SIGNOFF_CHECKS = gated-reset xcheck scan-sim layout-report spare-report skew flat-timing handoff-check \
	$(if $(filter dpp,$(DESIGN)),lef-compare)
SIGNOFF_FAILED := build/signoff/failed.txt
# Cores of the sign-off command, pinned so that runs repeat; SIGNOFF_ARGS=--record writes runs/signoff.csv
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff/$(DESIGN)

.PHONY: signoff
signoff: $(FINAL)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(if $(filter dpp,$(DESIGN)),$(R20_DEF))
	@mkdir -p $(dir $(SIGNOFF_FAILED))
	@rm -f $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || echo sign-off >> $(SIGNOFF_FAILED)
	@for check in $(SIGNOFF_CHECKS); do \
		echo "== make $$check"; \
		$(MAKE) --no-print-directory $$check || echo $$check >> $(SIGNOFF_FAILED); \
	done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: FAIL ($$(tr '\n' ' ' < $(SIGNOFF_FAILED)))"; exit 1; fi
	@echo "make signoff: no check failed; the sign-off verdict above says whether the block is signed off"

# Everything that continuous integration runs
.PHONY: ci
ci:
	scripts/ci.sh
