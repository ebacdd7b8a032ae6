foreach name {LIB_FILES NETLIST TOP SDC_FILE REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "port_timing: $name is not set"
    }
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
}
read_sdc $::env(SDC_FILE)

# WORST SLACK OF EACH PORT
# One line a port and side: the least slack over every path group, or none where no path is timed
proc worst {side args} {
    set least none
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set slack [get_property $end slack]
        if {$least eq "none" || $slack < $least} {
            set least $slack
        }
    }
    return $least
}

set report [open $::env(REPORT) w]
foreach port [all_inputs -no_clocks] {
    foreach side {max min} {
        puts $report "[get_full_name $port] input $side [worst $side -from $port]"
    }
}
foreach port [all_outputs] {
    foreach side {max min} {
        puts $report "[get_full_name $port] output $side [worst $side -to $port]"
    }
}
puts $report "end"
close $report
