# tie cells beside some cells break npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# capacity held back on the lower layers, where pin access and the rails crowd the detailed router
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3-met5 0.1
