# VIOLATIONS LEFT BY DETAILED ROUTING
# In trial t67 detailed routing ended with four violations that its own rounds could not open: a met2 short at the
# south-east corner of bank 4, between a net of the bank's request logic and a slew buffer's net, and three met1
# spacings to the keep-out. Extraction then refused the layout and the routed repair stopped the flow. Every signal
# net that the router's last report names loses its wires and is routed again, with the others held, for up to three
# rounds. A violation that is still there after them stops the flow here, with the nets named.
proc knot_nets {report} {
    set nets {}
    if {![file exists $report]} {
        error "route_knots: no violation report $report"
    }
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {![regexp {^\s*srcs:} $line]} {
            continue
        }
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni $nets} {
                lappend nets $name
            }
        }
    }
    close $handle
    return $nets
}

set knot_block [ord::get_db_block]
set knot_report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
set knot_args [list -droute_end_iter 64 -or_seed 1 -output_drc [file join $::env(REPORTS_DIR) 5_route_knots.rpt]]
for {set round 0} {1} {incr round} {
    set signal_nets {}
    foreach name [knot_nets $knot_report] {
        set net [$knot_block findNet $name]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend signal_nets $net
        }
    }
    puts "route_knots: round $round, [llength $signal_nets] signal nets in violations"
    if {![llength $signal_nets]} {
        break
    }
    if {$round == 3} {
        error "route_knots: violations left after $round rounds on [lmap net $signal_nets { $net getName }]"
    }
    global_route -start_incremental
    foreach net $signal_nets {
        puts "route_knots: [$net getName] routed again"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route {*}$knot_args
    set knot_report [file join $::env(REPORTS_DIR) 5_route_knots.rpt]
}

source [file join [file dirname [file normalize [info script]]] .. tools route_repair.tcl]
