# hand-off analyses of the two revisions as built by make signoff: timing at the kit's other temperature,
# a crosstalk bound and electromigration. They build nothing and judge nothing for sign-off: a bound that is
# missed is printed as missed, and the target fails when an analysis cannot run, when a clock net of either
# revision exceeds the derated electromigration limit (analyses/clock_em_check.py), or when the crosstalk
# bound's hold is past the -0.38 ns that the integration notes give (analyses/crosstalk_hold_check.py).
.PHONY: analyses analyses-run analyses-tests layout-hashes layout-hashes-fails

ANALYSES := build/analyses
ANALYSIS_JOBS ?= 6
ANALYSIS_REVISIONS := base qual
KIT_TECH_LEF := $(SC_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
KIT_SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(1).calibre

ANALYSIS_SIGNOFF_base := rfseq
ANALYSIS_SIGNOFF_qual := rfseq_qual
ANALYSIS_DEF_base := $(BUILD)/final/6_final.def
ANALYSIS_DEF_qual := $(ECO_FINAL)/6_final.def
ANALYSIS_SDC_base := constraints/rfseq
ANALYSIS_SDC_qual := constraints/rfseq_qual

# the sign-off's corners for the crosstalk bound: setup at the slow one, hold at the fast one
CROSSTALK_CORNERS := ss_100C_1v60 ff_n40C_1v95
CROSSTALK_RC_ss_100C_1v60 := max
CROSSTALK_RC_ff_n40C_1v95 := min
CROSSTALK_MODES := func shift
CROSSTALK_VIEWS := single bound clock

# electromigration: the kit's limits derated to the slow corner's junction temperature, edges at the fast
# corner's supply
EM_TEMPERATURE := 100
EM_VOLTAGE := 1.95

# $(1) revision
define analysis_rules
$(ANALYSES)/crosstalk/$(1)/%.spef:
	@mkdir -p $$(@D)
	test -s $(ANALYSIS_DEF_$(1)) || { echo "crosstalk: no layout $(ANALYSIS_DEF_$(1))"; exit 1; }
	LEF_FILES='$(LEF_FILES)' DEF_FILE=$(ANALYSIS_DEF_$(1)) KIT_TECH_LEF=$(KIT_TECH_LEF) \
		RC_RULES=$$(call RCX_RULES,$$(CROSSTALK_RC_$$*)) SPEF_FILE=$$@ \
		openroad -no_splash -no_init -threads 1 -exit analyses/extract.tcl > $$(@:.spef=.log) 2>&1 \
		|| { tail -20 $$(@:.spef=.log); exit 1; }

$(ANALYSES)/crosstalk/$(1)/%_doubled.spef: $(ANALYSES)/crosstalk/$(1)/%.spef
	python3 analyses/spef_coupling.py $$< $$@ --scale 2 > $$(@:.spef=.log)

$(ANALYSES)/crosstalk/$(1)/%_zeroed.spef: $(ANALYSES)/crosstalk/$(1)/%.spef
	python3 analyses/spef_coupling.py $$< $$@ --scale 0 > $$(@:.spef=.log)

$(ANALYSES)/crosstalk/$(1)/%_clock_doubled.spef: $(ANALYSES)/crosstalk/$(1)/%.spef
	python3 analyses/spef_coupling.py $$< $$@ --scale 2 --clock-nets $(ANALYSIS_DEF_$(1)) > $$(@:.spef=.log)

$(ANALYSES)/crosstalk/$(1)/%_clock_zeroed.spef: $(ANALYSES)/crosstalk/$(1)/%.spef
	python3 analyses/spef_coupling.py $$< $$@ --scale 0 --clock-nets $(ANALYSIS_DEF_$(1)) > $$(@:.spef=.log)

$(ANALYSES)/crosstalk/$(1)/report.txt: $(foreach mode,$(CROSSTALK_MODES),$(foreach corner,$(CROSSTALK_CORNERS),\
		$(foreach view,$(CROSSTALK_VIEWS),$(ANALYSES)/crosstalk/$(1)/$(mode)_$(corner)_$(view).tsv)))
	python3 analyses/crosstalk_summary.py --revision $(1) --dir $$(@D) --report $$@ \
		--spef $(foreach corner,$(CROSSTALK_CORNERS),$(corner)=$(ANALYSES)/crosstalk/$(1)/$(corner).spef)

$(ANALYSES)/em/$(1)/grid.txt:
	@mkdir -p $$(@D)
	openroad -python -no_splash -exit analyses/em_grid.py --revision $(1) --def $(ANALYSIS_DEF_$(1)) \
		$(foreach lef,$(LEF_FILES),--lef $(lef)) --limits $(KIT_TECH_LEF) --ir build/signoff/$(ANALYSIS_SIGNOFF_$(1))/ir \
		--temperature $(EM_TEMPERATURE) --report $$@ > $$(@D)/grid.log 2>&1 || { tail -20 $$(@D)/grid.log; exit 1; }

$(ANALYSES)/em/$(1)/signal.txt: $(ANALYSES)/crosstalk/$(1)/ss_100C_1v60_doubled.spef
	@mkdir -p $$(@D)
	REVISION=$(1) LEF_FILES='$(LEF_FILES)' LIB_FILES='$(SC_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(KIT_SRAM_LIB)' \
		DEF_FILE=$(ANALYSIS_DEF_$(1)) SDC_FILE=$(ANALYSIS_SDC_$(1))_func.sdc SPEF_FILE=$$< \
		ACTIVITY_FILE=build/signoff/$(ANALYSIS_SIGNOFF_$(1))/activity/activity.tcl LIMITS_LEF=$(KIT_TECH_LEF) \
		TEMPERATURE=$(EM_TEMPERATURE) VOLTAGE=$(EM_VOLTAGE) REPORT=$$@ \
		openroad -no_init -no_splash -threads 2 -exit analyses/em_signal.tcl > $$(@D)/signal.log 2>&1 \
		|| { tail -20 $$(@D)/signal.log; exit 1; }

$(ANALYSES)/temperature/$(1)/report.txt:
	@mkdir -p $$(@D)
	signoff run signoff/$(ANALYSIS_SIGNOFF_$(1))_temperature.toml --only timing -j 2 --out $$(@D)/run \
		> $$(@D)/signoff.log 2>&1; test $$$$? -le 1 || { tail -20 $$(@D)/signoff.log; exit 1; }
	python3 analyses/temperature.py --revision $(1) --report-json $$(@D)/run/report.json --report $$@
endef

# the parasitics that each view reads for late and early arrivals
CROSSTALK_LATE_bound := doubled
CROSSTALK_EARLY_bound := zeroed
CROSSTALK_LATE_clock := clock_doubled
CROSSTALK_EARLY_clock := clock_zeroed

# $(1) revision, $(2) mode, $(3) corner, $(4) view
define crosstalk_session
$(ANALYSES)/crosstalk/$(1)/$(2)_$(3)_$(4).tsv: $(ANALYSES)/crosstalk/$(1)/$(3).spef \
		$(if $(CROSSTALK_LATE_$(4)),$(ANALYSES)/crosstalk/$(1)/$(3)_$(CROSSTALK_LATE_$(4)).spef) \
		$(if $(CROSSTALK_EARLY_$(4)),$(ANALYSES)/crosstalk/$(1)/$(3)_$(CROSSTALK_EARLY_$(4)).spef)
	LEF_FILES='$(LEF_FILES)' LIB_FILES='$(SC_DIR)/lib/sky130_fd_sc_hd__$(3).lib $(KIT_SRAM_LIB)' \
		DEF_FILE=$(ANALYSIS_DEF_$(1)) SDC_FILE=$(ANALYSIS_SDC_$(1))_$(2).sdc VIEW=$(4) \
		SPEF_FILE=$(ANALYSES)/crosstalk/$(1)/$(3).spef \
		SPEF_LATE_FILE=$(ANALYSES)/crosstalk/$(1)/$(3)_$(CROSSTALK_LATE_$(4)).spef \
		SPEF_EARLY_FILE=$(ANALYSES)/crosstalk/$(1)/$(3)_$(CROSSTALK_EARLY_$(4)).spef \
		OUT_PREFIX=$$(basename $$@) openroad -no_splash -no_init -threads 2 -exit analyses/crosstalk.tcl \
		> $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }
endef

$(foreach revision,$(ANALYSIS_REVISIONS),$(eval $(call analysis_rules,$(revision))))
$(foreach revision,$(ANALYSIS_REVISIONS),$(foreach mode,$(CROSSTALK_MODES),$(foreach corner,$(CROSSTALK_CORNERS),\
	$(foreach view,$(CROSSTALK_VIEWS),$(eval $(call crosstalk_session,$(revision),$(mode),$(corner),$(view)))))))

ANALYSIS_REPORTS := $(foreach revision,$(ANALYSIS_REVISIONS),$(ANALYSES)/temperature/$(revision)/report.txt \
	$(ANALYSES)/crosstalk/$(revision)/report.txt $(ANALYSES)/em/$(revision)/grid.txt $(ANALYSES)/em/$(revision)/signal.txt)

analyses-run: $(ANALYSIS_REPORTS)

analyses:
	rm -rf $(ANALYSES)
	$(MAKE) --no-print-directory -j $(ANALYSIS_JOBS) analyses-run
	$(MAKE) --no-print-directory analyses-tests
	@for report in $(ANALYSIS_REPORTS); do grep -E '^(temperature|crosstalk|em) ' $$report; done \
		> $(ANALYSES)/summary.txt
	@met=$$(grep -c ': met' $(ANALYSES)/summary.txt); missed=$$(grep -c ': missed' $(ANALYSES)/summary.txt); \
		findings=$$(grep -c ': finding' $(ANALYSES)/summary.txt); \
		echo "hand-off analyses: $$met bounds met, $$missed missed, $$findings findings"
	@grep -E ': (missed|finding)' $(ANALYSES)/summary.txt || true
	python3 analyses/clock_em_check.py $(foreach revision,$(ANALYSIS_REVISIONS),$(ANALYSES)/em/$(revision)/signal.txt)
	python3 analyses/crosstalk_hold_check.py $(foreach revision,$(ANALYSIS_REVISIONS),$(ANALYSES)/crosstalk/$(revision)/report.txt)

# each analysis script on a bad input and on a malfunction. The crosstalk summary takes the sessions of the base
# revision in shift mode at the fast corner, where the setup bound is met with margin.
CROSSTALK_TEST := $(ANALYSES)/tests/crosstalk
EM_TEST := $(ANALYSES)/tests/em
CROSSTALK_TEST_REVISION := base
analyses-tests:
	rm -rf $(CROSSTALK_TEST) && mkdir -p $(CROSSTALK_TEST)/bad $(CROSSTALK_TEST)/broken
	python3 analyses/spef_coupling.py $(ANALYSES)/crosstalk/$(CROSSTALK_TEST_REVISION)/ff_n40C_1v95.spef \
		$(CROSSTALK_TEST)/bad/ff_n40C_1v95.spef --raise $$(cat tests/cases/crosstalk/raised_coupling.txt)
	python3 analyses/spef_coupling.py $(CROSSTALK_TEST)/bad/ff_n40C_1v95.spef \
		$(CROSSTALK_TEST)/bad/ff_n40C_1v95_doubled.spef --scale 2
	python3 analyses/spef_coupling.py $(CROSSTALK_TEST)/bad/ff_n40C_1v95.spef \
		$(CROSSTALK_TEST)/bad/ff_n40C_1v95_zeroed.spef --scale 0
	for view in single bound; do \
		LEF_FILES='$(LEF_FILES)' LIB_FILES='$(SC_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(KIT_SRAM_LIB)' \
			DEF_FILE=$(ANALYSIS_DEF_$(CROSSTALK_TEST_REVISION)) SDC_FILE=$(ANALYSIS_SDC_$(CROSSTALK_TEST_REVISION))_shift.sdc \
			VIEW=$$view SPEF_FILE=$(CROSSTALK_TEST)/bad/ff_n40C_1v95.spef \
			SPEF_LATE_FILE=$(CROSSTALK_TEST)/bad/ff_n40C_1v95_doubled.spef \
			SPEF_EARLY_FILE=$(CROSSTALK_TEST)/bad/ff_n40C_1v95_zeroed.spef OUT_PREFIX=$(CROSSTALK_TEST)/bad/shift_ff_n40C_1v95_$$view \
			openroad -no_splash -no_init -threads 2 -exit analyses/crosstalk.tcl > $(CROSSTALK_TEST)/bad/$$view.log 2>&1 \
			|| { tail -20 $(CROSSTALK_TEST)/bad/$$view.log; exit 1; }; \
	done
	python3 analyses/crosstalk_summary.py --revision bad_input --dir $(CROSSTALK_TEST)/bad --modes shift --views single bound \
		--corners ff_n40C_1v95 --spef ff_n40C_1v95=$(CROSSTALK_TEST)/bad/ff_n40C_1v95.spef \
		--report $(CROSSTALK_TEST)/bad/report.txt
	grep -q 'crosstalk $(CROSSTALK_TEST_REVISION) setup_shift_ff_n40C_1v95: met' $(ANALYSES)/crosstalk/$(CROSSTALK_TEST_REVISION)/report.txt
	grep 'crosstalk bad_input setup_shift_ff_n40C_1v95: missed' $(CROSSTALK_TEST)/bad/report.txt
	cp $(ANALYSES)/crosstalk/$(CROSSTALK_TEST_REVISION)/shift_ff_n40C_1v95_* $(CROSSTALK_TEST)/broken/
	sed -i '/^slack\tbound\thold\t/d' $(CROSSTALK_TEST)/broken/shift_ff_n40C_1v95_bound.tsv
	! python3 analyses/crosstalk_summary.py --revision broken --dir $(CROSSTALK_TEST)/broken --modes shift --views single bound \
		--corners ff_n40C_1v95 --spef ff_n40C_1v95=$(ANALYSES)/crosstalk/$(CROSSTALK_TEST_REVISION)/ff_n40C_1v95.spef \
		--report $(CROSSTALK_TEST)/broken/report.txt > $(CROSSTALK_TEST)/broken/summary.log 2>&1
	grep 'no hold section' $(CROSSTALK_TEST)/broken/summary.log
	@echo "analyses tests: crosstalk summary reports a miss on a raised coupling and fails on a removed section"
	rm -rf $(EM_TEST) && mkdir -p $(EM_TEST)/ir_no_current
	python3 tests/cases/em/narrow.py $(ANALYSIS_DEF_base) tests/cases/em/grid_narrow.tsv $(EM_TEST)/grid_narrow.def
	openroad -python -no_splash -exit analyses/em_grid.py --revision narrow --def $(EM_TEST)/grid_narrow.def \
		$(foreach lef,$(LEF_FILES),--lef $(lef)) --limits $(KIT_TECH_LEF) --ir build/signoff/rfseq/ir \
		--temperature $(EM_TEMPERATURE) --report $(EM_TEST)/grid_narrow.txt > $(EM_TEST)/grid_narrow.log 2>&1
	grep '^em narrow grid_vccd1: missed' $(EM_TEST)/grid_narrow.log
	cut -d, -f1-6 build/signoff/rfseq/ir/vccd1.current.csv > $(EM_TEST)/ir_no_current/vccd1.current.csv
	cp build/signoff/rfseq/ir/vssd1.current.csv $(EM_TEST)/ir_no_current/
	! openroad -python -no_splash -exit analyses/em_grid.py --revision no_current --def $(ANALYSIS_DEF_base) \
		$(foreach lef,$(LEF_FILES),--lef $(lef)) --limits $(KIT_TECH_LEF) --ir $(EM_TEST)/ir_no_current \
		--temperature $(EM_TEMPERATURE) --report $(EM_TEST)/grid_no_current.txt > $(EM_TEST)/grid_no_current.log 2>&1
	grep '^em no_current grid: cannot run' $(EM_TEST)/grid_no_current.log
	python3 tests/cases/em/narrow.py $(ANALYSIS_DEF_base) tests/cases/em/signal_narrow.tsv $(EM_TEST)/signal_narrow.def
	REVISION=narrow LEF_FILES='$(LEF_FILES)' LIB_FILES='$(SC_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(KIT_SRAM_LIB)' \
		DEF_FILE=$(EM_TEST)/signal_narrow.def SDC_FILE=constraints/rfseq_func.sdc \
		SPEF_FILE=$(ANALYSES)/crosstalk/base/ss_100C_1v60_doubled.spef ACTIVITY_FILE=build/signoff/rfseq/activity/activity.tcl \
		LIMITS_LEF=$(KIT_TECH_LEF) TEMPERATURE=$(EM_TEMPERATURE) VOLTAGE=$(EM_VOLTAGE) REPORT=$(EM_TEST)/signal_narrow.txt \
		openroad -no_init -no_splash -threads 2 -exit analyses/em_signal.tcl > $(EM_TEST)/signal_narrow.log 2>&1
	grep '^em narrow signal_clock: missed, worst ratio [0-9.]* (clknet_10_16_0_clk, met2 0.050 um' $(EM_TEST)/signal_narrow.log
	! python3 analyses/clock_em_check.py $(EM_TEST)/signal_narrow.txt > $(EM_TEST)/clock_narrow.log
	grep '^clock em narrow: FAIL, 1 of [0-9]* clock nets over the derated limit: clknet_10_16_0_clk ' $(EM_TEST)/clock_narrow.log
	grep -v '^set "::so::activity(seq_start)"' build/signoff/rfseq/activity/activity.tcl > $(EM_TEST)/activity.tcl
	! REVISION=no_activity LEF_FILES='$(LEF_FILES)' LIB_FILES='$(SC_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(KIT_SRAM_LIB)' \
		DEF_FILE=$(ANALYSIS_DEF_base) SDC_FILE=constraints/rfseq_func.sdc \
		SPEF_FILE=$(ANALYSES)/crosstalk/base/ss_100C_1v60_doubled.spef ACTIVITY_FILE=$(EM_TEST)/activity.tcl \
		LIMITS_LEF=$(KIT_TECH_LEF) TEMPERATURE=$(EM_TEMPERATURE) VOLTAGE=$(EM_VOLTAGE) REPORT=$(EM_TEST)/no_activity.txt \
		openroad -no_init -no_splash -threads 2 -exit analyses/em_signal.tcl > $(EM_TEST)/no_activity.log 2>&1
	grep '^em no_activity signal: cannot run' $(EM_TEST)/no_activity.log
	@echo "analyses tests: electromigration reports a miss on a narrowed strap and a narrowed clock net, and the clock check fails on it"
	@echo "analyses tests: electromigration fails on a current column and a driver's activity removed"

# the final layouts against the recorded hashes of runs/layout_hashes.tsv
layout-hashes:
	python3 scripts/layout_hashes.py --build build --list runs/layout_hashes.tsv --check

# the same comparison must fail on a copy of a GDS file with one byte of a shape changed
layout-hashes-fails:
	rm -rf $(ANALYSES)/hash_test && mkdir -p $(ANALYSES)/hash_test/flow/final
	cp $(BUILD)/final/6_final.def $(ANALYSES)/hash_test/flow/final/
	python3 tests/cases/layout_hashes/change_shape.py $(BUILD)/final/rfseq.gds $(ANALYSES)/hash_test/flow/final/rfseq.gds
	grep -E '^(revision|base\s)' runs/layout_hashes.tsv > $(ANALYSES)/hash_test/list.tsv
	! python3 scripts/layout_hashes.py --build $(ANALYSES)/hash_test --list $(ANALYSES)/hash_test/list.tsv --check \
		> $(ANALYSES)/hash_test/check.log
	grep 'flow/final/rfseq.gds differs' $(ANALYSES)/hash_test/check.log
	grep 'flow/final/6_final.def' $(ANALYSES)/hash_test/check.log
