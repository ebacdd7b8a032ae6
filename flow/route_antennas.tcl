# ANTENNAS LEFT AFTER DETAILED ROUTING
# The flow's repair after detailed routing adds diodes and bridges where it finds room. On a crowded spine it can
# find none: in trial t50 a data net into the acquisition register and in trial t51 a core_clk net into a leaf buffer
# kept a met3 run of two to three times the allowed side-area ratio through every round, though a diode stood beside
# the pin of t51's net, joined to it only on met4. This step runs ahead of the filler cells, on the routed database.
# Each net that still breaks a rule loses its wires and is routed again alone, with the others held; on t51's routed
# database that took 10 s and left no violation. A net that still breaks a rule after three rounds stops the flow.
proc antenna_nets {report} {
    set nets {}
    set handle [open $report]
    set net ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net $name
        } elseif {[string match *VIOLATED* $line] && $net ne "" && $net ni $nets} {
            lappend nets $net
        }
    }
    close $handle
    return $nets
}

set antenna_block [ord::get_db_block]
# The platform routes clock nets on met3 and met4 alone. With that range t51's clock net came back with the same met3
# run in three rounds, here and inside the routing step of signoff-27's first flow; with met1 to met4, as for signal
# nets, it cleared in one. Only the nets whose wires are removed are routed again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(NUM_CORES)
# The routed repair's routing arguments
set route_antenna_args [list -droute_end_iter 64 -or_seed 1]
set antenna_report [file join $::env(REPORTS_DIR) 5_route_antennas_left.log]
for {set round 0} {1} {incr round} {
    check_antennas -report_file $antenna_report
    set nets [antenna_nets $antenna_report]
    puts "route_antennas: round $round, [llength $nets] nets break an antenna rule: $nets"
    if {![llength $nets]} {
        break
    }
    if {$round == 3} {
        error "route_antennas: [llength $nets] nets still break an antenna rule after $round rounds: $nets"
    }
    global_route -start_incremental
    foreach name $nets {
        set net [$antenna_block findNet $name]
        if {$net eq "NULL"} {
            error "route_antennas: no net $name in the database"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route {*}$route_antenna_args
}
