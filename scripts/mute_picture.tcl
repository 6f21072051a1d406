foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# nets of the fix
set channel [open $::env(NETS_FILE)]
set fix_nets [split [string trim [read $channel]] \n]
close $channel
foreach name $fix_nets {
    if {[$block findNet $name] == "NULL"} {
        error "net $name of $::env(NETS_FILE) is not in $::env(DEF_FILE)"
    }
}

# the grid and the wiring of every other net are dropped from this copy, so that the fix's wires stand
# out and the pins stay drawn
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    if {[lsearch -exact $fix_nets [$net getName]] < 0 && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# the viewer leaves out cells narrower than a pixel, so the layout is drawn at twice the width and
# halved. Highlights are only drawn with the viewer running, even offscreen.
set width 800
set stem [file join $::env(WORK_DIR) mute_picture]
gui::show {
    save_image -width [expr {2 * $width}] ${stem}_plain.png
    foreach name $fix_nets {
        gui::highlight_net $name 3
    }
    save_image -width [expr {2 * $width}] ${stem}_marked.png
} false

# the highlight's one-pixel lines would fade when halved, so the pixels where the two pictures differ
# are widened to three and painted in the fix's own colour. A palette keeps the committed file small.
set colour "#ff2bd6"
exec convert ${stem}_marked.png ${stem}_plain.png -compose difference -composite -colorspace gray \
    -threshold 0 -morphology Dilate Square:1 ${stem}_mask.png
exec convert ${stem}_plain.png ( +clone -fill $colour -colorize 100 ) ${stem}_mask.png -composite \
    -resize 50% PNG8:$::env(IMAGE_FILE)
file delete ${stem}_plain.png ${stem}_marked.png ${stem}_mask.png
lassign [exec identify -format "%w %h" $::env(IMAGE_FILE)] pixels_x pixels_y
puts "mute picture: [llength $fix_nets] nets on $::env(IMAGE_FILE), $pixels_x x $pixels_y px"
