source [file join [file dirname [info script]] plan.tcl]

# BANK REGIONS
# The request and capture registers of each bank port are held to the strip beside that port's pin edge: port 0
# below the bank, port 1 above it. Only these registers may stand in the strips, so that the placer cannot fill
# the channels with logic from the spine and the north band, whose wires then overflowed the channel mouths.
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [plan_box core] core_lx core_ly core_ux core_uy
lassign [plan_master_size $::plan(bank_master)] bank_width bank_height
set places [plan_macros]

# Strip k lies below bank row k (k = 0 is the south strip) and strip 4 above the top row, one for each column.
# The top strip is kept shallow, clear of the index macro's own registers under its south edge.
set bottoms {}
foreach row {0 1 2 3} {
    lappend bottoms [lindex [dict get $places bank[expr {2 * $row}]] 1]
}
set strips {}
for {set strip 0} {$strip <= 4} {incr strip} {
    set low [expr {$strip == 0 ? $core_ly : [lindex $bottoms [expr {$strip - 1}]] + $bank_height}]
    set high [expr {$strip == 4 ? $low + $::plan(top_strip) : [lindex $bottoms $strip]}]
    lappend strips [list $low $high]
}

proc port_of {name} {
    if {[regexp {^u_bank([0-7])\.p([01])_} $name -> bank port]} {
        return [list $bank $port]
    }
    return {}
}

# Register groups by strip and column
set members [dict create]
foreach inst [$block getInsts] {
    set found [port_of [$inst getName]]
    if {$found eq "" || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign $found bank port
    set strip [expr {$bank / 2 + $port}]
    set column [expr {$bank % 2 ? "east" : "west"}]
    dict lappend members strip${strip}_$column $inst
}

# MOUTH REGIONS
# The return stage of each strip below the band, and the port selection of the banks that face it (the logic of a bank
# that feeds the port's request registers), stand in the spine at the strip's mouth, on its side of the spine. The
# request buses and the chains then stay in the spine, and a channel's mouth carries only the selected requests and
# the captured words.
set mouths [dict create]
set taken [dict create]
proc is_register {inst} {
    string match *df* [[$inst getMaster] getName]
}

foreach inst [$block getInsts] {
    if {[regexp {^u_return_(west|east)([0-3])\.} [$inst getName] -> column strip]} {
        dict lappend mouths mouth${strip}_$column $inst
    }
}
# Each bank's copy of a parked write feeds only its port-0 selection, so it joins that port's mouth
set parked 0
foreach inst [$block getInsts] {
    if {[regexp {^u_bank([0-7])\.(park_|u_park_gate)} [$inst getName] -> bank]} {
        set column [expr {$bank % 2 ? "east" : "west"}]
        dict lappend mouths mouth[expr {$bank / 2}]_$column $inst
        dict set taken [$inst getName] 1
        incr parked
    }
}
if {$parked < 8 * 41} {
    error "regions: only $parked cells of the banks' parked writes found"
}
puts "regions: $parked cells of the banks' parked writes join the mouths of their port-0 strips"
set selection 0
foreach inst [$block getInsts] {
    set found [port_of [$inst getName]]
    if {$found eq "" || ![is_register $inst]} {
        continue
    }
    lassign $found bank port
    set strip [expr {$bank / 2 + $port}]
    set column [expr {$bank % 2 ? "east" : "west"}]
    set front [list $inst]
    while {[llength $front]} {
        set next {}
        foreach sink $front {
            foreach iterm [$sink getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set source [$driver getInst]
                    if {![string match "u_bank${bank}.*" [$source getName]] || [is_register $source] ||
                        [[$source getMaster] isBlock] || [dict exists $taken [$source getName]]} {
                        continue
                    }
                    dict set taken [$source getName] 1
                    dict lappend mouths mouth${strip}_$column $source
                    incr selection
                    lappend next $source
                }
            }
        }
        set front $next
    }
}
puts "regions: $selection cells of the banks' port selection join the mouths of their strips"

set inset 1.0
foreach strip {0 1 2 3 4} {
    lassign [lindex $strips $strip] low high
    foreach column {west east} {
        set name strip${strip}_$column
        if {![dict exists $members $name]} {
            error "regions: no register for $name"
        }
        if {$column eq "west"} {
            set box [list $core_lx $low [expr {[lindex [dict get $places bank0] 0] + $bank_width}] $high]
        } else {
            set box [list [lindex [dict get $places bank1] 0] $low $core_ux $high]
        }
        lassign $box lx ly ux uy
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region [expr {round(($lx + $inset) * $unit)}] [expr {round(($ly + $inset) * $unit)}] \
            [expr {round(($ux - $inset) * $unit)}] [expr {round(($uy - $inset) * $unit)}]
        $region setRegionType INCLUSIVE
        set group [odb::dbGroup_create $region $name]
        foreach inst [dict get $members $name] {
            $group addInst $inst
        }
        puts [format "regions: %-12s %4d registers in %.2f %.2f to %.2f %.2f" $name \
            [llength [dict get $members $name]] $lx $ly $ux $uy]
    }
}

lassign [plan_spine] spine_lx spine_ux
set reach $::plan(mouth_reach)
set mouth_width $::plan(mouth_width)
foreach strip {0 1 2 3} {
    lassign [lindex $strips $strip] low high
    set bottom [expr {$strip == 0 ? $core_ly : $low - $reach}]
    foreach column {west east} {
        set name mouth${strip}_$column
        if {$column eq "west"} {
            set lx [expr {$spine_lx + $::plan(macro_halo)}]
            set ux [expr {$lx + $mouth_width}]
        } else {
            set ux [expr {$spine_ux - $::plan(macro_halo)}]
            set lx [expr {$ux - $mouth_width}]
        }
        set uy [expr {$high + $reach}]
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region [expr {round($lx * $unit)}] [expr {round($bottom * $unit)}] [expr {round($ux * $unit)}] \
            [expr {round($uy * $unit)}]
        $region setRegionType INCLUSIVE
        set group [odb::dbGroup_create $region $name]
        foreach inst [dict get $mouths $name] {
            $group addInst $inst
        }
        puts [format "regions: %-12s %4d cells in %.2f %.2f to %.2f %.2f" $name [llength [dict get $mouths $name]] \
            $lx $bottom $ux $uy]
    }
}

# INDEX STRIP
# The index's request and capture registers are held to the rows between its port-0 edge and the top strip, and to a
# column beside its address edge, since those rows alone cannot hold them. Without a region the placer put them in
# the spine, up to 2,100 um from the index, each capture behind four to six inverters.
lassign [plan_master_size $::plan(index_master)] index_width index_height
lassign [dict get $places index] index_x index_y
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_index\.(request|capture)} [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend registers $inst
    }
}
if {![llength $registers]} {
    error "regions: no register for the index"
}
set high [expr {$index_y - $::plan(macro_halo)}]
set low [expr {[plan_north_band_bottom] + $::plan(top_strip)}]
set index_ux [expr {$index_x + $index_width + $::plan(macro_halo)}]
set side_ux [expr {$index_ux + $::plan(index_side)}]
set side_uy [expr {$index_y + $::plan(index_side_height)}]
set region [odb::dbRegion_create $block index_strip]
odb::dbBox_create $region [expr {round(($index_x + $inset) * $unit)}] [expr {round(($low + $inset) * $unit)}] \
    [expr {round(($index_x + $index_width - $inset) * $unit)}] [expr {round(($high - $inset) * $unit)}]
odb::dbBox_create $region [expr {round($index_ux * $unit)}] [expr {round(($low + $inset) * $unit)}] \
    [expr {round($side_ux * $unit)}] [expr {round($side_uy * $unit)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region index_strip]
foreach inst $registers {
    $group addInst $inst
}
puts [format "regions: %-12s %4d registers below the index and beside it to %.2f %.2f" index_strip \
    [llength $registers] $side_ux $side_uy]

# UNIT REGIONS
# The column path and the return path are held to the north band east of the index. The replay controllers, the
# scheduler, the packer, the FIFO, the register file and the buffers that repair adds between regions need the spine's
# free area, and follow their nets there.
proc unit_region {name boxes patterns} {
    global block unit
    set members {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend members $inst
                break
            }
        }
    }
    if {![llength $members]} {
        error "regions: no cell for $name"
    }
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign $box lx ly ux uy
        odb::dbBox_create $region [expr {round($lx * $unit)}] [expr {round($ly * $unit)}] \
            [expr {round($ux * $unit)}] [expr {round($uy * $unit)}]
    }
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "regions: %-12s %5d cells in %d boxes" $name [llength $members] [llength $boxes]]
}

set halo $::plan(macro_halo)
lassign [plan_keepout] keepout_lx keepout_ly keepout_ux keepout_uy
# The band starts above the top strip. The last return stage of each column takes port 1 of row 3 and stands in the
# band with the return path. Up to release 1.3 the band also took the spine's north end beside bank row 3; at a
# spine of 150 um that put 20,000 um2 of the column path into the spine, and the replay controllers take it instead.
set band_low [expr {[plan_north_band_bottom] + $::plan(top_strip)}]
unit_region band_units [list \
    [list $side_ux $band_low $keepout_lx $core_uy] \
    [list $index_ux $side_uy $side_ux $core_uy] \
    [list $keepout_lx $band_low $core_ux $keepout_ly]] \
    {u_columns.* u_return.* u_return_west4.* u_return_east4.* u_columns_main_config.* u_columns_zoom_config.*}

# REPLAY REGION
# The replay controllers and their configuration copies are held to the spine's north half, from the mouth of strip
# 2 to the band, clear of the mouths of strip 3, beside the index and the column path that they talk to. The clock
# tree is then built for their final places: on the 3.777 mm2 outline they spread along the spine's middle, and their
# registers came 0.25 to 0.44 ns late on routed wires. A region lower in the spine crowded it between bank row 1 and
# strip 2 (1,420 nets against 1,200 tracks after the tree), and one that overlapped a mouth region broke placement.
lassign [lindex $strips 2] strip2_low strip2_high
lassign [lindex $strips 3] strip3_low strip3_high
set reach $::plan(mouth_reach)
unit_region replay_units [list \
    [list [expr {$spine_lx + $halo}] [expr {$strip2_high + $reach}] [expr {$spine_ux - $halo}] [expr {$strip3_low - $reach}]] \
    [list [expr {$spine_lx + $halo}] [expr {$strip3_high + $reach}] [expr {$spine_ux - $halo}] $band_low]] \
    {u_replay_main.* u_replay_zoom.* u_main_config.* u_zoom_config.*}
