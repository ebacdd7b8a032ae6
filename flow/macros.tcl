source [file join [file dirname [info script]] plan.tcl]

# MACROS
# Banks by their instance name, the index by its master. The west column is mirrored so that the port-0
# side pins of both columns face the spine, and the index is mirrored so that its port-0 side pins face the band.
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set places [plan_macros]
set placed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {$master eq $::plan(bank_master) && [regexp {^u_bank([0-7])\.} [$inst getName] -> bank]} {
        set key bank$bank
    } elseif {$master eq $::plan(index_master) && [string match u_index.* [$inst getName]]} {
        set key index
    } else {
        error "macros: no place planned for [$inst getName] ($master)"
    }
    if {$key in $placed} {
        error "macros: two instances for $key"
    }
    lassign [dict get $places $key] x y orient
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
    $inst setPlacementStatus FIRM
    lappend placed $key
    set box [$inst getBBox]
    puts [format "macros: %-16s %-4s at %8.2f %8.2f to %8.2f %8.2f" [$inst getName] $orient \
        [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] \
        [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}]]
}
if {[llength $placed] != 9} {
    error "macros: placed [llength $placed] of 9 macros ($placed)"
}

# KEEP-OUT
# The north-east square is kept for the trim fuse bank: no cells and no wires on any layer
lassign [plan_keepout] keepout_lx keepout_ly keepout_ux keepout_uy
set box [lmap value [list $keepout_lx $keepout_ly $keepout_ux $keepout_uy] { expr {round($value * $unit)} }]
odb::dbBlockage_create $block {*}$box
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$box
    }
}
puts [format "macros: keep-out %.2f %.2f to %.2f %.2f on every routing layer" $keepout_lx $keepout_ly $keepout_ux $keepout_uy]

# BANK REGIONS
source [file join [file dirname [info script]] regions.tcl]
