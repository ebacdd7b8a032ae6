# CORE CLOCK BRANCH DELAY
# The tree is balanced on estimated wires, and the routed channels and spine come out slower than the north band,
# where no macro blocks a layer. In trial t69 the branch of core_clk that feeds the north band and the spine's north
# half reached its 4,561 registers at 3.714 to 4.043 ns at ss, and the branch of the three lower bank rows its 1,749
# at 3.920 to 4.270 ns, so the skew was 0.556 ns against the plan's 0.5 ns. Once the tree's first split is routed,
# each branch's registers are timed on the kit's extraction, and a clock buffer goes in front of the earliest branch
# when it leads the others at both ends. The buffer is held from later repair. In trial t70 a clkbuf_2 there made
# that branch 0.39 ns later and, with the split's inverter lightly loaded, the other branch 0.13 ns earlier, so the
# skew came to 0.648 ns the other way; a clkbuf_16 loads the split as the branch's own clkinv_16 did.
set branch_master sky130_fd_sc_hd__clkbuf_16
set branch_lead_min 0.05

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(PUNE_HRE_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] .. tools clock_extraction.tcl]

# The tree's first net with more than one load, from the port down through single buffers and inverters
proc clock_driver_input {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[lindex [split [get_full_name $pin] /] end] in {A CLK A_N}} {
            return $pin
        }
    }
    return ""
}
# Loads whose output drives nothing, such as the antenna step's load cells, are no branches.
proc clock_branch_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            set out_net [get_nets -quiet -of_objects $output]
            if {[llength $out_net] && [llength [get_pins -quiet -of_objects $out_net -filter "direction == input"]]} {
                lappend loads $pin
                break
            }
        }
    }
    return $loads
}
set branch_net [get_nets -of_objects [get_ports core_clk]]
while {1} {
    set loads [clock_branch_loads $branch_net]
    if {[llength $loads] != 1} {
        break
    }
    set inst [get_cells -of_objects $loads]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {[llength $outputs] != 1} {
        break
    }
    set branch_net [get_nets -of_objects $outputs]
}
set branch_children [get_cells -of_objects [clock_branch_loads $branch_net]]
set child_names [lmap child $branch_children { get_full_name $child }]
puts "clock_branch: core_clk splits at net [get_full_name $branch_net] into [llength $child_names]: $child_names"

# Each register's branch, found by walking up its clock path to a child of the split
set sinks [::clock_arrival::sinks core_clk]
if {![dict exists $sinks slow]} {
    error "clock_branch: no register latencies at the slow corner (corners [dict keys $sinks])"
}
set above [dict create]
set ranges [dict create]
dict for {pin time} [dict get $sinks slow] {
    set step $pin
    set child ""
    for {set depth 0} {$depth < 40 && $child eq ""} {incr depth} {
        set key [get_full_name $step]
        if {![dict exists $above $key]} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $step] -filter "direction == output"]
            if {[llength $driver]} {
                set inst [get_cells -of_objects $driver]
                dict set above $key [list [get_full_name $inst] [clock_driver_input $inst]]
            } else {
                dict set above $key {}
            }
        }
        lassign [dict get $above $key] inst next
        if {$inst eq ""} {
            break
        }
        if {$inst in $child_names} {
            set child $inst
        }
        set step $next
        if {$step eq ""} {
            break
        }
    }
    if {$child eq ""} {
        continue
    }
    if {[dict exists $ranges $child]} {
        lassign [dict get $ranges $child] count least greatest
        dict set ranges $child [list [expr {$count + 1}] [expr {min($least, $time)}] [expr {max($greatest, $time)}]]
    } else {
        dict set ranges $child [list 1 $time $time]
    }
}
if {[dict size $ranges] < 2} {
    error "clock_branch: registers found below [dict size $ranges] of the split's children"
}
set early ""
dict for {child range} $ranges {
    lassign $range count least greatest
    puts [format "clock_branch: %s %d registers %.3f to %.3f ns at ss" $child $count $least $greatest]
    if {$early eq "" || $least < [lindex [dict get $ranges $early] 1]} {
        set early $child
    }
}
lassign [dict get $ranges $early] count early_least early_greatest
set others_least 1e9
set others_greatest -1e9
dict for {child range} $ranges {
    if {$child ne $early} {
        set others_least [expr {min($others_least, [lindex $range 1])}]
        set others_greatest [expr {max($others_greatest, [lindex $range 2])}]
    }
}
set lead [expr {min($others_least - $early_least, $others_greatest - $early_greatest)}]
puts [format "clock_branch: %s leads the other branches by %.3f ns at both ends" $early $lead]

# SRAM CLOCK GATES
# Each macro's clock pins against the registers that drive or read its pins, as the clock check measures them. In
# trial t69 bank 3's pins were 0.217 ns later than its registers at ss (limit 0.2 ns), and 0.237 ns with the branch
# buffer (trial t71). Its port-1 gate, like those of banks 1 and 5, hangs on the east margin's one leaf net, 1,485 um
# long, which delays it by about 0.5 ns, and a gate of drive 2 or 4 there gained under 5 ps (trials t71 and t73). So
# the gate of the latest clock pin of each macro more than gate_aim late takes its clock from the net ahead of its
# leaf buffer, where that buffer does not invert. The aim is read on this step's extraction, which put bank 3 at
# +0.167 ns and banks 1 and 5 at +0.117 and +0.097 ns where the sign-off read +0.237, +0.186 and +0.150 ns. With bank
# 3's gate alone moved, bank 1 came to +0.206 ns (trial t76); with all three, the leaf's two registers of bank 5
# ended 0.59 ns after the earliest register (trial t79). Banks 1 and 3 move at an aim of 0.10 ns (trial t78).
set gate_aim 0.10
set parent_master sky130_fd_sc_hd__clkbuf_16
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}
proc macro_registers {macro} {
    set registers {}
    set seen {}
    set frontier {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && ![string match clk* [[$iterm getMTerm] getName]]} {
            lappend frontier $net
        }
    }
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach other [$net getITerms] {
                set inst [$other getInst]
                set master [[$inst getMaster] getName]
                if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
                    continue
                }
                dict set seen [$inst getName] 1
                if {[regexp {__s?e?df} $master]} {
                    lappend registers [string map {\\ {}} [$inst getName]]
                } elseif {[regexp {__(clk)?(dly)?buf|__inv} $master]} {
                    foreach pass [$inst getITerms] {
                        if {[$pass getNet] ne "NULL" && [[$pass getMTerm] getSigType] eq "SIGNAL"} {
                            lappend next [$pass getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return $registers
}
set branch_block [ord::get_db_block]
# Register names are compared without the escapes of their brackets, which the timer and the database write apart
set register_times [dict create]
dict for {pin time} [dict get $sinks slow] {
    dict set register_times [string map {\\ {}} [get_full_name $pin]] $time
}
set gate_moves {}
foreach macro [$branch_block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set name [$macro getName]
    set pin_times {}
    set latest ""
    foreach pin [get_pins -quiet "$name/clk0 $name/clk1"] {
        set time [pin_arrival $pin slow]
        if {$time ne ""} {
            lappend pin_times $time
            if {$latest eq "" || $time > [lindex $latest 1]} {
                set latest [list [get_full_name $pin] $time]
            }
        }
    }
    set times {}
    foreach register [macro_registers $macro] {
        if {[dict exists $register_times "$register/CLK"]} {
            lappend times [dict get $register_times "$register/CLK"]
        }
    }
    if {![llength $pin_times] || [llength $times] < 10} {
        error "clock_branch: $name has [llength $pin_times] timed clock pins and [llength $times] timed registers"
    }
    set late [expr {[tcl::mathop::+ {*}$pin_times] / [llength $pin_times] - [tcl::mathop::+ {*}$times] / [llength $times]}]
    set move ""
    if {$late > $gate_aim} {
        set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $latest 0]]] \
            -filter "direction == output"]]
        set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $gate]/CLK]] \
            -filter "direction == output"]]
        set leaf_inst [$branch_block findInst [get_full_name $leaf]]
        if {[regexp {__clkbuf_|__buf_} [[$leaf_inst getMaster] getName]]} {
            set input [clock_driver_input $leaf]
            set parent [$branch_block findNet [get_full_name [get_nets -of_objects $input]]]
            set gate_inst [$branch_block findInst [get_full_name $gate]]
            set move [list $gate_inst $parent [$branch_block findInst [get_full_name [get_cells -of_objects \
                [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]]]]
            lappend gate_moves $move
        }
    }
    puts [format "clock_branch: %s clock pins %+.3f ns against %d registers at its pins%s" $name $late [llength $times] \
        [expr {$move eq "" ? "" : ", [[lindex $move 0] getName] moves to [[lindex $move 1] getName]"}]]
}

set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set places [dict create]
foreach inst [$branch_block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
set moved [dict create]
set touched [dict create]
foreach move $gate_moves {
    lassign $move gate parent driver
    set clock_pin [$gate findITerm CLK]
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    dict set touched [$old getName] $old
    dict set touched [$parent getName] $parent
    # The net ahead of the leaf now carries the gate's wire too. With the buf_6 that drove it, bank 5's port-1 pin
    # came 0.14 ns later than with a clkbuf_16 (trials t75 and t78), so its driver takes the largest clock buffer
    if {[regexp {__clkbuf_|__buf_} [[$driver getMaster] getName]]} {
        $driver swapMaster [[ord::get_db] findMaster $parent_master]
        foreach iterm [$driver getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
}
if {$lead >= $branch_lead_min} {
    set child_inst [$branch_block findInst $early]
    lassign [$child_inst getLocation] child_x child_y
    set delay [insert_buffer -load_pins [clock_driver_input [get_cells $early]] -buffer_cell $branch_master \
        -location [list [expr {double($child_x) / $unit}] [expr {double($child_y) / $unit}]] \
        -buffer_name core_clk_branch_delay -net_name core_clk_branch_delay]
    set delay_name [get_full_name $delay]
    set_dont_touch [get_cells $delay_name]
    puts [format "clock_branch: %s (%s) ahead of %s" $delay_name [file tail $branch_master] $early]
} else {
    puts "clock_branch: no buffer, the lead is under [format %.2f $branch_lead_min] ns"
}

if {$lead >= $branch_lead_min || [llength $gate_moves]} {
    detailed_placement
    check_placement

    # Nets of the new buffer, of every cell that the legaliser moved and of the moved gates' clocks lose their wires
    # and are routed again
    foreach inst [$branch_block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    global_route -start_incremental
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -or_seed 1 -output_drc [file join $::env(REPORTS_DIR) 5_clock_branch_drc.rpt]
    set drc_report [file join $::env(REPORTS_DIR) 5_clock_branch_drc.rpt]
    set handle [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    if {$violations} {
        error "clock_branch: $violations routing violations after the buffer went in, see $drc_report"
    }
    puts "clock_branch: [dict size $touched] nets routed again"
}
