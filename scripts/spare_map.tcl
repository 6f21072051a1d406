foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the headless viewer takes no display settings, so the grid is dropped from this copy to show the cells
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}

# the die box is drawn at twice the map's scale and then halved, because the viewer leaves out cells narrower
# than a pixel. The viewer rounds the picture's corner and size to whole pixels, so marks are placed at the
# scale asked for and may sit up to a pixel off.
set die [$block getDieArea]
set x0 [expr {double([$die xMin]) / $dbu}]
set y0 [expr {double([$die yMin]) / $dbu}]
set x1 [expr {double([$die xMax]) / $dbu}]
set y1 [expr {double([$die yMax]) / $dbu}]
set width [expr {[info exists ::env(MAP_WIDTH)] ? $::env(MAP_WIDTH) : 760}]
set layout [file rootname $::env(IMAGE_FILE)]_layout.png
save_image -area [list $x0 $y0 $x1 $y1] -width [expr {2 * $width}] $layout
exec convert $layout -resize 50% $layout
lassign [exec identify -format "%w %h" $layout] pixels_x pixels_y
if {abs($pixels_x - $width) > 1} {
    error "layout picture is $pixels_x px wide, $width px asked for"
}
set scale [expr {$width / ($x1 - $x0)}]
proc pixel {x y} {
    list [expr {($x - $::x0) * $::scale}] [expr {($::y1 - $y) * $::scale}]
}

# one ring per group, with a dot for each spare flop in the colour of its clock
set colours {core_clk "#00e5ff" host_clk "#ff9f1a"}
set draw {}
set channel [open $::env(MAP)]
gets $channel
set groups 0
while {[gets $channel line] >= 0} {
    lassign [split $line \t] group x y domains
    lassign [pixel $x $y] px py
    lappend draw -fill none -stroke white -strokewidth 1.5 \
        -draw [format "circle %.1f,%.1f %.1f,%.1f" $px $py [expr {$px + 7}] $py]
    set offset -3
    foreach domain [split $domains ,] {
        if {[dict exists $colours $domain]} {
            lappend draw -stroke none -fill [dict get $colours $domain] \
                -draw [format "circle %.1f,%.1f %.1f,%.1f" [expr {$px + $offset}] $py [expr {$px + $offset + 2.5}] $py]
        }
        incr offset 6
    }
    lappend draw -stroke none -fill white -pointsize 9 \
        -draw [format "text %.0f,%.0f '%s'" [expr {$px + 9}] [expr {$py - 5}] [string range $group 7 end]]
    incr groups
}
close $channel
if {!$groups} {
    error "no group in $::env(MAP)"
}

set legend [list -fill black -stroke none -draw "rectangle 0,0 190,18" \
    -fill [dict get $colours core_clk] -draw "circle 10,9 13,9" -fill white -pointsize 11 -draw "text 18,13 'core_clk'" \
    -fill [dict get $colours host_clk] -draw "circle 90,9 93,9" -fill white -draw "text 98,13 'host_clk'"]
exec convert $layout -font DejaVu-Sans {*}$draw {*}$legend $::env(IMAGE_FILE)
file delete $layout
puts "spare map: $groups groups on $::env(IMAGE_FILE), $pixels_x x $pixels_y px"
