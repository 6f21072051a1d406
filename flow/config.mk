export DESIGN_NAME = rfseq
export DESIGN_NICKNAME = rfseq
export PLATFORM = sky130hd

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
export VIEWS_DIR ?= $(PROJECT_DIR)/build/flow/views
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8

# design inputs
export SDC_FILE = $(PROJECT_DIR)/constraints/rfseq_flow.sdc
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# netlist
export POST_SYNTH_TCL = $(FLOW_DIR)/constraint_checks.tcl

# floorplan: outline, macro rows and gaps, keep-out
export OUTLINE_UTILIZATION = 48
# the core's rows, frozen at RTL freeze from 48% of release 1.0's netlist (die 3053.0 x 2260.3 um)
export CORE_ROWS = 823
export MACRO_GAP = 60
export OUTER_CHANNEL = 100
export MACRO_PLACE_HALO = 10 10
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/channels.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_pins.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PWR_NETS_VOLTAGES = vccd1 1.8
export GND_NETS_VOLTAGES = vssd1 0.0
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_PITCH = 450
export SPARE_TILE_CELLS = 40
export SPARE_TILE_REGISTERS = 8
export SPARE_MACRO_MARGIN = 10
export SPARE_UNITS = u_host:4 u_engine:2 u_output:2
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/release_channels.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl

# clock tree: repair runs after the constraints are read again with the tree's latencies
export TIMING_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)/clock_leaves.tcl
export MACRO_KEEPOUT = $(MACRO_PLACE_HALO)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.1
export SKIP_REPORT_METRICS = 1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
