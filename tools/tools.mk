# The team's tools: synthesis gatesyn, layout laypnr, simulation poppy, equivalence eqcheck

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
POPPY ?= poppy
EQCHECK ?= eqcheck

# Versions, part of every stage's content hash
TOOL_VERSIONS = $(shell $(GATESYN) --version; $(LAYPNR) --version)

# Synthesis: $(SYNTH) DESIGN_JSON OUT_DIR
SYNTH = $(GATESYN) tools/synth.tcl

# Layout: the flow's make, with laypnr in place of openroad, on the design's settings (FLOW_CONFIG) with
# results under FLOW_OUT, both of which the Makefile sets for each design.
# laypnr's tree builder spends skew on setup slack unless -max_skew bounds it. CTS_ARGS replaces the
# flow's own tree options, so the buffer list is given again, as one list; both values come from
# flow/common.mk.
LAYPNR_CTS_ARGS = -buf_list {$$(CTS_BUF_LIST)} -max_skew $$(DPP_CLOCK_SKEW)
# laypnr's hold repair also pads ends that meet the margin narrowly. -hold_missed_only stops that in the
# repair after the tree, at global route and in the ECO round, which the flow's scripts call with
# HOLD_REPAIR_ARGS. After the tree it took the hold buffers from 5,076 to 2,846, and at global route from
# 3,892 to 1,601 on the same tree.
LAYPNR_HOLD_ARGS = -hold_missed_only
# After the tree, -skip_last_gasp as well. In release 2.0 the repair's last gasp (RSZ-9940) answered a
# 1.2 ps miss on placement parasitics, left by hold repair, by resizing 9,802 cells (7,607 of them to a
# lower Vt, SLVT 7.6% to 13.8%), while routing gains 20 ps or more on those estimates and the ECO round
# keeps its own 15 ps margin on the extracted wires.
LAYPNR_POST_CTS_ARGS = $(LAYPNR_HOLD_ARGS) -skip_last_gasp
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_OUT)) \
	OPENROAD_EXE=$(LAYPNR) CTS_ARGS='$(LAYPNR_CTS_ARGS)' HOLD_REPAIR_ARGS='$(LAYPNR_HOLD_ARGS)' \
	POST_CTS_REPAIR_ARGS='$(LAYPNR_POST_CTS_ARGS)'

# A script of our own in the flow's setting: $(FLOW_RUN) RUN_SCRIPT=FILE RUN_LOG_NAME_STEM=NAME
FLOW_RUN = $(FLOW_MAKE) run

# Messages of a constraint that names nothing, from synthesis and from layout
UNMATCHED_NAMES = SDC-002\]|STA-[0-9]+\].* not found

# Simulation: $(SIM) -f FILES.f --top TB --seed N, and Verilator builds through $(VERILATE)
SIM = $(POPPY) sim
VERILATE = $(POPPY) verilate

# Four-state run of a source list, one file a line: $(call SIM_LIST,TOPS,SEED,LIST,CELL_MODELS,INCLUDE_DIRS).
# Cell model files are libraries, whose modules are taken only where a design instantiates them.
SIM_THREADS ?= 2
SIM_LIST = $(SIM) -f $(3) $(addprefix -v ,$(4)) $(addprefix +incdir+,$(5)) $(addprefix --top ,$(1)) --seed $(2) \
	--timescale 1ns/1ps --threads $(SIM_THREADS)
# The same for a netlist, with the cells' delays and timing checks off
SIM_GATES = $(SIM_LIST) -nospecify
# Activity of a run as SAIF, under one scope given with dots: $(call SIM_ACTIVITY,FILE,SCOPE). The file
# lists the scope's nets and the ports of its macros, never the pins of a kit cell.
SIM_ACTIVITY = --activity $(1) --activity-scope $(2)

# Equivalence with the RTL: $(EQUIV) FOLDER TOP 'MACROS' NETLIST STAGES RTL_FILES, where STAGES is the
# folder of synthesis stages that guides the proof
EQUIV = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/equiv.sh
