set results $::env(RESULTS_DIR)
set out $::env(REPORT_DIR)
file mkdir $out
file delete $out/placed_timing.txt

# DESIGN
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
# PLACED_DB names another database of the run (the tree's, to compare the flow basis with the flow's own route)
if {[info exists ::env(PLACED_DB)] && $::env(PLACED_DB) ne ""} {
    read_db $::env(PLACED_DB)
} else {
    read_db $results/3_place.odb
}

# Mode func with its case analysis, as the sign-off times it
set ::env(SIGNOFF_MODE) func
unset -nocomplain ::env(TEST_PORTS)
read_sdc $::env(PUNE_HRE_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# SUMMARY
# Setup counts at the slow corner and hold at the fast one, as each is worst there
foreach side {max min} {
    report_worst_slack -$side -digits 3 >> $out/placed_timing.txt
    report_tns -$side -digits 3 >> $out/placed_timing.txt
}

# PATHS
report_checks -corner slow -path_delay max -group_path_count 10 -format end > $out/placed_endpoints.txt
report_checks -corner slow -path_delay max -path_group core_clk -group_path_count 3 -fields {slew cap fanout} -digits 3 > $out/placed_worst.txt
report_checks -corner slow -path_delay max -digits 3 -fields {fanout} \
    -to [get_pins -quiet {u_bank*.p0_addr*/D u_bank*.p0_enable*/D u_bank*.p0_we*/D u_bank*.p1_addr*/D u_bank*.p1_enable*/D}] \
    > $out/placed_grant.txt
report_checks -corner slow -path_delay max -digits 3 -group_path_count 20 -format end \
    -to [get_pins -quiet {u_bank*.p0_*/D u_bank*.p1_*/D}] >> $out/placed_grant.txt
report_checks -corner fast -path_delay min -group_path_count 10 -format end > $out/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/placed_electrical.txt

# SPINE
# Nets across the spine just south and just north of the scheduler (pins on both sides of the cut, within the
# spine's width), and the cell area that stands in the spine below the band, by unit where a cell keeps its unit's
# name
source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [plan_spine] spine_lx spine_ux
set band_low [plan_north_band_bottom]
set total 0.0
set count 0
foreach inst [$block getInsts] {
    if {[string match u_scheduler.* [$inst getName]]} {
        set total [expr {$total + double([lindex [$inst getLocation] 1]) / $unit}]
        incr count
    }
}
if {!$count} {
    error "report_placed: no cell of the scheduler"
}
set scheduler_y [expr {$total / $count}]
set cuts [list south [expr {$scheduler_y - 30}] north [expr {$scheduler_y + 30}]]
set crossing [dict create south 0 north 0]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set points {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend points [list [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}]]
        }
    }
    if {[llength $points] < 2} {
        continue
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    if {[tcl::mathfunc::max {*}$xs] < $spine_lx || [tcl::mathfunc::min {*}$xs] > $spine_ux} {
        continue
    }
    dict for {name y} $cuts {
        if {[tcl::mathfunc::min {*}$ys] < $y && [tcl::mathfunc::max {*}$ys] > $y} {
            dict incr crossing $name
        }
    }
}
set areas [dict create]
set spine_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $unit}]
    set y [expr {double($y) / $unit}]
    if {$x < $spine_lx || $x >= $spine_ux || $y >= $band_low} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {![regexp {^(u_[a-z_]+[0-9]*)\.} [$inst getName] -> name]} {
        set name "unnamed (repair, port and merged logic)"
    }
    dict set areas $name [expr {([dict exists $areas $name] ? [dict get $areas $name] : 0.0) + $area}]
    set spine_area [expr {$spine_area + $area}]
}
set handle [open $out/placed_spine.txt w]
puts $handle [format "spine %.2f to %.2f um, %.2f um wide, below the band at %.2f um" $spine_lx $spine_ux \
    [expr {$spine_ux - $spine_lx}] $band_low]
puts $handle [format "scheduler at y %.1f um (mean of %d named cells)" $scheduler_y $count]
dict for {name y} $cuts {
    puts $handle [format "nets across the cut %s of the scheduler (y %.1f um): %d" $name $y [dict get $crossing $name]]
}
puts $handle [format "cell area in the spine: %.0f um2 of %.0f um2 (%.1f%%)" $spine_area \
    [expr {($spine_ux - $spine_lx) * $band_low}] [expr {100.0 * $spine_area / (($spine_ux - $spine_lx) * $band_low)}]]
foreach {name area} [lsort -stride 2 -index 1 -real -decreasing $areas] {
    puts $handle [format "  %-40s %9.0f um2" $name $area]
}
close $handle

# GLOBAL ROUTE ESTIMATES
# Two trial routes of the placed cells on the same database, not saved; tools/trial_overflow.py reads their totals
# from this log by the markers.
# - stock: the platform's uniform layer adjustment of 0.2 and the router's default passes, the basis of the outline
#   runs up to release 1.1
# - flow: the layer adjustments and cell padding of the flow's global routing hook, its pin access and its 30
#   congestion iterations, as the flow's global routing step uses them after the clock tree
# The placed database has no clock tree, so on both bases each clock is one net to all of its sinks.
puts "trial route: stock basis"
source $::env(FLOW_HOME)/platforms/sky130hd/fastroute.tcl
global_route -allow_congestion -congestion_report_file $out/placed_congestion.rpt -verbose
puts "trial route: flow basis"
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $out/placed_congestion_flow.rpt -verbose
puts "trial route: end"
