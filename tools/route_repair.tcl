# ROUTED REPAIR
# Slew, load, setup and hold are repaired once more on extracted wires. Long routes in the spine and the bank strips
# run past the global-route estimates, so pins there broke the slew limit after routing. Each round routes the changed
# nets again and keeps only rounds that gain, and late nets that go round are shortened.
set_propagated_clock [all_clocks]
# The flow's routing step sets no cell list, and repair had put in three buf_12 cells that the approved list bars
set_dont_use $::env(DONT_USE_CELLS)

# CUT RESISTANCES
# The platform's layer settings give via3 0.377 and via4 0.0058 ohm a cut, a tenth and a sixtieth of the values in
# the kit's technology LEF, which the sign-off extracts with. On release 2.0's layout the worst twenty nets by slew
# read 11% less resistance here than in the sign-off, two thirds of it in via3 cuts, and 2.4% less with the kit's
# values set. They are set on the database in ohms, since set_layer_rc takes the unit of the Liberty read first.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Every net is extracted exactly, so that repair judges long nets that go round a channel by their routed wires.
# Setup keeps 0.35 ns in hand for the sign-off's extraction: on the 3.777 mm2 outline the repair ended at +0.068 ns
# and the sign-off read -0.240 ns on the return chain's path from bank 0 to the column path (run s777), 0.47 ns later
# at the launch clock, 0.36 ns at the capture clock and 0.13 ns in the data; 50 ps had been enough on the larger die.
# The rules are the kit's slow-corner set, which the sign-off's extraction uses at ss. With the platform's rules a
# detoured net of 1,741 um read 0.194 pF and 1,660 ohm here and 0.238 pF and 2,297 ohm in the sign-off, and seven
# pins that the repair had left under 0.6 ns came to 0.76 to 0.89 ns (trial t21).
set extraction [list -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre -exact]
set route_args [list -droute_end_iter 64 -or_seed 1]
# Case analysis holds test_mode constant, and repair sees no slew on a constant net, though the sign-off measures it:
# the test_mode net to every SRAM chip select, sent round a channel, reached 0.864 ns at ss. Lifting the case for the
# whole repair (release 1.1) also freed the reset bypass muxes, so the repair timed the raw reset ports and test_mode
# into the acquisition domain's recovery checks (-11.7 ns at 3.777 mm2). It then judged every round by that false
# total slack, undid the rounds that mended 50 slew misses on long nets, and left 51 pins over the limit. The case is
# therefore moved from the port to the pins that the test_mode tree controls, through its buffers and inverters:
# the tree's own nets are no longer constant and get repaired, and every path past it is timed as the sign-off's func
# mode times it. The case goes back onto the port after the repair.
proc test_mode_tree {port value} {
    set controlled {}
    set tree_nets {}
    set queue [list [list [get_nets -of_objects [get_ports $port]] $value]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level
        lappend tree_nets [get_full_name $net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -of_objects $cell]
            set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
            if {[llength $outputs] == 1 && [get_property $lib_cell is_buffer]} {
                lappend queue [list [get_nets -of_objects $outputs] $level]
            } elseif {[llength $outputs] == 1 && [get_property $lib_cell is_inverter]} {
                lappend queue [list [get_nets -of_objects $outputs] [expr {1 - $level}]]
            } elseif {[llength $outputs]} {
                lappend controlled [list [get_full_name $pin] $level]
            }
        }
    }
    list $controlled $tree_nets
}
lassign [test_mode_tree test_mode 0] controlled tree_nets
if {![llength $controlled]} {
    error "route_repair: the test_mode tree controls no pin"
}
puts "route_repair: test_mode held at [llength $controlled] controlled pins, its tree of [llength $tree_nets] nets free"
unset_case_analysis [get_ports test_mode]
foreach item $controlled {
    lassign $item pin level
    set_case_analysis $level [get_pins $pin]
}
# The repair aims under 0.55 ns on its own extraction. The sign-off couples more capacitance to a net than this
# extraction does, most of all from wires on the next layer beside it, and read nets that the repair had at 0.4 ns
# or more up to 0.132 ns slower on three layouts. An aim of 0.58 ns would leave two standard deviations of that under
# the limit, but in trial t40 it left six pins over the aim that the rounds could not mend, and the sign-off read
# 1.047 ns on one of them. The SDC's limit is set again after it.
set_max_transition 0.55 [current_design]
repair_routed_timing -rounds 6 -setup_margin 0.35 -hold_margin 0.05 -all_gains -extract_args $extraction \
    -route_args $route_args -design_args [list -slew_margin 20 -cap_margin 20]
foreach item $controlled {
    lassign $item pin level
    if {[llength [get_pins -quiet $pin]]} {
        unset_case_analysis [get_pins $pin]
    }
}
set_case_analysis 0 [get_ports test_mode]
set_max_transition 0.75 [current_design]
extract_parasitics {*}$extraction
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

