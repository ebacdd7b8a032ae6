source [file join [file dirname [info script]] plan.tcl]

# BANK REGIONS
# The request and capture registers of each bank port are held to the strip beside that port's pin edge: port 0
# below the bank, port 1 above it. Only these registers may stand in the strips, so that the placer cannot fill
# the channels with logic from the spine and the north band, whose wires then overflowed the channel mouths. The
# bank's selection logic follows its registers from outside, in the spine.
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
    set high [expr {$strip == 4 ? $low + 40.0 : [lindex $bottoms $strip]}]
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

# INDEX STRIP
# The index's request and capture registers are held to a strip below its port-0 edge. Without it the placer put
# them in the spine, up to 2,100 um from the index, each capture behind four to six inverters.
lassign [plan_master_size $::plan(index_master)] index_width index_height
lassign [dict get $places index] index_x index_y
set depth 20.0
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
set low [expr {$high - $depth}]
set region [odb::dbRegion_create $block index_strip]
odb::dbBox_create $region [expr {round(($index_x + $inset) * $unit)}] [expr {round(($low + $inset) * $unit)}] \
    [expr {round(($index_x + $index_width - $inset) * $unit)}] [expr {round(($high - $inset) * $unit)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region index_strip]
foreach inst $registers {
    $group addInst $inst
}
puts [format "regions: %-12s %4d registers in %.2f %.2f to %.2f %.2f" index_strip [llength $registers] \
    $index_x $low [expr {$index_x + $index_width}] $high]
