# estimates, and what is built on them, follow the extraction of the corner at hand, the slow one unless
# RC_RULES names another
if {![info exists ::env(RC_RULES)]} {
    set ::env(RC_RULES) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
}
set_extraction_rules_file $::env(RC_RULES) -flow
