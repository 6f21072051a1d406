# hand-off SDC of each mode and corner, with the port delays as numbers
HANDOFF_MODES := func shift
HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rfseq_$(mode)_$(corner).sdc))
HANDOFF_QUAL_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_QUAL)/rfseq_qual_$(mode)_$(corner).sdc))

.PHONY: handoff-sdc
handoff-sdc: $(HANDOFF_SDC_FILES) $(HANDOFF_QUAL_SDC_FILES)

# $(1) output, $(2) DEF, $(3) corner, $(4) SPEF, $(5) mode's SDC
define handoff_sdc
	@mkdir -p $(dir $(1))
	LEF_FILES='$(LEF_FILES)' LIB_FILES='$(SC_DIR)/lib/sky130_fd_sc_hd__$(3).lib $(SRAM_LIB)' DEF_FILE=$(2) \
		SPEF_FILE=$(4) SDC_FILE=$(5) CORNER=$(3) OUT_SDC=$(1) \
		openroad -no_init -exit scripts/handoff_sdc.tcl > $(basename $(1)).log 2>&1 \
		|| { tail -20 $(basename $(1)).log; rm -f $(1); exit 1; }
	$(call check_logs,$(basename $(1)).log)
endef

# the routed database of each revision, with the parasitics that its Liberty views were written from
# $(1) corner
define handoff_sdc_rules
$(HANDOFF)/rfseq_%_$(1).sdc: constraints/rfseq_%.sdc $(HANDOFF)/rfseq_$(1).spef scripts/handoff_sdc.tcl
	$$(call handoff_sdc,$$@,$(RESULTS)/6_final.def,$(1),$(HANDOFF)/rfseq_$(1).spef,$$<)

$(HANDOFF_QUAL)/rfseq_qual_%_$(1).sdc: constraints/rfseq_%.sdc constraints/rfseq_qual_%.sdc \
		$(HANDOFF_QUAL)/rfseq_$(1).spef scripts/handoff_sdc.tcl
	$$(call handoff_sdc,$$@,$(ECO_FINAL)/6_final.def,$(1),$(HANDOFF_QUAL)/rfseq_$(1).spef,constraints/rfseq_qual_$$*.sdc)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rules,$(corner))))
