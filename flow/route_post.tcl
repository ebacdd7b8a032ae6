# EARLY LEAVES
# Global routing shows a few leaf nets of core_clk far ahead of the rest, which the estimate after the tree does
# not: in signoff-7 the request and capture registers of banks 3, 5 and 7 on twelve leaves were 0.23 to 0.30 ns
# early, and the skew of the routed layout reached 0.58 ns. The latest registers there were 0.28 ns late, so a leaf
# more than 0.22 ns early breaks the 0.5 ns bound, and global routing put those leaves 0.02 to 0.04 ns nearer the
# mean than the routed layout did. A clock buffer is put ahead of the registers of each leaf whose mean latency lies
# more than 0.15 ns below the registers' mean at the slow corner, and the changed nets are routed again. At 0.18 ns the
# layout of the 3.830 mm2 outline kept 0.508 ns of skew.
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(PUNE_HRE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set trim_limit 0.15
set sinks [dict get [::clock_arrival::sinks core_clk] slow]
set total 0.0
set leaves [dict create]
dict for {pin latency} $sinks {
    set total [expr {$total + $latency}]
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $latency
}
set mean [expr {$total / [dict size $sinks]}]
set early {}
dict for {net times} $leaves {
    set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$leaf_mean <= $mean - $trim_limit} {
        lappend early $net
        puts [format "route_post: leaf %s, %d registers at %.3f ns against a mean of %.3f ns" $net [llength $times] \
            $leaf_mean $mean]
    }
}
if {[llength $early]} {
    global_route -start_incremental
    set names_before [dict create]
    foreach inst [$block getInsts] {
        dict set names_before [$inst getName] 1
    }
    # Each new buffer is a copy of the leaf's driver, so that it drives the leaf's wire with the driver's slew
    # A leaf behind a clock gate has no buffer to copy, and is left as it is
    foreach net $early {
        set driver [[[$block findNet $net] getFirstOutput] getInst]
        if {![regexp {__clkbuf_|__buf_} [[$driver getMaster] getName]]} {
            puts "route_post: leaf $net is driven by [[$driver getMaster] getName], not a buffer, and keeps its latency"
            continue
        }
        set box [$driver getBBox]
        insert_buffer -net $net -buffer_cell [[$driver getMaster] getName] \
            -location [list [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}]] \
            -buffer_name core_clk_trim -net_name core_clk_trim
    }
    set trimmed {}
    foreach inst [$block getInsts] {
        if {![dict exists $names_before [$inst getName]]} {
            lappend trimmed [$inst getName]
        }
    }
    if {[llength $trimmed]} {
        set_dont_touch [get_cells $trimmed]
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
puts "route_post: [llength $early] early core_clk leaves"

# ANTENNAS
# The SRAM views state a gate area on each input, so nets into the macros are judged too. The margin keeps
# repaired nets clear of the limit after detailed routing.
repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas
