NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/rfseq.toml
BUILD := build/flow
STAMPS := $(BUILD)/stamps

comma := ,
space := $(subst ,, )

# design sources from design.json
design_field = $(shell python3 -c 'import json, sys; value = json.load(open("$(DESIGN_JSON)")).get("$(1)") or ""; print(" ".join(value) if isinstance(value, list) else value)')
DESIGN_TOP := rfseq
RTL_FILES = $(call design_field,files)
RTL_INCLUDE = $(call design_field,inc)
RTL_DEFINES = $(call design_field,defines)
TAPS ?=
SYNTH_PARAMETERS = $(if $(TAPS),TAPS=$(TAPS))
SYNTH_DIR ?= $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v

# kit views, the SRAM as run-time copies
SC_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
VIEWS := $(BUILD)/views
SRAM_LEF := $(VIEWS)/$(SRAM).lef
SRAM_LIB := $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
SYNTH_LIBS = $(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
LEF_FILES = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(CELL_LEF) $(SRAM_LEF)
SYNTH_DONT_USE = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
FLOW_SDC := constraints/rfseq_flow.sdc

include tools/flow.mk
include tools/fix.mk

# ORFS stages
ORFS_WORK := $(abspath $(BUILD)/orfs)
RESULTS := $(ORFS_WORK)/results/sky130hd/rfseq/base
LOGS := $(ORFS_WORK)/logs/sky130hd/rfseq/base
REPORTS := $(ORFS_WORK)/reports/sky130hd/rfseq/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) VIEWS_DIR=$(abspath $(VIEWS)) NUM_CORES=$(NUM_CORES) $(ORFS_TOOLS)
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.tcl flow/scan_map.tcl flow/scan_swap.tcl flow/macros.tcl \
	flow/channels.tcl flow/tapcell.tcl flow/pdn.tcl flow/supply_pins.tcl flow/supply_checks.tcl flow/pins.tcl flow/constraint_checks.tcl
PLACE_INPUTS := flow/config.mk flow/pins.tcl flow/release_channels.tcl flow/scan_stitch.tcl flow/spares.tcl flow/place_checks.tcl flow/constraint_checks.tcl flow/supply_checks.tcl
PLACED_DEF := $(RESULTS)/3_place.def
CTS_INPUTS := flow/config.mk $(ESTIMATES_TCL) flow/macro_pins.tcl flow/clock_leaves.tcl flow/cts_repair.tcl flow/host_latency.tcl \
	flow/port_buffers.tcl $(FLOW_SDC)
GRT_INPUTS := flow/config.mk flow/macro_pins.tcl flow/global_route.tcl flow/antennas.tcl flow/port_buffers.tcl
ROUTE_INPUTS := flow/config.mk $(ROUTE_TCL) flow/host_latency.tcl
FINISH_INPUTS := flow/config.mk flow/gds_pins.py
FINAL_GDS := $(BUILD)/final/rfseq.gds
# chain lengths as the spare cells left them
SCAN_LOG := $(LOGS)/3_3_place_gp.log

# a stage runs again when the content of its inputs changes: each stamp holds their hashes and is
# rewritten only when they differ
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo 'settings: $(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# settings given on make's command line, as the layout stages' stamps hold them: sorted, since make
# hands them to each sub-make in the reverse order (so that with two or more of them every other level
# read as changed and built the layout again), and without SIGNOFF_ARGS, which only the sign-off reads
FLOW_OVERRIDES = $(sort $(filter-out SIGNOFF_ARGS=%,$(MAKEOVERRIDES)))

# a name in the constraints that matches nothing, or a failed step, stops the flow
define check_logs
	@! grep -H -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)|\[ERROR' $(1)
endef

# wall time of each stage, in build/flow/stage_times.txt
define start_clock
	@mkdir -p $(STAMPS) && date +%s > $(STAMPS)/$(1).start
endef
define stop_clock
	@echo "$$(date -u +%FT%TZ) $(1) $$(( $$(date +%s) - $$(cat $(STAMPS)/$(1).start) )) s" >> $(BUILD)/stage_times.txt
endef

.PHONY: mute-picture all ci function synth floorplan place cts grt route finish handoff equivalence equivalence-synth early \
	check-floorplan check-clocks check-clocks-fails power-sources picture scan-shift four-state hold-buffers \
	hold-buffers-cts check-floorplan-routed check-clocks-routed test-checks signoff eco eco-changes hold-buffers-eco \
	check-clocks-qual equivalence-eco scan-shift-routed scan-shift-eco sram-activity sram-gating sram-gating-fails gate-enables \
	worst-paths worst-paths-qual eco-violators spare-report spare-report-placed spare-report-qual mute-source mute-synth mute-fix equivalence-mute equivalence-mute-base \
	equivalence-mute-qual handoff-mute mute-checks-base mute-checks-qual scan-shift-mute-base \
	scan-shift-mute-qual FORCE
all: handoff

# the landing checks: sources and bench, the flow through global placement and what holds it
ci: function place equivalence early check-floorplan spare-report-placed scan-shift four-state test-checks mute-bench \
	mute-bench-fails

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES)

synth: $(NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
finish: $(FINAL_GDS)

$(STAMPS)/views.sum: FORCE
	$(call stamp,flow/sram_views.py $(SRAM_DIR)/lef/$(SRAM).lef $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib)

$(SRAM_LIB) $(SRAM_LEF) &: $(STAMPS)/views.sum
	python3 flow/sram_views.py --lef $(SRAM_DIR)/lef/$(SRAM).lef --lib $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib --out $(VIEWS)

$(STAMPS)/synth$(subst /,_,$(SYNTH_DIR)).sum: FORCE | $(SRAM_LIB) $(SRAM_LEF)
	@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) is missing"; exit 1; }
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/flow.mk $(SRAM_LIB) $(SRAM_LEF),$(SYNTH_PARAMETERS))

$(NETLIST): $(STAMPS)/synth$(subst /,_,$(SYNTH_DIR)).sum
	$(call start_clock,synthesis_$(notdir $(SYNTH_DIR)))
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_PARAMETERS))
	$(call stop_clock,synthesis_$(notdir $(SYNTH_DIR)))

$(STAMPS)/floorplan.sum: FORCE | $(NETLIST)
	$(call stamp,$(NETLIST) $(FLOW_SDC) $(FLOORPLAN_INPUTS) tools/flow.mk $(SRAM_LIB) $(SRAM_LEF),$(FLOW_OVERRIDES))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) && mkdir -p $(RESULTS)
	rm -f $(foreach stage,place cts grt route finish,$(STAMPS)/$(stage).sum)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(call start_clock,floorplan)
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan
	$(call stop_clock,floorplan)
	$(call check_logs,$(LOGS)/1_*.log $(LOGS)/2_*.log)

$(STAMPS)/place.sum: FORCE | $(RESULTS)/2_floorplan.odb
	$(call stamp,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(PLACE_INPUTS) tools/flow.mk,$(FLOW_OVERRIDES))

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(call start_clock,placement)
	$(ORFS) do-place
	$(call stop_clock,placement)
	$(call check_logs,$(LOGS)/3_*.log)

$(STAMPS)/cts.sum: FORCE | $(RESULTS)/3_place.odb
	$(call stamp,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(CTS_INPUTS) tools/flow.mk,$(FLOW_OVERRIDES))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(call start_clock,clock_tree)
	$(ORFS) do-cts
	$(call stop_clock,clock_tree)
	$(call check_logs,$(LOGS)/4_*.log)

$(STAMPS)/grt.sum: FORCE | $(RESULTS)/4_cts.odb
	$(call stamp,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(GRT_INPUTS) tools/flow.mk,$(FLOW_OVERRIDES))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum
	$(call start_clock,global_route)
	$(ORFS) do-5_1_grt
	$(call stop_clock,global_route)
	$(call check_logs,$(LOGS)/5_1_*.log)

$(STAMPS)/route.sum: FORCE | $(RESULTS)/5_1_grt.odb
	$(call stamp,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(ROUTE_INPUTS) tools/flow.mk,$(FLOW_OVERRIDES))

$(RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(call start_clock,detailed_route)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stop_clock,detailed_route)
	$(call check_logs,$(LOGS)/5_2_*.log $(LOGS)/5_3_*.log)

# final database, DEF, netlist and GDS; the GDS gets its pin shapes on the drawing datatype too
$(STAMPS)/finish.sum: FORCE | $(RESULTS)/5_route.odb
	$(call stamp,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(FINISH_INPUTS) tools/flow.mk,$(FLOW_OVERRIDES))

$(FINAL_GDS): $(STAMPS)/finish.sum
	$(call start_clock,finish)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	$(call stop_clock,finish)
	$(call check_logs,$(LOGS)/6_report.log)
	@mkdir -p $(@D)
	python3 flow/gds_pins.py --in $(RESULTS)/6_final.gds --out $@
	cp $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(@D)/
	cp $(NETLIST) $(@D)/rfseq_synth.v

# hand-off views: the timing model and parasitics of each corner come from a session of their own, against
# the functional SDC without its driving cells, which a parent's own drivers replace
HANDOFF := build/handoff
FINAL_ODB := $(RESULTS)/6_final.odb
CORNER_RC_ss_100C_1v60 := max
CORNER_RC_tt_025C_1v80 := nom
CORNER_RC_ff_n40C_1v95 := min
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_FILES := $(HANDOFF)/rfseq.gds $(HANDOFF)/rfseq.lef $(HANDOFF)/rfseq.v $(HANDOFF)/rfseq.def $(HANDOFF)/rfseq.odb \
	$(HANDOFF)/rfseq_func.sdc $(HANDOFF)/rfseq_shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rfseq_$(corner).lib $(HANDOFF)/rfseq_$(corner).spef)

$(HANDOFF)/rfseq.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/rfseq.v $(HANDOFF)/rfseq.def $(HANDOFF)/rfseq.odb &: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.v $(HANDOFF)/rfseq.v
	cp $(RESULTS)/6_final.def $(HANDOFF)/rfseq.def
	cp $(RESULTS)/6_final.odb $(HANDOFF)/rfseq.odb

$(HANDOFF)/rfseq_%.sdc: constraints/rfseq_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/views.sdc: constraints/rfseq_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/rfseq.lef: $(HANDOFF)/rfseq_ss_100C_1v60.lib

$(HANDOFF)/rfseq_%.lib $(HANDOFF)/rfseq_%.spef: $(FINAL_GDS) $(HANDOFF)/views.sdc flow/views.tcl
	DATABASE=$(FINAL_ODB) CORNER=$* VIEWS_SDC=$(HANDOFF)/views.sdc OUT_DIR=$(HANDOFF) \
		CORNER_LIBS='$(SC_DIR)/lib/sky130_fd_sc_hd__$*.lib $(SRAM_LIB)' \
		RC_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(CORNER_RC_$*).calibre \
		$(if $(filter ss_100C_1v60,$*),ABSTRACT=$(HANDOFF)/rfseq.lef) \
		$(LAYOUT_RUN) flow/views.tcl > $(HANDOFF)/views_$*.log 2>&1 || { tail -20 $(HANDOFF)/views_$*.log; exit 1; }
	$(call check_logs,$(HANDOFF)/views_$*.log)

# qualification revision: a timing ECO on the routed base. The first pass repairs transition and setup at the
# slow corner, the second hold at the fast one; each routes and extracts its own rounds.
ECO := build/eco
ECO_FINAL := $(ECO)/final
ECO_RESULTS := $(ORFS_WORK)/results/sky130hd/rfseq/qual
ECO_GDS := $(ECO_FINAL)/rfseq.gds
ECO_INPUTS := eco/eco.tcl eco/coupled_nets.tcl $(ECO_REPAIR) constraints/rfseq_func.sdc constraints/rfseq_qual_func.sdc
ECO_COUNTS := $(ECO_FINAL)/touched_instances.tsv
RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
FILL_MASTERS := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# the repair aims under the transition limit by the margin that eco/eco.tcl explains; the coupled pass
# takes the nets that the sign-off's kind of extraction still reads within 5% of the 1.0 ns limit
COUPLED_THRESHOLD := 0.95
COUPLED_TRANSITION := 0.60
ECO_SETTINGS := ECO_ROUNDS=6 SETUP_MARGIN=0.1 REPAIR_TRANSITION=0.85

# $(1) pass, $(2) start database, $(3) corner, $(4) rules, $(5) hold margin, $(6) further repair options,
# $(7) further settings
define eco_pass
	@mkdir -p $(ECO)/$(1)
	START_DATABASE=$(2) OUT_DIR=$(ECO)/$(1) QUAL_SDC=constraints/rfseq_qual_func.sdc \
		CORNER_LIBS='$(SC_DIR)/lib/sky130_fd_sc_hd__$(3).lib $(SRAM_LIB)' RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.$(4).calibre \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd FILL_CELLS='$(FILL_MASTERS)' $(ECO_SETTINGS) \
		HOLD_MARGIN=$(5) ECO_ARGS='$(6)' ECO_REPAIR=$(ECO_REPAIR) ESTIMATES_TCL=$(ESTIMATES_TCL) DONT_USE_CELLS='$(SYNTH_DONT_USE)' NUM_CORES=$(NUM_CORES) \
		$(7) $(LAYOUT_RUN) eco/eco.tcl > $(ECO)/$(1)/eco.log 2>&1 || { tail -20 $(ECO)/$(1)/eco.log; exit 1; }
	$(call check_logs,$(ECO)/$(1)/eco.log)
endef

# the sign-off's extraction of the slow pass's layout, by the open tool: nets near the transition limit
define coupled_nets
	@mkdir -p $(ECO)/coupled
	LEF_FILES='$(LEF_FILES)' LIB_FILES='$(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)' \
		DEF_FILE=$(1) SDC_FILE=constraints/rfseq_qual_func.sdc RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
		NET_THRESHOLD=$(COUPLED_THRESHOLD) NET_LIST=$(ECO)/coupled/nets.txt \
		openroad -no_init -exit eco/coupled_nets.tcl > $(ECO)/coupled/nets.log 2>&1 || { tail -20 $(ECO)/coupled/nets.log; exit 1; }
	$(call check_logs,$(ECO)/coupled/nets.log)
	grep '^coupled nets' $(ECO)/coupled/nets.log
endef

eco: $(ECO_GDS)

$(STAMPS)/eco.sum: FORCE | $(FINAL_GDS)
	$(call stamp,$(FINAL_ODB) $(ECO_INPUTS) tools/flow.mk,$(ECO_SETTINGS) $(COUPLED_THRESHOLD) $(COUPLED_TRANSITION) $(FLOW_OVERRIDES))

$(ECO_GDS): $(STAMPS)/eco.sum
	rm -rf $(ECO) $(ECO_RESULTS) $(ORFS_WORK)/logs/sky130hd/rfseq/qual
	mkdir -p $(ECO_FINAL) $(ECO_RESULTS) $(ORFS_WORK)/logs/sky130hd/rfseq/qual
	$(call start_clock,eco)
	$(call eco_pass,slow,$(FINAL_ODB),ss_100C_1v60,max,0.0,)
	$(call coupled_nets,$(ECO)/slow/6_final.def)
	$(call eco_pass,coupled,$(ECO)/slow/6_final.odb,ss_100C_1v60,max,0.0,-skip_hold,NET_LIST=$(ECO)/coupled/nets.txt REPAIR_TRANSITION=$(COUPLED_TRANSITION))
	$(call eco_pass,fast,$(ECO)/coupled/6_final.odb,ff_n40C_1v95,min,0.02,-skip_design)
	cp $(ECO)/fast/6_final.odb $(ECO)/fast/6_final.def $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=qual do-gds
	$(call stop_clock,eco)
	python3 flow/gds_pins.py --in $(ECO_RESULTS)/6_final.gds --out $@
	cp $(ECO)/fast/6_final.odb $(ECO)/fast/6_final.def $(ECO)/fast/6_final.v $(ECO_FINAL)/

# instances touched by the ECO, macros and supply wiring against the base, and the hold buffer share
eco-changes: $(ECO_GDS)
	python3 scripts/check_eco_changes.py --base $(BUILD)/final/6_final.def --eco $(ECO_FINAL)/6_final.def \
		--lef $(CELL_LEF) --lef $(SRAM_LEF) --counts $(ECO_COUNTS) --spares 'spare_*'

hold-buffers-eco: $(ECO_GDS)
	python3 scripts/check_hold_buffers.py --def $(ECO_FINAL)/6_final.def --lef $(CELL_LEF) --lef $(SRAM_LEF)

# the ECO's starting list: nets over their transition limit, held nets included, and hold ends under zero,
# on the routed base with the qualification SDC of each mode at the slow and the fast corner. The target
# fails where a list cannot be made, never on its length. The ECO must repair every net on the slow corner's
# lists, so a case analysis named in their case column must be lifted in its repair, and a clock net there
# stops the ECO, because the clock network is frozen. It builds nothing, and % stands for the corner in
# VIOLATORS_SPEF and VIOLATORS_LIBS and for the mode in VIOLATORS_SDC.
VIOLATORS ?= build/eco_violators
VIOLATORS_DEF ?= $(RESULTS)/6_final.def
VIOLATORS_SPEF ?= $(HANDOFF)/rfseq_%.spef
VIOLATORS_SDC ?= constraints/rfseq_qual_%.sdc
VIOLATORS_LEFS ?= $(LEF_FILES)
VIOLATORS_LIBS ?= $(SC_DIR)/lib/sky130_fd_sc_hd__%.lib $(SRAM_LIB)
VIOLATORS_MODES ?= func shift
VIOLATORS_CORNERS ?= ss_100C_1v60 ff_n40C_1v95

# $(1) mode, $(2) corner
define violators
	LEF_FILES='$(VIOLATORS_LEFS)' LIB_FILES='$(subst %,$(2),$(VIOLATORS_LIBS))' DEF_FILE=$(VIOLATORS_DEF) \
		SDC_FILE=$(subst %,$(1),$(VIOLATORS_SDC)) SPEF_FILE=$(subst %,$(2),$(VIOLATORS_SPEF)) \
		REPORT=$(VIOLATORS)/$(1)_$(2).txt $(LAYOUT_RUN) eco/violators.tcl > $(VIOLATORS)/$(1)_$(2).log 2>&1 \
		|| { tail -20 $(VIOLATORS)/$(1)_$(2).log; exit 1; }
	$(call check_logs,$(VIOLATORS)/$(1)_$(2).log)

endef

eco-violators:
	rm -rf $(VIOLATORS) && mkdir -p $(VIOLATORS)
	$(foreach mode,$(VIOLATORS_MODES),$(foreach corner,$(VIOLATORS_CORNERS),$(call violators,$(mode),$(corner))))
	grep -H -E '^(pins|nets) over|^hold ends' $(VIOLATORS)/*.txt

# the qualification revision's views, written alike; its SDC files carry the base's lines with their own after
HANDOFF_QUAL := $(HANDOFF)/qual
HANDOFF_QUAL_FILES := $(HANDOFF_QUAL)/rfseq.gds $(HANDOFF_QUAL)/rfseq.lef $(HANDOFF_QUAL)/rfseq.v $(HANDOFF_QUAL)/rfseq.def \
	$(HANDOFF_QUAL)/rfseq.odb $(HANDOFF_QUAL)/rfseq_qual_func.sdc $(HANDOFF_QUAL)/rfseq_qual_shift.sdc \
	$(HANDOFF_QUAL)/touched_instances.tsv \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_QUAL)/rfseq_$(corner).lib $(HANDOFF_QUAL)/rfseq_$(corner).spef)

$(HANDOFF_QUAL)/rfseq.gds: $(ECO_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_QUAL)/rfseq.v $(HANDOFF_QUAL)/rfseq.def $(HANDOFF_QUAL)/rfseq.odb &: $(ECO_GDS)
	@mkdir -p $(@D)
	cp $(ECO_FINAL)/6_final.v $(HANDOFF_QUAL)/rfseq.v
	cp $(ECO_FINAL)/6_final.def $(HANDOFF_QUAL)/rfseq.def
	cp $(ECO_FINAL)/6_final.odb $(HANDOFF_QUAL)/rfseq.odb

$(HANDOFF_QUAL)/touched_instances.tsv: $(ECO_GDS)
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory eco-changes
	cp $(ECO_COUNTS) $@

$(HANDOFF_QUAL)/rfseq_qual_%.sdc: constraints/rfseq_%.sdc constraints/rfseq_qual_%.sdc
	@mkdir -p $(@D)
	{ cat constraints/rfseq_$*.sdc; grep -v '^source \[file join' constraints/rfseq_qual_$*.sdc; } > $@

$(HANDOFF_QUAL)/views.sdc: $(HANDOFF_QUAL)/rfseq_qual_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_QUAL)/rfseq.lef: $(HANDOFF_QUAL)/rfseq_ss_100C_1v60.lib

$(HANDOFF_QUAL)/rfseq_%.lib $(HANDOFF_QUAL)/rfseq_%.spef: $(ECO_GDS) $(HANDOFF_QUAL)/views.sdc flow/views.tcl
	DATABASE=$(ECO_FINAL)/6_final.odb CORNER=$* VIEWS_SDC=$(HANDOFF_QUAL)/views.sdc OUT_DIR=$(HANDOFF_QUAL) \
		CORNER_LIBS='$(SC_DIR)/lib/sky130_fd_sc_hd__$*.lib $(SRAM_LIB)' \
		RC_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(CORNER_RC_$*).calibre \
		$(if $(filter ss_100C_1v60,$*),ABSTRACT=$(HANDOFF_QUAL)/rfseq.lef) \
		$(LAYOUT_RUN) flow/views.tcl > $(HANDOFF_QUAL)/views_$*.log 2>&1 || { tail -20 $(HANDOFF_QUAL)/views_$*.log; exit 1; }
	$(call check_logs,$(HANDOFF_QUAL)/views_$*.log)

handoff: $(HANDOFF_FILES) $(HANDOFF_QUAL_FILES)

# the feed points of [power] in the sign-off configuration, from the final DEF
power-sources:
	python3 flow/power_sources.py --def $(RESULTS)/6_final.def

# equivalence of the placed (default) or synthesized netlist with the RTL
$(BUILD)/equivalence/place/placed.v: $(RESULTS)/3_place.odb
	@mkdir -p $(@D)
	$(call write_layout_netlist,$<,$@)

equivalence: $(BUILD)/equivalence/place/placed.v
	$(call equivalence_check,$(BUILD)/equivalence/place/run,$<,$(SYNTH_DIR)/stages)

equivalence-synth: $(NETLIST)
	$(call equivalence_check,$(BUILD)/equivalence/synth,$<,$(SYNTH_DIR)/stages)


early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

check-floorplan: $(RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
		--lef $(CELL_LEF) --lef $(SRAM_LEF)

# clock latency and skew after the tree. 0.5 ns is the sign-off's allowance around the mean for the port
# registers of a block with macros, which the specification applies at the ports and the tree keeps at every
# register; 0.25 ns is the skew that the specification allows between the two clock ports.
# It reads the tree's DEF with placement estimates, or a routed DEF and its SPEF (CLOCK_DEF, CLOCK_SPEF),
# and builds nothing, so that its variables leave the stage stamps alone.
SKEW_LIMIT ?= 0.5
DOMAIN_LIMIT ?= 0.25
CLOCK_DEF ?= $(RESULTS)/4_cts.def
CLOCK_SPEF ?=
check-clocks:
	LEF_FILES='$(LEF_FILES)' LIB_FILES='$(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)' \
		DEF_FILE=$(CLOCK_DEF) SDC_FILE=constraints/rfseq_func.sdc RC_FILE=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
		SPEF_FILE=$(CLOCK_SPEF) REPORT=$(BUILD)/clock_report.txt SKEW_LIMIT=$(SKEW_LIMIT) DOMAIN_LIMIT=$(DOMAIN_LIMIT) \
		openroad -no_init -exit scripts/clock_report.tcl > $(BUILD)/clock_report.log 2>&1 \
		|| { tail -30 $(BUILD)/clock_report.log; exit 1; }
	cat $(BUILD)/clock_report.txt

# the same report must fail under the deliberately tight limits of the test case
check-clocks-fails:
	! $(MAKE) --no-print-directory check-clocks $$(grep -v '^#' tests/cases/clock_report/tight_limits.env)
	grep 'limits exceeded' $(BUILD)/clock_report.log

# worst setup path of each mode at the slow corner, worst hold path and ten worst hold endpoints at the fast
# corner, one session per mode and corner on a routed DEF with its SPEF. Like check-clocks it builds nothing.
WORST_DEF ?= $(RESULTS)/6_final.def
WORST_SPEF_DIR ?= $(HANDOFF)
WORST_SDC_func ?= constraints/rfseq_func.sdc
WORST_SDC_shift ?= constraints/rfseq_shift.sdc
WORST_OUT ?= $(BUILD)/worst_paths/base
WORST_SESSIONS := func_setup shift_setup func_hold shift_hold

# $(1) mode, $(2) corner, $(3) check
define worst_session
	LEF_FILES='$(LEF_FILES)' LIB_FILES='$(SC_DIR)/lib/sky130_fd_sc_hd__$(2).lib $(SRAM_LIB)' DEF_FILE=$(WORST_DEF) \
		SPEF_FILE=$(WORST_SPEF_DIR)/rfseq_$(2).spef SDC_FILE=$(WORST_SDC_$(1)) MODE=$(1) CORNER=$(2) CHECK=$(3) \
		REPORT=$(WORST_OUT)/$(1)_$(3).txt $(LAYOUT_RUN) scripts/worst_paths.tcl \
		> $(WORST_OUT)/$(1)_$(3).log 2>&1 || { tail -20 $(WORST_OUT)/$(1)_$(3).log; exit 1; }
	$(call check_logs,$(WORST_OUT)/$(1)_$(3).log)
endef

worst-paths worst-paths-qual:
	rm -rf $(WORST_OUT) && mkdir -p $(WORST_OUT)
	$(call worst_session,func,ss_100C_1v60,setup)
	$(call worst_session,shift,ss_100C_1v60,setup)
	$(call worst_session,func,ff_n40C_1v95,hold)
	$(call worst_session,shift,ff_n40C_1v95,hold)
	for session in $(WORST_SESSIONS); do \
		test -s $(WORST_OUT)/$$session.txt || { echo "worst paths: no $$session section"; exit 1; }; \
	done
	cat $(foreach session,$(WORST_SESSIONS),$(WORST_OUT)/$(session).txt) > $(WORST_OUT)/worst_paths.txt

worst-paths-qual: WORST_DEF = $(ECO_FINAL)/6_final.def
worst-paths-qual: WORST_SPEF_DIR = $(HANDOFF_QUAL)
worst-paths-qual: WORST_SDC_func = constraints/rfseq_qual_func.sdc
worst-paths-qual: WORST_SDC_shift = constraints/rfseq_qual_shift.sdc
worst-paths-qual: WORST_OUT = $(BUILD)/worst_paths/qual

# the README's picture: the base revision with the mute, the fix's nets drawn over it
mute-picture: doc/layout_mute.png
doc/layout_mute.png: $(MUTE_FIX)/base/rfseq.gds scripts/mute_picture.tcl
	LEF_FILES='$(LEF_FILES)' DEF_FILE=$(MUTE_FIX)/base/6_final.def NETS_FILE=$(MUTE_FIX)/base/nets_changed.txt \
		WORK_DIR=$(MUTE_FIX)/base IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/mute_picture.tcl > $(MUTE_FIX)/base/picture.log 2>&1 \
		|| { tail -20 $(MUTE_FIX)/base/picture.log; exit 1; }

picture: $(BUILD)/place.png
$(BUILD)/place.png: $(RESULTS)/3_place.odb
	LEF_FILES='$(LEF_FILES)' DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/layout_picture.tcl > $(BUILD)/place_png.log 2>&1 || { tail -20 $(BUILD)/place_png.log; exit 1; }

# the project's own checks beside sign-off: scan shift, four-state outputs, hold buffer share
CHECKS ?= build/checks
SCAN_DATABASE ?= $(RESULTS)/3_place.odb
SCAN_NETLIST ?= $(CHECKS)/scan/netlist.v
FOUR_STATE_RTL ?= $(RTL_FILES)

$(CHECKS)/scan/netlist.v: $(SCAN_DATABASE)
	@mkdir -p $(@D)
	$(call write_layout_netlist,$<,$@)

$(CHECKS)/scan_routed/netlist.v: $(FINAL_GDS)
	@mkdir -p $(@D)
	$(call write_layout_netlist,$(RESULTS)/6_final.odb,$@)

scan-shift: $(SCAN_NETLIST)
	$(call scan_shift,$(CHECKS)/scan/run,$<,$(SCAN_LOG))

four-state:
	$(call four_state,$(CHECKS)/four_state,$(FOUR_STATE_RTL))

hold-buffers: $(FINAL_GDS)
	python3 scripts/check_hold_buffers.py --def $(RESULTS)/6_final.def --lef $(CELL_LEF) --lef $(SRAM_LEF)

hold-buffers-cts: $(RESULTS)/4_cts.odb
	python3 scripts/check_hold_buffers.py --def $(RESULTS)/4_cts.def --lef $(CELL_LEF) --lef $(SRAM_LEF)

check-floorplan-routed: $(FINAL_GDS)
	python3 scripts/check_floorplan.py --def $(RESULTS)/6_final.def --config flow/config.mk \
		--lef $(CELL_LEF) --lef $(SRAM_LEF)

check-clocks-routed: $(HANDOFF)/rfseq_ss_100C_1v60.spef
	$(MAKE) --no-print-directory check-clocks CLOCK_DEF=$(RESULTS)/6_final.def CLOCK_SPEF=$<

$(CHECKS)/scan_eco/netlist.v: $(ECO_GDS)
	@mkdir -p $(@D)
	cp $(ECO_FINAL)/6_final.v $@

check-clocks-qual: $(HANDOFF_QUAL)/rfseq_ss_100C_1v60.spef
	$(MAKE) --no-print-directory check-clocks CLOCK_DEF=$(ECO_FINAL)/6_final.def CLOCK_SPEF=$<

equivalence-eco: $(ECO_GDS)
	$(call equivalence_check,$(BUILD)/equivalence/eco,$(ECO_FINAL)/6_final.v,$(SYNTH_DIR)/stages)

# clocked cycles of each SRAM port under the gating rule, counted in the bench's workload run on the RTL
# (runs/11_sram_clock_gating.rst)
sram-activity:
	rm -rf $(BUILD)/sram_activity && mkdir -p $(BUILD)/sram_activity && ln -s $(CURDIR)/tests $(BUILD)/sram_activity/tests
	cd $(BUILD)/sram_activity && $(SIM) $(SIM_MODELS) $(addprefix $(CURDIR)/,$(RTL_FILES)) $(CURDIR)/tb/rfseq_tb.sv \
		$(CURDIR)/tb/sram_activity.sv --top rfseq_tb +test=workload > sim.log 2>&1; \
	status=$$?; grep -E '^(BENCH|ACTIVITY)' sim.log; test $$status -eq 0 && grep -q '^BENCH PASS' sim.log

# the SRAM wrapper's clock gates alone, on the RTL and on a copy whose gates open in the selected cycle only
SRAM_GATING_ARGS ?=
SRAM_GATING_BAD := $(BUILD)/sram_gating_bad

# $(1) work folder, $(2) folder of the wrapper's sources
define sram_gating
	rm -rf $(1) && mkdir -p $(1)
	cd $(1) && $(SIM) $(SIM_MODELS) $(abspath $(2))/rfseq_clock_gate.sv $(abspath $(2))/rfseq_sram.sv \
		$(CURDIR)/tb/sram_gating_tb.sv --top sram_gating_tb $(SRAM_GATING_ARGS) > sim.log 2>&1; echo $$? > status
	grep -E '^(seed|port [01]:|resets|shift|writes|ERROR|SRAM GATING)' $(1)/sim.log
endef

sram-gating:
	$(call sram_gating,$(BUILD)/sram_gating,rtl)
	test $$(cat $(BUILD)/sram_gating/status) -eq 0 && grep -q '^SRAM GATING PASS' $(BUILD)/sram_gating/sim.log

# passes only when the bench ran and caught a macro clock that stopped
sram-gating-fails:
	rm -rf $(SRAM_GATING_BAD) && mkdir -p $(SRAM_GATING_BAD)
	cp -r rtl $(SRAM_GATING_BAD)/rtl
	patch -p1 -d $(SRAM_GATING_BAD) -i $(CURDIR)/tests/cases/sram_gating/selected_cycle_only.patch
	$(call sram_gating,$(SRAM_GATING_BAD)/run,$(SRAM_GATING_BAD)/rtl)
	test $$(cat $(SRAM_GATING_BAD)/run/status) -ne 0 && grep -q '^SRAM GATING FAIL' $(SRAM_GATING_BAD)/run/sim.log && \
		grep -q '^ERROR port [01] clock stopped' $(SRAM_GATING_BAD)/run/sim.log

# setup of the SRAM ports' clock-gate enables on the placed layout, before the tree is built
gate-enables: $(RESULTS)/3_place.odb
	@mkdir -p $(BUILD)/gate_enables
	LEF_FILES='$(LEF_FILES)' LIB_FILES='$(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)' \
		DEF_FILE=$(PLACED_DEF) SDC_FILE=constraints/rfseq_func.sdc RC_FILE=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
		REPORT=$(BUILD)/gate_enables/report.txt openroad -no_init -exit scripts/gate_enable_paths.tcl \
		> $(BUILD)/gate_enables/log.txt 2>&1 || { tail -20 $(BUILD)/gate_enables/log.txt; exit 1; }
	cat $(BUILD)/gate_enables/report.txt

# spare cells against the list that placement writes of them: kinds, area, reach and the checks of their
# connections, with a map of the groups. Like check-clocks it reads the layout and builds nothing.
SPARES ?= build/spares
SPARE_LIST ?= $(RESULTS)/spare_cells.tsv

# $(1) DEF, $(2) output folder
define spare_report
	rm -rf $(2) && mkdir -p $(2)
	LEF_FILES='$(LEF_FILES)' LIB_FILES='$(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)' \
		DEF_FILE=$(1) SDC_FILE=constraints/rfseq_func.sdc SPARE_LIST=$(SPARE_LIST) \
		REPORT=$(2)/report.txt MAP=$(2)/groups.tsv \
		openroad -no_init -exit scripts/spare_report.tcl > $(2)/report.log 2>&1 || { tail -30 $(2)/report.log; exit 1; }
	$(call check_logs,$(2)/report.log)
	LEF_FILES='$(LEF_FILES)' DEF_FILE=$(1) MAP=$(2)/groups.tsv IMAGE_FILE=$(abspath $(2))/spares.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/spare_map.tcl > $(2)/map.log 2>&1 \
		|| { tail -20 $(2)/map.log; exit 1; }
	cat $(2)/report.txt
endef

spare-report: $(FINAL_GDS)
	$(call spare_report,$(RESULTS)/6_final.def,$(SPARES)/routed)

spare-report-placed: $(RESULTS)/3_place.odb
	$(call spare_report,$(PLACED_DEF),$(SPARES)/placed)

spare-report-qual: $(ECO_GDS)
	$(call spare_report,$(ECO_FINAL)/6_final.def,$(SPARES)/qual)

# channel mute (release 1.3): the sources of release 1.2 with the patches of eco/mute applied, in a copy
# whose design.json names the patched files; the fix's configurations and checks read that copy
MUTE := build/mute
MUTE_PATCHES := $(sort $(wildcard eco/mute/*.patch))
MUTE_DESIGN := $(MUTE)/design.json
MUTE_NETLIST := $(MUTE)/synth/rfseq.v

$(STAMPS)/mute_source.sum: FORCE
	$(call stamp,design.json $(RTL_FILES) $(wildcard model/*.py) $(wildcard tests/cases/*.*) $(MUTE_PATCHES))

$(MUTE_DESIGN): $(STAMPS)/mute_source.sum
	rm -rf $(MUTE)/rtl $(MUTE)/model $(MUTE)/tests && mkdir -p $(MUTE)/tests
	cp -r rtl model $(MUTE)/
	cp -r tests/cases $(MUTE)/tests/
	for patch in $(MUTE_PATCHES); do patch -s -p1 -d $(MUTE) -i $(CURDIR)/$$patch || exit 1; done
	sed -e 's#"rtl/#"$(MUTE)/rtl/#' -e 's#"model/#"$(MUTE)/model/#' -e 's#"tests/cases"#"$(MUTE)/tests/cases"#' \
		design.json > $@

mute-source: $(MUTE_DESIGN)

include eco/mute_bench.mk eco/mute_checks.mk

# the same synthesis as the base, on the copy; targets that read the patched netlist depend on mute-synth
mute-synth: $(MUTE_DESIGN)
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(MUTE_DESIGN) SYNTH_DIR=$(MUTE)/synth

# the layout fix on each revision's routed database: the spares of eco/mute/spares.tsv are wired, only
# the changed nets are routed while every other net is held, and their wiring is spliced in. No cell is
# added, removed, resized or moved. The qualification revision starts after its ECO, which is not rerun.
MUTE_FIX := build/mute_fix
MUTE_LAYERS := met1-met4
# the new wiring keeps this far (um) from the nets of the qualification ECO's coupled list
MUTE_HALO := 1.0
MUTE_FIX_INPUTS := eco/mute/spares.tsv eco/mute/connect.tcl eco/mute/route.tcl eco/mute/splice.py eco/mute/finish.tcl \
	$(MUTE_ROUTE) tools/fix.mk flow/gds_pins.py

# $(1) revision, $(2) start DEF
define mute_fix
	rm -rf $(MUTE_FIX)/$(1) && mkdir -p $(MUTE_FIX)/$(1)
	LEF_FILES='$(LEF_FILES)' START_DEF=$(2) SPARE_LIST=eco/mute/spares.tsv CHANGED_NETS=$(MUTE_FIX)/$(1)/nets_changed.txt \
		SPARES_USED=$(MUTE_FIX)/$(1)/spares_used.tsv OUT_DEF=$(MUTE_FIX)/$(1)/connected.def \
		$(LAYOUT_RUN) eco/mute/connect.tcl > $(MUTE_FIX)/$(1)/connect.log 2>&1 || { tail -20 $(MUTE_FIX)/$(1)/connect.log; exit 1; }
	$(call check_logs,$(MUTE_FIX)/$(1)/connect.log)
	LEF_FILES='$(LEF_FILES)' CONNECTED_DEF=$(MUTE_FIX)/$(1)/connected.def CHANGED_NETS=$(MUTE_FIX)/$(1)/nets_changed.txt \
		FIX_LAYERS=$(MUTE_LAYERS) FIX_ROUTE=$(MUTE_ROUTE) OUT_DEF=$(MUTE_FIX)/$(1)/routed_scratch.def \
		KEEP_AWAY=$(ECO)/coupled/nets.txt KEEP_AWAY_HALO=$(MUTE_HALO) \
		$(LAYOUT_RUN) eco/mute/route.tcl > $(MUTE_FIX)/$(1)/route.log 2>&1 || { tail -20 $(MUTE_FIX)/$(1)/route.log; exit 1; }
	python3 eco/mute/splice.py --connected $(MUTE_FIX)/$(1)/connected.def --routed $(MUTE_FIX)/$(1)/routed_scratch.def \
		--changed $(MUTE_FIX)/$(1)/nets_changed.txt --start $(2) --out $(MUTE_FIX)/$(1)/6_final.def \
		--tech-lef $(firstword $(LEF_FILES)) --masks $(MUTE_FIX)/$(1)/masks_changed.txt
	LEF_FILES='$(LEF_FILES)' FIXED_DEF=$(MUTE_FIX)/$(1)/6_final.def OUT_DIR=$(MUTE_FIX)/$(1) \
		$(LAYOUT_RUN) eco/mute/finish.tcl > $(MUTE_FIX)/$(1)/finish.log 2>&1 || { tail -20 $(MUTE_FIX)/$(1)/finish.log; exit 1; }
	$(call check_logs,$(MUTE_FIX)/$(1)/finish.log)
	grep -q 'wiring faults 0$$' $(MUTE_FIX)/$(1)/finish.log
	grep -q 'Found 0 net violations' $(MUTE_FIX)/$(1)/finish.log
	rm -rf $(ORFS_WORK)/*/sky130hd/rfseq/mute_$(1)
	mkdir -p $(ORFS_WORK)/results/sky130hd/rfseq/mute_$(1) $(ORFS_WORK)/logs/sky130hd/rfseq/mute_$(1)
	cp $(MUTE_FIX)/$(1)/6_final.def $(MUTE_FIX)/$(1)/6_final.odb $(ORFS_WORK)/results/sky130hd/rfseq/mute_$(1)/
	$(ORFS) FLOW_VARIANT=mute_$(1) do-gds
	python3 flow/gds_pins.py --in $(ORFS_WORK)/results/sky130hd/rfseq/mute_$(1)/6_final.gds --out $(MUTE_FIX)/$(1)/rfseq.gds
	$(call write_layout_netlist,$(MUTE_FIX)/$(1)/6_final.odb,$(MUTE_FIX)/$(1)/netlist.v)
endef

$(STAMPS)/mute_fix_base.sum: FORCE | $(FINAL_GDS) $(ECO_GDS)
	$(call stamp,$(RESULTS)/6_final.def $(ECO)/coupled/nets.txt $(MUTE_FIX_INPUTS),$(MUTE_LAYERS) $(MUTE_HALO))

$(MUTE_FIX)/base/rfseq.gds: $(STAMPS)/mute_fix_base.sum
	$(call start_clock,mute_fix_base)
	$(call mute_fix,base,$(RESULTS)/6_final.def)
	$(call stop_clock,mute_fix_base)

$(STAMPS)/mute_fix_qual.sum: FORCE | $(ECO_GDS)
	$(call stamp,$(ECO_FINAL)/6_final.def $(ECO)/coupled/nets.txt $(MUTE_FIX_INPUTS),$(MUTE_LAYERS) $(MUTE_HALO))

$(MUTE_FIX)/qual/rfseq.gds: $(STAMPS)/mute_fix_qual.sum
	$(call start_clock,mute_fix_qual)
	$(call mute_fix,qual,$(ECO_FINAL)/6_final.def)
	$(call stop_clock,mute_fix_qual)

# the patched RTL's netlist, which both fixed revisions are compared with
$(MUTE_FIX)/rfseq_synth.v: mute-synth
	@mkdir -p $(@D)
	cmp -s $(MUTE_NETLIST) $@ || cp $(MUTE_NETLIST) $@

mute-fix: $(MUTE_FIX)/base/rfseq.gds $(MUTE_FIX)/qual/rfseq.gds $(MUTE_FIX)/rfseq_synth.v

# each fixed netlist against the patched RTL, with the reference written from the copy's design.json
equivalence-mute: mute-fix
	$(MAKE) --no-print-directory DESIGN_JSON=$(MUTE_DESIGN) equivalence-mute-base equivalence-mute-qual

equivalence-mute-base equivalence-mute-qual: equivalence-mute-%:
	$(call equivalence_check,$(BUILD)/equivalence/mute_$*,$(MUTE_FIX)/$*/netlist.v,$(MUTE)/synth/stages)

# hand-off views of the two fixed revisions, written as those of release 1.2, with the fix's lists:
# spares used, nets rerouted and masks changed
HANDOFF_MUTE_base := $(HANDOFF)/mute
HANDOFF_MUTE_qual := $(HANDOFF)/qual_mute
MUTE_SDC_base := constraints/rfseq_func.sdc constraints/rfseq_shift.sdc
MUTE_SDC_qual := $(HANDOFF_QUAL)/rfseq_qual_func.sdc $(HANDOFF_QUAL)/rfseq_qual_shift.sdc
MUTE_VIEWS_SDC_base := $(HANDOFF)/views.sdc
MUTE_VIEWS_SDC_qual := $(HANDOFF_QUAL)/views.sdc
mute_handoff_files = $(addprefix $(HANDOFF_MUTE_$(1))/,rfseq.gds rfseq.lef rfseq.v rfseq.def rfseq.odb spares_used.tsv \
	nets_rerouted.txt masks_changed.txt $(notdir $(MUTE_SDC_$(1))) $(foreach corner,$(HANDOFF_CORNERS),rfseq_$(corner).lib rfseq_$(corner).spef))

# $(1) revision
define mute_handoff
$(HANDOFF_MUTE_$(1))/rfseq.gds $(HANDOFF_MUTE_$(1))/rfseq.v $(HANDOFF_MUTE_$(1))/rfseq.def $(HANDOFF_MUTE_$(1))/rfseq.odb \
$(HANDOFF_MUTE_$(1))/spares_used.tsv $(HANDOFF_MUTE_$(1))/nets_rerouted.txt $(HANDOFF_MUTE_$(1))/masks_changed.txt &: \
		$(MUTE_FIX)/$(1)/rfseq.gds
	@mkdir -p $(HANDOFF_MUTE_$(1))
	cp $(MUTE_FIX)/$(1)/rfseq.gds $(MUTE_FIX)/$(1)/spares_used.tsv $(MUTE_FIX)/$(1)/masks_changed.txt $(HANDOFF_MUTE_$(1))/
	cp $(MUTE_FIX)/$(1)/netlist.v $(HANDOFF_MUTE_$(1))/rfseq.v
	cp $(MUTE_FIX)/$(1)/6_final.def $(HANDOFF_MUTE_$(1))/rfseq.def
	cp $(MUTE_FIX)/$(1)/6_final.odb $(HANDOFF_MUTE_$(1))/rfseq.odb
	cp $(MUTE_FIX)/$(1)/nets_changed.txt $(HANDOFF_MUTE_$(1))/nets_rerouted.txt

$(addprefix $(HANDOFF_MUTE_$(1))/,$(notdir $(MUTE_SDC_$(1)))): $(MUTE_SDC_$(1))
	@mkdir -p $(HANDOFF_MUTE_$(1))
	cp $(MUTE_SDC_$(1)) $(HANDOFF_MUTE_$(1))/

$(HANDOFF_MUTE_$(1))/rfseq.lef: $(HANDOFF_MUTE_$(1))/rfseq_ss_100C_1v60.lib

$(HANDOFF_MUTE_$(1))/rfseq_%.lib $(HANDOFF_MUTE_$(1))/rfseq_%.spef: $(MUTE_FIX)/$(1)/rfseq.gds $(MUTE_VIEWS_SDC_$(1)) flow/views.tcl
	@mkdir -p $(HANDOFF_MUTE_$(1))
	DATABASE=$(MUTE_FIX)/$(1)/6_final.odb CORNER=$$* VIEWS_SDC=$(MUTE_VIEWS_SDC_$(1)) OUT_DIR=$(HANDOFF_MUTE_$(1)) \
		CORNER_LIBS='$(SC_DIR)/lib/sky130_fd_sc_hd__$$*.lib $(SRAM_LIB)' \
		RC_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$$(CORNER_RC_$$*).calibre \
		$$(if $$(filter ss_100C_1v60,$$*),ABSTRACT=$(HANDOFF_MUTE_$(1))/rfseq.lef) \
		$(LAYOUT_RUN) flow/views.tcl > $(HANDOFF_MUTE_$(1))/views_$$*.log 2>&1 || { tail -20 $(HANDOFF_MUTE_$(1))/views_$$*.log; exit 1; }
	$$(call check_logs,$(HANDOFF_MUTE_$(1))/views_$$*.log)
endef

$(eval $(call mute_handoff,base))
$(eval $(call mute_handoff,qual))

handoff-mute: $(call mute_handoff_files,base) $(call mute_handoff_files,qual)

# own checks of each fixed revision: the mute cases and a scan shift through every chain on its netlist,
# its equivalence with the patched RTL, the clock report on its extracted wires and the hold buffer share
# the clock report reads the extracted wires of the hand-off views, so they are made from the same layout
mute-checks-base: $(HANDOFF_MUTE_base)/rfseq_ss_100C_1v60.spef
mute-checks-qual: $(HANDOFF_MUTE_qual)/rfseq_ss_100C_1v60.spef
mute-checks-base mute-checks-qual: mute-checks-%: $(MUTE_FIX)/%/rfseq.gds
	@failed=0; \
	$(MAKE) --no-print-directory mute-bench-netlist MUTE_BENCH_NETLIST=$(MUTE_FIX)/$*/netlist.v \
		MUTE_BENCH_OUT=$(MUTE_BENCH)/fix_$* || failed=1; \
	$(MAKE) --no-print-directory DESIGN_JSON=$(MUTE_DESIGN) equivalence-mute-$* || failed=1; \
	$(MAKE) --no-print-directory scan-shift-mute-$* || failed=1; \
	$(MAKE) --no-print-directory check-clocks CLOCK_DEF=$(MUTE_FIX)/$*/6_final.def \
		CLOCK_SPEF=$(HANDOFF_MUTE_$*)/rfseq_ss_100C_1v60.spef || failed=1; \
	python3 scripts/check_hold_buffers.py --def $(MUTE_FIX)/$*/6_final.def --lef $(CELL_LEF) --lef $(SRAM_LEF) || failed=1; \
	$(MAKE) --no-print-directory spare-report-$(if $(filter qual,$*),qual-)mute || failed=1; \
	exit $$failed

scan-shift-mute-base scan-shift-mute-qual: scan-shift-mute-%: $(MUTE_FIX)/%/rfseq.gds
	$(call scan_shift,$(CHECKS)/scan_mute_$*/run,$(MUTE_FIX)/$*/netlist.v,$(SCAN_LOG))

# each own check on its committed bad input
test-checks:
	python3 -m pytest -q tests

# the whole sign-off of each revision, then every own check on it; all run, and any miss fails the target
QUAL_CONFIG ?= signoff/rfseq_qual.toml
MUTE_CONFIG ?= signoff/rfseq_mute.toml
QUAL_MUTE_CONFIG ?= signoff/rfseq_qual_mute.toml
SIGNOFF_ARGS ?=
signoff: handoff handoff-mute mute-fix $(CHECKS)/scan_routed/netlist.v $(CHECKS)/scan_eco/netlist.v
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || failed=1; \
	for check in check-floorplan-routed hold-buffers check-clocks-routed spare-report four-state equivalence scan-shift-routed sram-gating gate-enables; do \
		$(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	signoff run $(QUAL_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || failed=1; \
	for check in eco-changes hold-buffers-eco check-clocks-qual spare-report-qual equivalence-eco scan-shift-eco; do \
		$(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	signoff run $(MUTE_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || failed=1; \
	for check in mute-bench mute-bench-fails mute-checks-base; do \
		$(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	signoff run $(QUAL_MUTE_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || failed=1; \
	$(MAKE) --no-print-directory mute-checks-qual || failed=1; \
	if [ $$failed -ne 0 ]; then echo "make signoff: a sign-off run or an own check failed"; fi; \
	exit $$failed

scan-shift-routed: $(CHECKS)/scan_routed/netlist.v
	$(call scan_shift,$(CHECKS)/scan_routed/run,$<,$(SCAN_LOG))

scan-shift-eco: $(CHECKS)/scan_eco/netlist.v
	$(call scan_shift,$(CHECKS)/scan_eco/run,$<,$(SCAN_LOG))

include analyses/analyses.mk
