# the track reserve in the gaps guides the global placer only: detailed placement would take the
# partial blockages for hard ones around the taps, and DEF has no soft partial blockage
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# tie cells beside some cells break npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
