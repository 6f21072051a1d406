# one corner's hand-off views: parasitics and a timing model; the abstract once
read_db $::env(DATABASE)
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(OUT_DIR)/rfseq_$::env(CORNER).spef
read_spef $::env(OUT_DIR)/rfseq_$::env(CORNER).spef

# the model carries the tree's own latency, not the clock's source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rfseq_$::env(CORNER) $::env(OUT_DIR)/rfseq_$::env(CORNER).lib

if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
