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

# DETOURS
# In trial t65 a net between two cells of the spine, 680 um apart, came back from detailed routing 3,529 um long,
# round by the east margin, where the repair inside the routing step then put three diodes on it; the sign-off read
# 1.78 ns of slew at its far load. A signal net whose wire is over three times its pins' half perimeter and 300 um
# longer loses the diodes that stand more than 50 um outside its other pins' box, and its wires, and is routed again
# alone. The antenna rounds below then judge it like every other net.
# Clock nets are held to twice their half perimeter. In trial t68 the core_clk trunk net to the west column's upper
# banks came back 2,933 um long over a half perimeter of 942 um, and the leaf net below it 1,234 um over 495 um; their
# slews of 0.50 and 0.33 ns made the capture registers of banks 2, 4 and 6 up to 0.47 ns later than the mean, and the
# core_clk skew 0.700 ns at ss against the plan's 0.5 ns.
# The antenna step's helpers are its diodes and its load cells (antload, a buffer whose output drives nothing). In
# trial t80 a load cell stood 680 um from the net's other pins, in the west margin, and the net's 2,192 um of wire gave
# 2.65 ns of slew at ss; counted in the box, it hid the detour.
proc antenna_helper {inst} {
    if {[string match *__diode_* [[$inst getMaster] getName]]} {
        return 1
    }
    if {![string match antload* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return 0
        }
    }
    return 1
}
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
# Returns the number of nets routed again; the layout rules' step below calls it once more after its own routing.
proc route_detours {antenna_block unit route_antenna_args} {
    set detours {}
    foreach net [$antenna_block getNets] {
        set kind [$net getSigType]
        if {$kind ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
            continue
        }
        set ratio [expr {$kind eq "CLOCK" ? 2.0 : 3.0}]
        set length [expr {double([[$net getWire] getLength]) / $unit}]
        if {$length < 300.0} {
            continue
        }
        set box {}
        foreach iterm [$net getITerms] {
            if {[antenna_helper [$iterm getInst]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            if {$box eq ""} {
                set box [list $x $y $x $y]
            }
            lassign $box lx ly ux uy
            set box [list [expr {min($lx, $x)}] [expr {min($ly, $y)}] [expr {max($ux, $x)}] [expr {max($uy, $y)}]]
        }
        foreach bterm [$net getBTerms] {
            set pin_box [$bterm getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            if {$box eq ""} {
                set box [list $x $y $x $y]
            }
            lassign $box lx ly ux uy
            set box [list [expr {min($lx, $x)}] [expr {min($ly, $y)}] [expr {max($ux, $x)}] [expr {max($uy, $y)}]]
        }
        if {$box eq ""} {
            continue
        }
        lassign $box lx ly ux uy
        set span [expr {double($ux - $lx + $uy - $ly) / $unit}]
        if {$length > $ratio * $span && $length > $span + 300.0} {
            lappend detours [list $net $length $span $box]
        }
    }
    if {[llength $detours]} {
        global_route -start_incremental
        foreach detour $detours {
            lassign $detour net length span box
            lassign $box lx ly ux uy
            set margin [expr {round(50.0 * $unit)}]
            set removed 0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![antenna_helper $inst]} {
                    continue
                }
                lassign [$inst getLocation] x y
                if {$x < $lx - $margin || $x > $ux + $margin || $y < $ly - $margin || $y > $uy + $margin} {
                    $iterm disconnect
                    odb::dbInst_destroy $inst
                    incr removed
                }
            }
            odb::dbWire_destroy [$net getWire]
            puts [format "route_antennas: net %s routed %.0f um over a half perimeter of %.0f um, %d far helpers removed, routed again" \
                [$net getName] $length $span $removed]
        }
        global_route -end_incremental
        detailed_route {*}$route_antenna_args
    }
    return [llength $detours]
}
route_detours $antenna_block $unit $route_antenna_args
source [file join [file dirname [file normalize [info script]]] clock_branch.tcl]

# REPAIR AGAIN
# The nets that the detour step routes again, and those that the clock step touches, were never seen by the routed
# repair, whose six rounds in trial t81 also ended with 12 pins past their limits and the router's note that more
# rounds give more. The routed repair runs once more here, on these wires.
source [file join [file dirname [file normalize [info script]]] .. tools route_repair.tcl]
# The spare reach and the north band's density, which the steps since placement can break, are mended next
source [file join [file dirname [file normalize [info script]]] route_rules.tcl]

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
    # Nets that two rounds of routing alone did not clear get the repair's diodes or jumpers, which detailed routing
    # then joins. In trial t65, after the detours were routed again, three nets kept a violation through three rounds.
    if {$round == 2} {
        repair_antennas
        detailed_route {*}$route_antenna_args
        continue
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
