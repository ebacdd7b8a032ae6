set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob [file join [file dirname [info script]] .. build flow views *.lef]] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros and blockages on the signal layers, without the supply grid and its pins
set options {}
foreach {control value} {
    "Layers/met4" false "Layers/met5" false "Nets/Power" false "Nets/Ground" false
} {
    lappend options -display_option [list $control $value]
}
set resolution 2.0
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
