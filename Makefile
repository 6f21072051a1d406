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
# the crosstalk pass's scripts (crosstalk_repair below)
CROSSTALK_INPUTS := eco/crosstalk_repair.tcl eco/freeze.tcl analyses/extract.tcl analyses/spef_coupling.py
ROUTE_INPUTS := flow/config.mk $(ROUTE_TCL) flow/host_latency.tcl $(CROSSTALK_INPUTS)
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

# crosstalk pass on a routed database, the last step of both revisions' layouts: the sign-off's kind of
# extraction of its layout (the hand-off analyses' own, OpenRCX with the kit's rules at the slow corner),
# copies with every coupling doubled and removed, and eco/crosstalk_repair.tcl, which repairs setup under
# that bound up to CROSSTALK_SETUP_MARGIN and pads the ends whose hold under it misses by more than
# CROSSTALK_HOLD_MARGIN. The hand-off analyses measure the result on the final layouts. It writes 6_final.odb,
# .def and .v in its work folder.
CROSSTALK_HOLD_MARGIN := -0.2
CROSSTALK_SETUP_MARGIN := 0.1
# $(1) work folder, $(2) routed database, $(3) SDC
define crosstalk_repair
	rm -rf $(1) && mkdir -p $(1)
	echo 'read_db $(2); write_def $(1)/routed.def' > $(1)/def.tcl
	$(LAYOUT_RUN) $(1)/def.tcl > $(1)/def.log 2>&1 || { tail -20 $(1)/def.log; exit 1; }
	LEF_FILES='$(LEF_FILES)' DEF_FILE=$(1)/routed.def KIT_TECH_LEF=$(KIT_TECH_LEF) \
		RC_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre SPEF_FILE=$(1)/slow.spef \
		openroad -no_splash -no_init -threads 1 -exit analyses/extract.tcl > $(1)/extract.log 2>&1 \
		|| { tail -20 $(1)/extract.log; exit 1; }
	python3 analyses/spef_coupling.py $(1)/slow.spef $(1)/slow_doubled.spef --scale 2 > $(1)/doubled.log
	python3 analyses/spef_coupling.py $(1)/slow.spef $(1)/slow_zeroed.spef --scale 0 > $(1)/zeroed.log
	START_DATABASE=$(2) OUT_DIR=$(1) OUT_NAME=6_final PASS_SDC=$(3) \
		CORNER_LIBS='$(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)' \
		SPEF_LATE=$(1)/slow_doubled.spef SPEF_EARLY=$(1)/slow_zeroed.spef \
		CROSSTALK_HOLD_MARGIN=$(CROSSTALK_HOLD_MARGIN) CROSSTALK_SETUP_MARGIN=$(CROSSTALK_SETUP_MARGIN) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd FILL_CELLS='$(FILL_MASTERS)' ESTIMATES_TCL=$(ESTIMATES_TCL) \
		DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(LAYOUT_RUN) eco/crosstalk_repair.tcl > $(1)/pass.log 2>&1 \
		|| { tail -20 $(1)/pass.log; exit 1; }
	$(call check_logs,$(1)/pass.log)
	grep '^crosstalk pass' $(1)/pass.log
	rm -f $(1)/slow.spef $(1)/slow_doubled.spef $(1)/slow_zeroed.spef $(1)/routed.def
endef

# wall time of each stage, in build/flow/stage_times.txt
define start_clock
	@mkdir -p $(STAMPS) && date +%s > $(STAMPS)/$(1).start
endef
define stop_clock
	@echo "$$(date -u +%FT%TZ) $(1) $$(( $$(date +%s) - $$(cat $(STAMPS)/$(1).start) )) s" >> $(BUILD)/stage_times.txt
endef

.PHONY: layout-picture all ci function synth floorplan place cts grt route finish handoff equivalence equivalence-synth early \
	check-floorplan check-clocks check-clocks-fails power-sources picture scan-shift four-state hold-buffers \
	hold-buffers-cts check-floorplan-routed check-clocks-routed test-checks signoff eco eco-changes hold-buffers-eco \
	check-clocks-qual equivalence-eco scan-shift-routed scan-shift-eco sram-activity sram-gating sram-gating-fails gate-enables \
	worst-paths worst-paths-qual eco-violators spare-report spare-report-placed spare-report-qual cases-bench cases-bench-netlist cases-bench-fails reset-release reset-release-fails FORCE
all: handoff

# the landing checks: sources and bench, the flow through global placement and what holds it
ci: function place equivalence early check-floorplan spare-report-placed scan-shift four-state test-checks cases-bench \
	cases-bench-fails reset-release reset-release-fails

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
	$(call stamp,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(ROUTE_INPUTS) tools/flow.mk,$(FLOW_OVERRIDES) $(CROSSTALK_HOLD_MARGIN) $(CROSSTALK_SETUP_MARGIN))

$(RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(call start_clock,detailed_route)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stop_clock,detailed_route)
	$(call check_logs,$(LOGS)/5_2_*.log $(LOGS)/5_3_*.log)
	@# the routed database is kept as 5_4_routed.odb, and the crosstalk pass's result becomes 5_route.odb
	$(call start_clock,crosstalk)
	mv $(RESULTS)/5_route.odb $(RESULTS)/5_4_routed.odb
	$(call crosstalk_repair,$(BUILD)/crosstalk,$(RESULTS)/5_4_routed.odb,constraints/rfseq_func.sdc)
	cp $(BUILD)/crosstalk/6_final.odb $(RESULTS)/5_route.odb
	$(call stop_clock,crosstalk)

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
	$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rfseq_$(mode)_$(corner).sdc)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rfseq_$(corner).lib $(HANDOFF)/rfseq_$(corner).spef)

$(HANDOFF)/rfseq.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/rfseq.v $(HANDOFF)/rfseq.def $(HANDOFF)/rfseq.odb &: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.v $(HANDOFF)/rfseq.v
	cp $(RESULTS)/6_final.def $(HANDOFF)/rfseq.def
	cp $(RESULTS)/6_final.odb $(HANDOFF)/rfseq.odb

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
# slow corner, the second hold at the fast one; each routes and extracts its own rounds. The crosstalk pass
# (crosstalk_repair above) ends it, as it ends the base's routing.
ECO := build/eco
ECO_FINAL := $(ECO)/final
ECO_RESULTS := $(ORFS_WORK)/results/sky130hd/rfseq/qual
ECO_GDS := $(ECO_FINAL)/rfseq.gds
ECO_INPUTS := eco/eco.tcl $(CROSSTALK_INPUTS) eco/coupled_nets.tcl $(ECO_REPAIR) constraints/rfseq_func.sdc constraints/rfseq_qual_func.sdc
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
	$(call stamp,$(FINAL_ODB) $(ECO_INPUTS) tools/flow.mk,$(ECO_SETTINGS) $(COUPLED_THRESHOLD) $(COUPLED_TRANSITION) $(CROSSTALK_HOLD_MARGIN) $(CROSSTALK_SETUP_MARGIN) $(FLOW_OVERRIDES))

$(ECO_GDS): $(STAMPS)/eco.sum
	rm -rf $(ECO) $(ECO_RESULTS) $(ORFS_WORK)/logs/sky130hd/rfseq/qual
	mkdir -p $(ECO_FINAL) $(ECO_RESULTS) $(ORFS_WORK)/logs/sky130hd/rfseq/qual
	$(call start_clock,eco)
	$(call eco_pass,slow,$(FINAL_ODB),ss_100C_1v60,max,0.0,)
	$(call coupled_nets,$(ECO)/slow/6_final.def)
	$(call eco_pass,coupled,$(ECO)/slow/6_final.odb,ss_100C_1v60,max,0.0,-skip_hold,NET_LIST=$(ECO)/coupled/nets.txt REPAIR_TRANSITION=$(COUPLED_TRANSITION))
	$(call eco_pass,fast,$(ECO)/coupled/6_final.odb,ff_n40C_1v95,min,0.02,-skip_design)
	$(call crosstalk_repair,$(ECO)/crosstalk,$(ECO)/fast/6_final.odb,constraints/rfseq_qual_func.sdc)
	cp $(ECO)/crosstalk/6_final.odb $(ECO)/crosstalk/6_final.def $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=qual do-gds
	$(call stop_clock,eco)
	python3 flow/gds_pins.py --in $(ECO_RESULTS)/6_final.gds --out $@
	cp $(ECO)/crosstalk/6_final.odb $(ECO)/crosstalk/6_final.def $(ECO)/crosstalk/6_final.v $(ECO_FINAL)/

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
	$(HANDOFF_QUAL)/rfseq.odb \
	$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_QUAL)/rfseq_qual_$(mode)_$(corner).sdc)) \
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

# the qualification lines follow the base's, as its SDC sources them
$(HANDOFF_QUAL)/views.sdc: constraints/rfseq_func.sdc constraints/rfseq_qual_func.sdc
	@mkdir -p $(@D)
	{ cat constraints/rfseq_func.sdc; grep -v '^source \[file join' constraints/rfseq_qual_func.sdc; } \
		| grep -v '^set_driving_cell' > $@

$(HANDOFF_QUAL)/rfseq.lef: $(HANDOFF_QUAL)/rfseq_ss_100C_1v60.lib

$(HANDOFF_QUAL)/rfseq_%.lib $(HANDOFF_QUAL)/rfseq_%.spef: $(ECO_GDS) $(HANDOFF_QUAL)/views.sdc flow/views.tcl
	DATABASE=$(ECO_FINAL)/6_final.odb CORNER=$* VIEWS_SDC=$(HANDOFF_QUAL)/views.sdc OUT_DIR=$(HANDOFF_QUAL) \
		CORNER_LIBS='$(SC_DIR)/lib/sky130_fd_sc_hd__$*.lib $(SRAM_LIB)' \
		RC_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(CORNER_RC_$*).calibre \
		$(if $(filter ss_100C_1v60,$*),ABSTRACT=$(HANDOFF_QUAL)/rfseq.lef) \
		$(LAYOUT_RUN) flow/views.tcl > $(HANDOFF_QUAL)/views_$*.log 2>&1 || { tail -20 $(HANDOFF_QUAL)/views_$*.log; exit 1; }
	$(call check_logs,$(HANDOFF_QUAL)/views_$*.log)

handoff: $(HANDOFF_FILES) $(HANDOFF_QUAL_FILES)

include handoff_sdc.mk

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
# the AXI4-Lite ready flops take host_clk from its pin (specification, Clock tree and scan)
OFFSET_REGISTERS ?= u_host.write_open* u_host.read_open*
CLOCK_DEF ?= $(RESULTS)/4_cts.def
CLOCK_SPEF ?=
check-clocks:
	LEF_FILES='$(LEF_FILES)' LIB_FILES='$(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)' \
		DEF_FILE=$(CLOCK_DEF) SDC_FILE=constraints/rfseq_func.sdc RC_FILE=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
		SPEF_FILE=$(CLOCK_SPEF) REPORT=$(BUILD)/clock_report.txt SKEW_LIMIT=$(SKEW_LIMIT) DOMAIN_LIMIT=$(DOMAIN_LIMIT) \
		OFFSET_REGISTERS='$(OFFSET_REGISTERS)' \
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

# the README's picture of the routed base revision
layout-picture: doc/layout.png
doc/layout.png: $(FINAL_GDS) scripts/layout_picture.tcl
	LEF_FILES='$(LEF_FILES)' DEF_FILE=$(RESULTS)/6_final.def IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/layout_picture.tcl > $(BUILD)/layout_png.log 2>&1 || { tail -20 $(BUILD)/layout_png.log; exit 1; }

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

# cases beyond the twelve runs of design.json, run with the same bench: the sign-off configurations list them
# as their extra bench, and these targets run them on the RTL, on a netlist, and on copies of the RTL with a
# fault put back by a bad patch of tests/cases/faults
EXTRA_CASES = $(shell python3 -c 'import tomllib; print(" ".join(tomllib.load(open("signoff/rfseq_common.toml", "rb"))["extra_bench"][0]["plusargs"]))')
CASES_BENCH := build/cases_bench
CASES_NETLIST ?= $(CHECKS)/scan_routed/netlist.v
CASES_NETLIST_OUT ?= $(CASES_BENCH)/netlist
CASE_FAULTS ?= $(sort $(wildcard tests/cases/faults/*.patch))

# one simulation for each plusarg, with its log and the simulator's exit status
# $(1) work folder, $(2) design files, $(3) plusargs
define bench_runs
	rm -rf $(1) && mkdir -p $(1) && ln -s $(CURDIR)/tests $(1)/tests
	cd $(1) && for plusarg in $(3); do \
		name=$${plusarg##*=}; \
		$(SIM) $(SIM_MODELS) $(abspath $(2)) $(CURDIR)/tb/rfseq_tb.sv --top rfseq_tb $$plusarg > $$name.log 2>&1; \
		echo $$? > $$name.status; \
	done
endef

# every run must end in BENCH PASS, and one without a verdict fails
# $(1) work folder, $(2) plusargs
define bench_verdict
	@cd $(1) && failed=0; for plusarg in $(2); do \
		name=$${plusarg##*=}; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$name.log | tail -1); \
		echo "$$name: $${verdict:-no verdict}"; \
		if [ "$$verdict" != "BENCH PASS" ] || [ "$$(cat $$name.status)" != 0 ]; then \
			grep -E '^ERROR' $$name.log | head -5; failed=1; \
		fi; \
	done; exit $$failed
endef

cases-bench:
	$(call bench_runs,$(CASES_BENCH)/rtl,$(RTL_FILES),$(EXTRA_CASES))
	$(call bench_verdict,$(CASES_BENCH)/rtl,$(EXTRA_CASES))

# gate level without delays; the bench holds scan_en, test_mode and scan_in low
cases-bench-netlist:
	@test -f $(CASES_NETLIST) || { echo "cases-bench-netlist: $(CASES_NETLIST) is missing"; exit 1; }
	$(call bench_runs,$(CASES_NETLIST_OUT),$(CASES_NETLIST),$(EXTRA_CASES))
	$(call bench_verdict,$(CASES_NETLIST_OUT),$(EXTRA_CASES))

# a bad patch counts as caught when every run ends with a verdict and one of them reports an error that
# the unpatched sources do not, so that a fault of the copy itself cannot pass for a caught one
case_fault_dir = $(CASES_BENCH)/fails/$(basename $(notdir $(1)))

# $(1) bad patch
define case_fault
	rm -rf $(call case_fault_dir,$(1)) && mkdir -p $(call case_fault_dir,$(1))
	cp -r rtl $(call case_fault_dir,$(1))/
	patch -s -p1 -d $(call case_fault_dir,$(1)) -i $(abspath $(1))
	$(call bench_runs,$(call case_fault_dir,$(1))/run,$(addprefix $(call case_fault_dir,$(1))/,$(RTL_FILES)),$(EXTRA_CASES))
	cd $(call case_fault_dir,$(1))/run && ! grep -L -E '^BENCH (PASS|FAIL)' *.log | grep . && \
		{ grep -h '^ERROR' *.log | grep -v -x -F -f ../../reference/errors.txt > new_errors.txt; \
		echo "$(basename $(notdir $(1))): $$(wc -l < new_errors.txt) errors that the sources do not show"; \
		head -3 new_errors.txt; test -s new_errors.txt; }

endef

cases-bench-fails:
	@test -n "$(CASE_FAULTS)" || { echo "cases-bench-fails: no bad patch in tests/cases/faults"; exit 1; }
	$(call bench_runs,$(CASES_BENCH)/fails/reference,$(RTL_FILES),$(EXTRA_CASES))
	cd $(CASES_BENCH)/fails/reference && ! grep -L -E '^BENCH (PASS|FAIL)' *.log | grep . && \
		{ grep -h '^ERROR' *.log || true; } > errors.txt
	$(foreach patch,$(CASE_FAULTS),$(call case_fault,$(patch)))

# the output stage and the core against one reset release, with the synchronizer's first stage on time
# and one edge late, on the RTL and on a copy that gives the output stage a synchronizer of its own
RESET_RELEASE := $(BUILD)/reset_release

reset-release:
	rm -rf $(RESET_RELEASE)/rtl && mkdir -p $(RESET_RELEASE)/rtl
	$(SIM) $(SIM_MODELS) $(RTL_FILES) tb/reset_release_tb.sv --top reset_release_tb > $(RESET_RELEASE)/rtl/on_time.log 2>&1; \
		echo $$? > $(RESET_RELEASE)/rtl/on_time.status
	$(SIM) $(SIM_MODELS) $(RTL_FILES) tb/reset_release_tb.sv --top reset_release_tb +late=core > $(RESET_RELEASE)/rtl/late.log 2>&1; \
		echo $$? > $(RESET_RELEASE)/rtl/late.status
	grep -hE '^(pulse at|ERROR|RESET RELEASE)' $(RESET_RELEASE)/rtl/on_time.log $(RESET_RELEASE)/rtl/late.log
	test $$(cat $(RESET_RELEASE)/rtl/on_time.status) -eq 0 && grep -q '^RESET RELEASE PASS' $(RESET_RELEASE)/rtl/on_time.log
	test $$(cat $(RESET_RELEASE)/rtl/late.status) -eq 0 && grep -q '^RESET RELEASE PASS' $(RESET_RELEASE)/rtl/late.log

reset-release-fails:
	rm -rf $(RESET_RELEASE)/bad && mkdir -p $(RESET_RELEASE)/bad
	cp -r rtl $(RESET_RELEASE)/bad/rtl
	patch -s -p1 -d $(RESET_RELEASE)/bad -i $(CURDIR)/tests/cases/reset_release/two_synchronizers.patch
	$(SIM) $(SIM_MODELS) $(addprefix $(RESET_RELEASE)/bad/,$(RTL_FILES)) tb/reset_release_tb.sv --top reset_release_tb +late=core \
		> $(RESET_RELEASE)/bad/late.log 2>&1; echo $$? > $(RESET_RELEASE)/bad/late.status
	grep -E '^(pulse at|ERROR|RESET RELEASE)' $(RESET_RELEASE)/bad/late.log
	test $$(cat $(RESET_RELEASE)/bad/late.status) -ne 0 && grep -q '^RESET RELEASE FAIL' $(RESET_RELEASE)/bad/late.log && \
		grep -q 'while the timebase is stopped' $(RESET_RELEASE)/bad/late.log

# each own check on its committed bad input
test-checks:
	python3 -m pytest -q tests

# the whole sign-off of each revision, then every own check on it; all run, and any miss fails the target
QUAL_CONFIG ?= signoff/rfseq_qual.toml
SIGNOFF_ARGS ?=
signoff: handoff $(CHECKS)/scan_routed/netlist.v $(CHECKS)/scan_eco/netlist.v
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || failed=1; \
	for check in check-floorplan-routed hold-buffers check-clocks-routed spare-report four-state equivalence scan-shift-routed \
		sram-gating gate-enables cases-bench cases-bench-fails cases-bench-netlist reset-release reset-release-fails; do \
		$(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	signoff run $(QUAL_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || failed=1; \
	for check in eco-changes hold-buffers-eco check-clocks-qual spare-report-qual equivalence-eco scan-shift-eco; do \
		$(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	$(MAKE) --no-print-directory cases-bench-netlist CASES_NETLIST=$(CHECKS)/scan_eco/netlist.v \
		CASES_NETLIST_OUT=$(CASES_BENCH)/netlist_qual || failed=1; \
	if [ $$failed -ne 0 ]; then echo "make signoff: a sign-off run or an own check failed"; fi; \
	exit $$failed

scan-shift-routed: $(CHECKS)/scan_routed/netlist.v
	$(call scan_shift,$(CHECKS)/scan_routed/run,$<,$(SCAN_LOG))

scan-shift-eco: $(CHECKS)/scan_eco/netlist.v
	$(call scan_shift,$(CHECKS)/scan_eco/run,$<,$(SCAN_LOG))

include analyses/analyses.mk
