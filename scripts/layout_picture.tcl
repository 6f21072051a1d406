# picture of a placed or routed DEF: openroad, QT_QPA_PLATFORM=offscreen, LEF_FILES, DEF_FILE and IMAGE_FILE in the environment
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# the headless viewer takes no display settings, so the grid and the signal wiring are dropped from this
# copy to show the cells and the macros
foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# the viewer leaves out cells narrower than a pixel, so the layout is drawn at twice the width and
# halved; a palette keeps the committed file small
set width 800
set drawn [file rootname $::env(IMAGE_FILE)]_drawn.png
save_image -width [expr {2 * $width}] $drawn
exec convert $drawn -resize 50% PNG8:$::env(IMAGE_FILE)
file delete $drawn
