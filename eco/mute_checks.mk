# spare report on the fixed layouts, with the spare pins that each fix connects and the units of placement
MUTE_LAYOUTS := build/mute_fix
MUTE_SPARE_UNITS := $(shell sed -n 's/^export SPARE_UNITS *= *//p' flow/config.mk)

.PHONY: spare-report-mute spare-report-qual-mute

# private, so that the rules that make the fixed layouts do not inherit them
spare-report-mute spare-report-qual-mute: private export SPARE_UNITS := $(MUTE_SPARE_UNITS)
spare-report-mute: private export SPARES_USED := $(MUTE_LAYOUTS)/base/spares_used.tsv
spare-report-qual-mute: private export SPARES_USED := $(MUTE_LAYOUTS)/qual/spares_used.tsv

spare-report-mute: $(MUTE_LAYOUTS)/base/rfseq.gds
	$(call spare_report,$(MUTE_LAYOUTS)/base/6_final.def,$(SPARES)/mute)

spare-report-qual-mute: $(MUTE_LAYOUTS)/qual/rfseq.gds
	$(call spare_report,$(MUTE_LAYOUTS)/qual/6_final.def,$(SPARES)/qual_mute)
