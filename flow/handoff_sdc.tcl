foreach name {LEF_FILES LIB_FILES DEF_FILE SPEF_FILE CONSTRAINTS MODE SDC_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_sdc: $name is not set"
    }
}

# LAYOUT AND PARASITICS
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# MODE
# The port budgets follow the built tree, so the constraints are read as the sign-off reads them: with the mode
# set, the tree marked as built and the corner's parasitics already in place.
set ::SIGNOFF_MODE $::env(MODE)
set ::env(SIGNOFF_MODE) $::env(MODE)
unset -nocomplain ::env(TEST_PORTS)
set ::clock_tree_built 1
source $::env(CONSTRAINTS)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)

# CLOCK LATENCIES
# The insertion delay of each clock is taken over its rising-edge registers. The SRAM clock pins and the clock
# gates are no registers of the tree and are left out.
if {![info exists ::env(LATENCY_OUT)] || $::env(LATENCY_OUT) eq ""} {
    exit
}
set report [open $::env(LATENCY_OUT) w]
puts $report "# clock registers early_least early_mean late_mean late_greatest (ns, at the clock port)"
foreach clock [all_clocks] {
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} {
            continue
        }
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    set name [get_name $clock]
    if {![llength $late]} {
        error "handoff_sdc: $name reaches no register"
    }
    set count [llength $late]
    puts $report [format "%-8s %5d %8.4f %8.4f %8.4f %8.4f" $name $count [tcl::mathfunc::min {*}$early] \
        [expr {[tcl::mathop::+ {*}$early] / $count}] [expr {[tcl::mathop::+ {*}$late] / $count}] \
        [tcl::mathfunc::max {*}$late]]
}
close $report
