# picture of a placed DEF: openroad, QT_QPA_PLATFORM=offscreen, LEF_FILES, DEF_FILE and IMAGE_FILE in the environment
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# the headless viewer takes no display settings, so the grid is dropped from this copy to show the cells
foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
save_image -resolution 2.0 $::env(IMAGE_FILE)
