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
PLACE_INPUTS := flow/config.mk flow/pins.tcl flow/release_channels.tcl flow/scan_stitch.tcl flow/place_checks.tcl flow/constraint_checks.tcl flow/supply_checks.tcl
PLACED_DEF := $(RESULTS)/3_place.def

# a stage runs again when the content of its inputs changes: each stamp holds their hashes and is
# rewritten only when they differ
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo 'settings: $(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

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

.PHONY: all ci function synth floorplan place equivalence equivalence-synth early check-floorplan picture FORCE
all: place

# the landing checks: sources and bench, the flow through global placement and what holds it
ci: function place equivalence early check-floorplan

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(NUM_CORES)

synth: $(NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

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
	$(call stamp,$(NETLIST) $(FLOW_SDC) $(FLOORPLAN_INPUTS) tools/flow.mk $(SRAM_LIB) $(SRAM_LEF),$(MAKEOVERRIDES))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) && mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(call start_clock,floorplan)
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan
	$(call stop_clock,floorplan)
	$(call check_logs,$(LOGS)/1_*.log $(LOGS)/2_*.log)

$(STAMPS)/place.sum: FORCE | $(RESULTS)/2_floorplan.odb
	$(call stamp,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(PLACE_INPUTS) tools/flow.mk,$(MAKEOVERRIDES))

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(call start_clock,placement)
	$(ORFS) do-place
	$(call stop_clock,placement)
	$(call check_logs,$(LOGS)/3_*.log)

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

picture: $(BUILD)/place.png
$(BUILD)/place.png: $(RESULTS)/3_place.odb
	LEF_FILES='$(LEF_FILES)' DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/layout_picture.tcl > $(BUILD)/place_png.log 2>&1 || { tail -20 $(BUILD)/place_png.log; exit 1; }
