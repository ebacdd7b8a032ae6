# LAYOUT RULES ON THE ROUTED DATABASE
# Two rules of the layout check are judged on the routed layout, and the steps after placement can break them:
# - spare reach: every cell of the synthesized netlist stands within 200 um (centre to centre) of a spare group's
#   centre, the mean of its members' centres. The tree stage (its buffers, the hold repair and their legalization)
#   moves logic cells.
# - north band density: cells cover at most 60% of the free area of the band above the top bank row (less the
#   macros with a 5 um halo and the keep-out). The tree's buffers, the global-route repair and the routed repair
#   all add cells there.
# This step mends both on the routed database, after the second routed repair and ahead of the antenna rounds:
# - a cell past the reach aim is set on the line to its nearest group, 5 um inside the aim, and legalized; the other
#   cells that legalization moves are listed;
# - cells wholly in the band, the largest area saving first and among equal savings the most setup slack first,
#   take the next smaller drive of their own family on the approved list, where the output keeps the setup and slew
#   aims below and the loads of the input nets keep their hold slack; otherwise the cell keeps its drive. This stops
#   once the band is at its aim;
# - the nets of the cells changed or moved lose their wires and are routed again, with the other wires held, and the
#   detour step then routes alone any net that comes back round a crowded strip.
# Every net is then extracted again. The step stops the flow where a rule is still broken, where the worst setup
# slack falls by more than 20 ps and below the repair's 0.35 ns, where the worst hold slack falls below both its
# value before and the repair's 0.05 ns, or where more pins break a slew, load or fanout limit than before.
source [file join [file dirname [file normalize [info script]]] plan.tcl]
# The flow sources its hooks inside a procedure; the procedures below read these settings as globals.
global rules_block rules_unit rules_setup_floor rules_slew_ceiling rules_hold_floor

set rules_block [ord::get_db_block]
set rules_unit [[ord::get_db_tech] getDbUnitsPerMicron]
# Aims inside the layout check's limits (200 um and 60%), for rounding and the legalizer's snap
set rules_reach_aim 195.0
set rules_reach_limit 198.0
set rules_density_aim 0.597
set rules_density_limit 0.60
# A resized cell keeps 1 ns of setup slack at its output (the routed repair keeps 0.35 ns in hand), 0.45 ns of slew
# at its output and loads (the repair aims under 0.55 ns, the limit is 0.75 ns), and the loads of its input nets
# keep 0.15 ns of hold slack or what they had.
set rules_setup_floor 1.0
set rules_slew_ceiling 0.45
set rules_hold_floor 0.15

proc rules_um {value} {
    expr {double($value) / $::rules_unit}
}

proc rules_box {inst} {
    set box [$inst getBBox]
    list [rules_um [$box xMin]] [rules_um [$box yMin]] [rules_um [$box xMax]] [rules_um [$box yMax]]
}

proc rules_area_inside {box region} {
    lassign $box lx ly ux uy
    lassign $region rx ry rux ruy
    set width [expr {min($ux, $rux) - max($lx, $rx)}]
    set height [expr {min($uy, $ruy) - max($ly, $ry)}]
    expr {max($width, 0.0) * max($height, 0.0)}
}

# Cells that count in the density: every instance but the macros, taps, fillers and decaps
proc rules_counted {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![regexp {__(tapvpwrvgnd|fill|decap)} [$master getName]]}
}

# SPARE REACH
proc rules_spare_centres {} {
    set sums {}
    foreach inst [$::rules_block getInsts] {
        if {[regexp {^spare_(\d\d)_} [$inst getName] -> group]} {
            lassign [rules_box $inst] lx ly ux uy
            dict lappend sums $group [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
        }
    }
    set centres {}
    dict for {group points} $sums {
        set sx 0.0
        set sy 0.0
        foreach point $points {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
        }
        dict set centres $group [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
    if {![dict size $centres]} {
        error "route_rules: no spare group in the database"
    }
    return $centres
}

proc rules_nearest {centres x y} {
    set best [list inf {} 0 0]
    dict for {group point} $centres {
        lassign $point gx gy
        set distance [expr {hypot($x - $gx, $y - $gy)}]
        if {$distance < [lindex $best 0]} {
            set best [list $distance $group $gx $gy]
        }
    }
    return $best
}

# The cells of the synthesized netlist, as the floorplan step listed them
proc rules_logic_cells {} {
    set path [file join $::env(OBJECTS_DIR) spare_logic_names.txt]
    if {![file exists $path]} {
        error "route_rules: $path is missing"
    }
    set handle [open $path]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    set cells {}
    foreach name $names {
        set inst [$::rules_block findInst $name]
        if {$inst eq "NULL" || [regexp {^spare_\d\d_} $name] || [regexp {__(tap|fill|decap)} [[$inst getMaster] getName]]} {
            continue
        }
        lappend cells $inst
    }
    if {![llength $cells]} {
        error "route_rules: none of the [llength $names] synthesized cells is in the database"
    }
    return $cells
}

proc rules_worst_reach {centres cells} {
    set worst [list 0.0 {} {}]
    foreach inst $cells {
        lassign [rules_box $inst] lx ly ux uy
        lassign [rules_nearest $centres [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]] distance group
        if {$distance > [lindex $worst 0]} {
            set worst [list $distance [$inst getName] $group]
        }
    }
    return $worst
}

# NORTH BAND
proc rules_band {} {
    set lx inf
    set ly inf
    set ux -inf
    set uy -inf
    foreach row [$::rules_block getRows] {
        set box [$row getBBox]
        set lx [expr {min($lx, [rules_um [$box xMin]])}]
        set ly [expr {min($ly, [rules_um [$box yMin]])}]
        set ux [expr {max($ux, [rules_um [$box xMax]])}]
        set uy [expr {max($uy, [rules_um [$box yMax]])}]
    }
    set bottom -inf
    foreach inst [$::rules_block getInsts] {
        if {[[$inst getMaster] getName] eq $::plan(bank_master)} {
            set bottom [expr {max($bottom, [lindex [rules_box $inst] 3])}]
        }
    }
    if {$bottom == -inf} {
        error "route_rules: no bank macro in the database"
    }
    list $lx $bottom $ux $uy
}

proc rules_band_free {band} {
    lassign $band lx ly ux uy
    set free [expr {($ux - $lx) * ($uy - $ly)}]
    set halo $::plan(macro_halo)
    foreach inst [$::rules_block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lassign [rules_box $inst] mx my mux muy
            set free [expr {$free - [rules_area_inside [list [expr {$mx - $halo}] [expr {$my - $halo}] \
                [expr {$mux + $halo}] [expr {$muy + $halo}]] $band]}]
        }
    }
    expr {$free - [rules_area_inside [plan_keepout] $band]}
}

proc rules_band_area {band} {
    set area 0.0
    foreach inst [$::rules_block getInsts] {
        if {[rules_counted $inst]} {
            set area [expr {$area + [rules_area_inside [rules_box $inst] $band]}]
        }
    }
    return $area
}

# The next smaller drive of a cell's family that the approved list allows, with the same pins, or ""
proc rules_smaller {master} {
    set name [$master getName]
    if {[info exists ::rules_smaller_of($name)]} {
        return $::rules_smaller_of($name)
    }
    set best ""
    if {[regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $name -> family drive]} {
        set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
        set best_drive 0
        foreach lib [[ord::get_db] getLibs] {
            foreach other [$lib getMasters] {
                if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} [$other getName] -> other_family other_drive]} {
                    continue
                }
                if {$other_family ne $family || $other_drive >= $drive || $other_drive <= $best_drive
                    || [$other getName] in $::env(DONT_USE_CELLS)} {
                    continue
                }
                if {[lsort [lmap mterm [$other getMTerms] { $mterm getName }]] ne $pins
                    || [$other getWidth] * [$other getHeight] >= [$master getWidth] * [$master getHeight]} {
                    continue
                }
                set best $other
                set best_drive $other_drive
            }
        }
    }
    set ::rules_smaller_of($name) $best
    return $best
}

# A cell that may be resized: plain logic, no flop, latch, clock, delay, tie, diode or spare cell, no helper of
# the hold or antenna repair, not held, on no clock net and no held net
proc rules_resizable {inst} {
    set master [$inst getMaster]
    set name [[$inst getMaster] getName]
    if {[$master isBlock] || [$inst isDoNotTouch] || [$master isSequential]
        || [regexp {__(df|edf|sdf|dl|sdl|clk|dly|conb|diode|tap|fill|decap|lpflow|probe|ebuf|einv)} $name]
        || [regexp {^(spare_\d\d_|hold\d|antload)} [$inst getName]]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            return 0
        }
        if {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    expr {$outputs == 1}
}

proc rules_pin {inst iterm} {
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1} {
        error "route_rules: the timer has no pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

proc rules_slack {pin kind} {
    set slack [get_property $pin $kind]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e30
    }
    return $slack
}

proc rules_slew {pin} {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        return 0.0
    }
    return $slew
}

# Hold slacks of the loads on the nets into a cell's inputs
proc rules_input_holds {inst} {
    set holds {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                set pin [rules_pin [$load getInst] $load]
                lappend holds [list $pin [rules_slack $pin slack_min]]
            }
        }
    }
    return $holds
}

# Whether a resized cell keeps the aims
proc rules_keeps {inst holds} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [rules_pin $inst $iterm]
            if {[rules_slack $pin slack_max] < $::rules_setup_floor || [rules_slew $pin] > $::rules_slew_ceiling} {
                return 0
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [rules_slew [rules_pin [$load getInst] $load]] > $::rules_slew_ceiling} {
                    return 0
                }
            }
        }
    }
    foreach hold $holds {
        lassign $hold pin before
        if {[rules_slack $pin slack_min] < min($before, $::rules_hold_floor)} {
            return 0
        }
    }
    return 1
}

proc rules_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Pins past their slew, load and fanout limits
proc rules_violators {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

# STATE BEFORE
source [file join [file dirname [file normalize [info script]]] .. tools clock_extraction.tcl]
set rules_setup_before [sta::worst_slack -max]
set rules_hold_before [sta::worst_slack -min]
set rules_violators_before [rules_violators]
set rules_centres [rules_spare_centres]
set rules_cells [rules_logic_cells]
set rules_band [rules_band]
set rules_free [rules_band_free $rules_band]
set rules_area [rules_band_area $rules_band]
lassign [rules_worst_reach $rules_centres $rules_cells] rules_reach rules_reach_cell rules_reach_group
puts [format "route_rules: before, spare reach %.1f um (%s to group %s), north band %.2f%% of %.0f um2, worst slack %.3f / %.3f ns" \
    $rules_reach $rules_reach_cell $rules_reach_group [expr {100 * $rules_area / $rules_free}] $rules_free \
    $rules_setup_before $rules_hold_before]

global_route -start_incremental
set rules_touched {}

# SPARE REACH
set rules_places {}
foreach inst [$rules_block getInsts] {
    lassign [$inst getLocation] x y
    dict set rules_places [$inst getName] [list $x $y]
}
set rules_moved {}
foreach inst $rules_cells {
    lassign [rules_box $inst] lx ly ux uy
    set cx [expr {($lx + $ux) / 2}]
    set cy [expr {($ly + $uy) / 2}]
    lassign [rules_nearest $rules_centres $cx $cy] distance group gx gy
    if {$distance <= $rules_reach_aim} {
        continue
    }
    # The centre goes on the line to the group's centre, 5 um inside the aim
    set share [expr {($rules_reach_aim - 5.0) / $distance}]
    set tx [expr {$gx + ($cx - $gx) * $share - ($ux - $lx) / 2}]
    set ty [expr {$gy + ($cy - $gy) * $share - ($uy - $ly) / 2}]
    set tx [expr {round(round($tx / $::plan(site_x)) * $::plan(site_x) * $rules_unit)}]
    set ty [expr {round(round($ty / $::plan(site_y)) * $::plan(site_y) * $rules_unit)}]
    puts [format "route_rules: %s (%s) stands %.1f um from spare group %s, set at %.2f %.2f" [$inst getName] \
        [[$inst getMaster] getName] $distance $group [rules_um $tx] [rules_um $ty]]
    $inst setLocation $tx $ty
    lappend rules_moved $inst
}
if {[llength $rules_moved]} {
    detailed_placement
    foreach inst [$rules_block getInsts] {
        lassign [$inst getLocation] x y
        set name [$inst getName]
        if {[dict exists $rules_places $name] && [dict get $rules_places $name] ne [list $x $y]} {
            if {$inst ni $rules_moved} {
                puts [format "route_rules: legalization moved %s (%s) from %s to %.2f %.2f" $name \
                    [[$inst getMaster] getName] [lmap value [dict get $rules_places $name] { rules_um $value }] \
                    [rules_um $x] [rules_um $y]]
            }
            lappend rules_touched {*}[rules_nets $inst]
        }
    }
    check_placement
}

# NORTH BAND
set rules_area [rules_band_area $rules_band]
set rules_target [expr {$rules_density_aim * $rules_free}]
set rules_candidates {}
if {$rules_area > $rules_target} {
    foreach inst [$rules_block getInsts] {
        set box [rules_box $inst]
        lassign $box lx ly ux uy
        if {[rules_area_inside $box $rules_band] < ($ux - $lx) * ($uy - $ly) - 1e-6 || ![rules_resizable $inst]} {
            continue
        }
        set smaller [rules_smaller [$inst getMaster]]
        if {$smaller eq ""} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set saving [expr {[rules_um [[$inst getMaster] getWidth]] * [rules_um [[$inst getMaster] getHeight]] \
                    - [rules_um [$smaller getWidth]] * [rules_um [$smaller getHeight]]}]
                lappend rules_candidates [list $inst $smaller [rules_slack [rules_pin $inst $iterm] slack_max] \
                    [expr {round($saving * 100)}]]
            }
        }
    }
}
set rules_resized 0
set rules_refused 0
set rules_saved 0.0
# The largest savings first, so that fewer nets are routed again, and among equal savings the most slack first
foreach candidate [lsort -integer -decreasing -index 3 [lsort -real -decreasing -index 2 $rules_candidates]] {
    if {$rules_area - $rules_saved <= $rules_target} {
        break
    }
    lassign $candidate inst smaller
    set master [$inst getMaster]
    set holds [rules_input_holds $inst]
    if {![replace_cell [$inst getName] [$smaller getName]]} {
        error "route_rules: [$inst getName] could not take [$smaller getName]"
    }
    if {[rules_keeps $inst $holds]} {
        set rules_saved [expr {$rules_saved + [rules_um [$master getWidth]] * [rules_um [$master getHeight]] \
            - [rules_um [$smaller getWidth]] * [rules_um [$smaller getHeight]]}]
        incr rules_resized
        lappend rules_touched {*}[rules_nets $inst]
    } else {
        if {![replace_cell [$inst getName] [$master getName]]} {
            error "route_rules: [$inst getName] could not take [$master getName] back"
        }
        incr rules_refused
    }
}
puts [format "route_rules: %d of %d band cells resized to a smaller drive (%d refused), %.1f um2 less" \
    $rules_resized [llength $rules_candidates] $rules_refused $rules_saved]

# ROUTE AGAIN
set rules_touched [lsort -unique $rules_touched]
foreach net $rules_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
if {[llength $rules_touched]} {
    puts "route_rules: [llength $rules_touched] nets routed again"
    detailed_route {*}$route_antenna_args
    route_detours $antenna_block $unit $route_antenna_args
}

# STATE AFTER
source [file join [file dirname [file normalize [info script]]] .. tools clock_extraction.tcl]
set rules_setup_after [sta::worst_slack -max]
set rules_hold_after [sta::worst_slack -min]
set rules_violators_after [rules_violators]
set rules_area [rules_band_area $rules_band]
set rules_density [expr {$rules_area / $rules_free}]
lassign [rules_worst_reach [rules_spare_centres] $rules_cells] rules_reach rules_reach_cell rules_reach_group
puts [format "route_rules: after, spare reach %.1f um (%s to group %s), north band %.2f%% of %.0f um2, worst slack %.3f / %.3f ns" \
    $rules_reach $rules_reach_cell $rules_reach_group [expr {100 * $rules_density}] $rules_free \
    $rules_setup_after $rules_hold_after]
puts "route_rules: pins past their slew, load and fanout limits: $rules_violators_after, $rules_violators_before before"
set rules_faults {}
if {$rules_reach > $rules_reach_limit} {
    lappend rules_faults [format "spare reach %.1f um over %.1f" $rules_reach $rules_reach_limit]
}
if {$rules_density > $rules_density_limit} {
    lappend rules_faults [format "north band %.2f%% over %.0f%%" [expr {100 * $rules_density}] [expr {100 * $rules_density_limit}]]
}
if {$rules_setup_after < min($rules_setup_before - 0.02, 0.35)} {
    lappend rules_faults [format "worst setup slack %.3f ns, %.3f before" $rules_setup_after $rules_setup_before]
}
if {$rules_hold_after < min($rules_hold_before, 0.05)} {
    lappend rules_faults [format "worst hold slack %.3f ns, %.3f before" $rules_hold_after $rules_hold_before]
}
foreach kind {slew load fanout} before $rules_violators_before after $rules_violators_after {
    if {$after > $before} {
        lappend rules_faults "$after pins past their $kind limit, $before before"
    }
}
if {[llength $rules_faults]} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
if {[llength $rules_faults]} {
    error "route_rules: [join $rules_faults {; }]"
}
