source [file join [file dirname [info script]] padding.tcl]

# LAYER ADJUSTMENTS
# met1 carries the rails and the cells' pin access, and met2 the vias down to the pins, so global routing leaves
# more of them to detailed routing. met3 and met4 run free above the cells. Set here, the placer never reads them.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
