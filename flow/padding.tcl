# A tie cell beside some cells breaks the kit's npc.2 rule, so tie cells keep a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
