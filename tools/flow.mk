LAYOUT_EXE := /usr/local/bin/laypnr
ESTIMATES_TCL := $(CURDIR)/tools/estimates.tcl
ROUTE_TCL := $(CURDIR)/tools/route_clock.tcl
ECO_REPAIR := $(CURDIR)/tools/eco_repair.tcl

# the tree builder spends skew on timing unless it is bounded, and copies of the capture gates would
# leave the SRAM leaves; the routed tree is evened out after detailed routing. No tree cell stands more
# than 500 um from a cell that it drives, and every level but the nets at the registers gets the rule of
# double spacing: together they keep every clock net's load, and so its current, within what the
# minimum-width met1 and met2 wire at its driver's pin carries at 100 C
ORFS_TOOLS := OPENROAD_EXE=$(LAYOUT_EXE) CTS_ARGS='-max_skew 0.3 -no_gate_clones -distance_between_buffers 500 -apply_ndr full' \
	ESTIMATES_TCL=$(ESTIMATES_TCL) \
	POST_DETAIL_ROUTE_TCL=$(ROUTE_TCL)
LAYOUT_RUN := $(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES)

# synthesis: netlist, stages for the equivalence checker, reports
# $(1) output folder, $(2) parameter overrides
define synthesize
	rm -rf $(1) && mkdir -p $(1)/stages $(1)/reports
	NUM_CORES=$(NUM_CORES) \
	SYNTH_TOP='$(DESIGN_TOP)' SYNTH_FILES='$(RTL_FILES)' SYNTH_INCLUDE='$(RTL_INCLUDE)' SYNTH_DEFINES='$(RTL_DEFINES)' \
	SYNTH_PARAMETERS='$(2)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(LEF_FILES)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_SDC='$(FLOW_SDC)' SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(1)/stages SYNTH_NETLIST=$(1)/$(DESIGN_TOP).v SYNTH_REPORTS=$(1)/reports \
	gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@# an SDC line that synthesis could not run is only a warning there
	@! grep -H 'SDC-002' $(1)/synth.log
	grep -h 'FLOW-040' $(1)/synth.log
endef

# laypnr reads the placed database and writes its netlist without taps and fillers
# $(1) database, $(2) netlist
define write_layout_netlist
	echo 'read_db $(1); write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} $(2)' > $(2).tcl
	$(LAYOUT_RUN) $(2).tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# equivalence of a netlist with the RTL: gatesyn writes the reference, eqcheck proves it. eqcheck refuses
# inputs in its working folder and paths through links, so it runs in the real folder with inputs one below.
# Scan is compared in functional mode, without the scan outputs that the RTL ties low.
# $(1) work folder, $(2) netlist, $(3) synthesis stages
define equivalence_check
	rm -rf $(1) && mkdir -p $(1)/in/lib
	cp $(SYNTH_LIBS) $(1)/in/lib/
	cp -r $(3) $(1)/in/stages
	gatesyn ref --top $(DESIGN_TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
		$(foreach dir,$(RTL_INCLUDE),-I $(dir)) $(foreach define,$(RTL_DEFINES),-D $(define)) \
		--findings $(1)/in/ref.found -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		text = re.sub(r"\bscan_out\s*,\s*|,\s*scan_out\s*(?=\))", "", text, count=1); \
		text = re.sub(r"\boutput(\s*\[\d+:0\])?\s*scan_out\s*;", r"wire\1 scan_out;", text, count=1); \
		open(sys.argv[2], "w").write(text)' $(2) $(1)/in/net.v
	@# registers are paired by name, but where the reference holds an x (an index past the end of a vector, say)
	@# any value of the netlist may match it, which eqcheck allows only with free registers
	if grep -E '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.found; then \
		golden_x=dont_care; registers="mode: settled"; else golden_x=free; registers="registers: paired"; fi; \
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(DESIGN_TOP)'" \
		"verilog_design2_top: '$(DESIGN_TOP)'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(notdir $(SYNTH_LIBS)),'in/lib/$(lib)'))]" \
		"golden_x: $$golden_x" \
		"$$registers" \
		"coarse_cells: true" \
		"clock: [clk, host_clk]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"budget_wall_s: 1800" \
		"threads: $(NUM_CORES)" \
		"report_json: report.json" \
		> $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

# simulator checks: a scan shift through every chain of a layout netlist, and the control outputs in four
# states after reset. Both run the kit's functional cell models and the SRAM's own model.
SIM := poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps --threads $(NUM_CORES)
SIM_MODELS = -v $(SC_DIR)/verilog/primitives.v -v $(SC_DIR)/verilog/sky130_fd_sc_hd.v -v $(SRAM_DIR)/verilog/$(SRAM).v

# the chain lengths are the stitch's own report, so a chain that the netlist lost or lengthened fails
# $(1) work folder, $(2) netlist, $(3) log of the scan stitch
define scan_shift
	rm -rf $(1) && mkdir -p $(1)
	sed -n 's/^scan chain \([0-9]*\): \([0-9]*\) flops.*/+chain\1=\2/p' $(3) > $(1)/lengths.args
	$(SIM) $(SIM_MODELS) $(2) tb/scan_shift_tb.sv --top scan_shift_tb $$(cat $(1)/lengths.args) > $(1)/sim.log 2>&1; \
	status=$$?; grep -E '^(scan chain|ERROR|SCAN)' $(1)/sim.log; test $$status -eq 0 && grep -q '^SCAN PASS' $(1)/sim.log
endef

# $(1) work folder, $(2) RTL files
define four_state
	rm -rf $(1) && mkdir -p $(1)
	$(SIM) $(SIM_MODELS) $(2) tb/rfseq_xcheck_tb.sv --top rfseq_xcheck_tb > $(1)/sim.log 2>&1; \
	status=$$?; grep -E '^(four-state|seen|ERROR|XCHECK)' $(1)/sim.log; test $$status -eq 0 && grep -q '^XCHECK PASS' $(1)/sim.log
endef
