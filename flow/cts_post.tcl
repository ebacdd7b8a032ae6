source [file join [file dirname [info script]] padding.tcl]

# INDEX CLOCK GATES
# The index's two clock gates keep the drive 2 that the step ahead of the repair gave them, and are held from repair,
# which sizes them back down to drive 1. The banks' gates are left to the repair: held at drive 2 beside the pins at
# the channel mouths, they left a knot of five routing violations at bank 4's spine-side corner that detailed routing
# did not clear in 460 passes (trial t64).
set index_gates {}
foreach pin [get_pins {u_index.u_macro/clk0 u_index.u_macro/clk1}] {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend index_gates [get_full_name [get_cells -of_objects $driver]]
    }
}
if {[llength $index_gates] != 2} {
    error "cts_post: [llength $index_gates] index clock gates found, 2 expected"
}
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_2]
foreach name $index_gates {
    set gate [[ord::get_db_block] findInst $name]
    if {[[$gate getMaster] getName] ne [$gate_master getName]} {
        $gate swapMaster $gate_master
    }
}
set_dont_touch [get_cells $index_gates]
puts "cts_post: [llength $index_gates] index clock gates at drive 2, held from repair"

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean clock arrival at the registers, which the SDC reads from the built tree
set ::clock_tree_built 1
read_sdc $::env(PUNE_HRE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LATENCIES
# Mean register latency of each clock and the latency of the SRAM clock pins, at each corner
proc report_tree_latency {} {
    foreach corner {slow fast} {
        foreach clock {core_clk axi_clk acq_clk} {
            puts [format "cts_post: %s %s mean register latency %.3f ns" $corner $clock [mean_clock_arrival $clock $corner]]
        }
        set latest -1e9
        set earliest 1e9
        foreach pin [get_pins {u_bank*.u_macro/clk0 u_bank*.u_macro/clk1 u_index.u_macro/clk0 u_index.u_macro/clk1}] {
            with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
            set head "(core_clk ^) r "
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
                continue
            }
            set latest [expr {max($latest, $late)}]
            set earliest [expr {min($earliest, $early)}]
        }
        puts [format "cts_post: %s SRAM clock pins from %.3f to %.3f ns" $corner $earliest $latest]
    }
}
report_tree_latency

# AXI TREE DELAY
# axi_clk reaches the register file alone, so its tree is far shallower than core_clk's. Clock buffers after the
# port bring its mean register latency to the core's at the slow corner, as paths between the two are timed as
# synchronous. They are kept from later repair.
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set axi_port [$block findBTerm axi_clk]
set port_x [expr {double([[[lindex [$axi_port getBPins] 0] getBBox] xMin]) / $unit}]
set port_y [expr {20.0}]
# Each buffer adds about 0.16 ns. The repair after the tree and the routed wires later add more to core_clk's tree
# than to axi_clk's: 0.08 to 0.2 ns more on release 2.0's layouts (signoff-6 and the run with the index strip), 0.26
# ns more in trial t50, in which the placer had left the SRAM clock gates where it liked, leaf buffers 300 and 410 um
# away drove the index's clock pins and the core tree came out 0.35 ns deeper, and 0.04 ns more in trial t51, with
# every SRAM clock gate at its pins. The buffers stop with axi_clk
# about 0.12 ns late at the tree: t51 stopped 0.19 ns late and its routed layout read axi_clk 0.155 ns late at the
# slow corner (limit 0.2 ns), with every configuration copy within 0.23 ns of its loads, and release 3.1's first
# layout stopped 0.256 ns late and read 0.248 ns late. With every SRAM clock gate at its pins the routed core tree
# gains no more than 0.04 ns on axi_clk's.
set target_gap -0.12
set step_limit [expr {$target_gap + 0.08}]
set added {}
for {set count 0} {$count < 24} {incr count} {
    set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
    if {$gap < $step_limit} {
        break
    }
    set root [[$axi_port getNet] getName]
    set names_before [dict create]
    foreach inst [$block getInsts] {
        dict set names_before [$inst getName] 1
    }
    insert_buffer -net $root -buffer_cell sky130_fd_sc_hd__clkbuf_2 -location [list $port_x $port_y] \
        -buffer_name axi_clk_delay -net_name axi_clk_delay
    foreach inst [$block getInsts] {
        if {![dict exists $names_before [$inst getName]]} {
            lappend added [$inst getName]
        }
    }
    estimate_parasitics -placement
}
# A buffer moves the gap by about 0.16 ns, so the last one is sized to bring the gap nearest the aim. Release 3.1's
# first layout stopped 0.256 ns late at the tree and read axi_clk 0.248 ns late when routed, over the 0.2 ns limit.
if {[llength $added]} {
    set last [$block findInst [lindex $added end]]
    set best {}
    foreach name {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} {
        $last swapMaster [[ord::get_db] findMaster $name]
        estimate_parasitics -placement
        set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
        if {$best eq "" || abs($gap - $target_gap) < [lindex $best 0]} {
            set best [list [expr {abs($gap - $target_gap)}] $name]
        }
    }
    $last swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
    set_dont_touch [get_cells $added]
}
puts [format "cts_post: %d clock buffers ahead of the axi_clk tree, core minus axi latency %.3f ns at the slow corner" \
    [llength $added] [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]]

# COPY LEAVES
# The configuration copies run on axi_clk beside the core_clk registers that they feed, in the spine's middle, where
# core_clk arrives later than its mean. Their clock pins are moved behind clock buffers until axi_clk there comes
# within half a buffer of the core_clk arrival at their loads, so that the two trees meet there without hold buffers.
proc clock_pin_latency {pin clock} {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return {}
    }
    expr {($early + $late) / 2 * 1e-9}
}

# Clock pins of a copy on the axi_clk tree: its clock gates and the registers that no gate feeds
proc copy_clock_pins {copy} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match "$copy.*" [$inst getName]] || !([string match *sdlclkp* $master] || [regexp {__s?e?df} $master])} {
            continue
        }
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set gated 0
        foreach driver [[$pin getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match *sdlclkp* [[[$driver getInst] getMaster] getName]]} {
                set gated 1
            }
        }
        if {!$gated} {
            lappend pins $pin
        }
    }
    return $pins
}

proc copy_load_mean {copy} {
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "$copy.*" [$inst getName]] || ![regexp {__s?e?df} [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach sink [get_fanout -from [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -endpoints_only] {
                set load [get_cells -of_objects $sink]
                set clock_pin [get_pins -quiet [get_full_name $load]/CLK]
                if {![llength $clock_pin] || [string match "$copy.*" [get_full_name $load]]} {
                    continue
                }
                set latency [clock_pin_latency $clock_pin core_clk]
                if {$latency ne ""} {
                    set total [expr {$total + $latency}]
                    incr count
                }
            }
        }
    }
    if {!$count} {
        error "cts_post: no core_clk load of $copy"
    }
    expr {$total / $count}
}

proc copy_launch {copy} {
    set total 0.0
    set pins [copy_clock_pins $copy]
    if {![llength $pins]} {
        error "cts_post: no clock pin of $copy on a clock net"
    }
    foreach pin $pins {
        set latency [clock_pin_latency [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] axi_clk]
        if {$latency eq ""} {
            error "cts_post: no axi_clk arrival at [[$pin getInst] getName]"
        }
        set total [expr {$total + $latency}]
    }
    expr {$total / [llength $pins]}
}

# Each round puts one clock buffer on each leaf net that feeds the copy, in front of the copy's pins alone. A round
# that leaves the copy further from the target than before is taken back.
set copy_buffers 0
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
foreach copy {u_record_config u_main_config u_zoom_config u_columns_main_config u_columns_zoom_config} {
    set target [copy_load_mean $copy]
    set launch [copy_launch $copy]
    puts [format "cts_post: %s axi_clk %.3f ns, core_clk at its loads %.3f ns at the slow corner, before" $copy \
        [expr {$launch * 1e9}] [expr {$target * 1e9}]]
    for {set round 0} {$round < 6 && $target - $launch > 0.1e-9} {incr round} {
        set by_net [dict create]
        foreach pin [copy_clock_pins $copy] {
            dict lappend by_net [[$pin getNet] getName] $pin
        }
        set added {}
        dict for {net net_pins} $by_net {
            set x 0.0
            set y 0.0
            set names {}
            foreach pin $net_pins {
                lassign [[$pin getInst] getLocation] px py
                set x [expr {$x + double($px) / $unit}]
                set y [expr {$y + double($py) / $unit}]
                lappend names "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
            }
            set count [llength $net_pins]
            set name ${copy}_clock_delay_${round}_[llength $added]
            insert_buffer -net $net -load_pins [get_pins $names] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
                -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name $name -net_name $name
            lappend added $name
        }
        estimate_parasitics -placement
        set next [copy_launch $copy]
        puts [format "cts_post: %s round %d, %d buffers, axi_clk %.3f ns" $copy $round [llength $added] [expr {$next * 1e9}]]
        if {$next - $target > $target - $launch} {
            set names [lmap cell [get_cells -quiet ${copy}_clock_delay_${round}_*] {get_full_name $cell}]
            if {![llength $names]} {
                error "cts_post: the buffers of round $round of $copy are not found"
            }
            remove_buffers {*}$names
            estimate_parasitics -placement
            set launch [copy_launch $copy]
            puts [format "cts_post: %s round %d taken back, axi_clk %.3f ns" $copy $round [expr {$launch * 1e9}]]
            break
        }
        set launch $next
        incr copy_buffers [llength $added]
    }
    puts [format "cts_post: %s axi_clk %.3f ns, core_clk at its loads %.3f ns at the slow corner, after" $copy \
        [expr {$launch * 1e9}] [expr {$target * 1e9}]]
}
puts "cts_post: $copy_buffers clock buffers ahead of the configuration copies"

# The port budgets are read again against the balanced trees
read_sdc $::env(PUNE_HRE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree_latency

# PORT NETS
# Every port keeps its buffer: the repair after the tree took out a buffer after acq_valid's port buffer and hung its
# loads on the port net itself (trial t25). The nets between the signal ports and their buffers are held through
# the repairs of this step and freed at its end, since held through routing they got no antenna diodes and no slew
# repair (signoff-21). Clock ports are left to the tree.
# The supply ports are left out too, or no cell added later could join the supplies.
proc signal_port_nets {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk axi_clk acq_clk}} {
            continue
        }
        lappend names [$net getName]
    }
    get_nets $names
}
set port_nets [signal_port_nets]
set_dont_touch $port_nets
puts "cts_post: [llength $port_nets] port nets held from repair"

# SETUP, THEN HOLD
# Hold repair runs alone, so that the buffers that it adds can be listed for the hold-buffer check
repair_timing_helper -setup
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing_helper -hold

# SHIFT HOLD
# In shift, test_mode takes each reset port straight to the registers' clears, and only that mode times their
# removal, which the later axi_clk tree makes tight in the register file. Hold is repaired under the shift
# constraints too, with a margin for routing, and the functional constraints are then read back.
set ::SIGNOFF_MODE shift
read_sdc -mode shift $::env(PUNE_HRE_SDC)
set_mode shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.15
report_worst_slack -min -digits 3
set ::SIGNOFF_MODE func
read_sdc -mode func $::env(PUNE_HRE_SDC)
set_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set handle [open $::env(RESULTS_DIR)/4_hold_buffers.txt w]
puts $handle "# generated by flow/cts_post.tcl: buffers added by hold repair after the clock tree"
set count 0
set area 0.0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    puts $handle "[$inst getName] [$master getName]"
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}
close $handle
puts [format "cts_post: hold repair added %d cells, %.1f um2" $count $area]

detailed_placement
check_placement -verbose
unset_dont_touch $port_nets
estimate_parasitics -placement
report_tree_latency
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
