source [file join [file dirname [info script]] padding.tcl]

# SPARE CELLS
source [file join [file dirname [info script]] spare_cells.tcl]

# REGION MEMBERS
# Buffers that the repair after placement added belong to no region, and legalisation would push them out of the
# regions they stand in, away from their nets. Each cell that stands inside a region joins it first.
set block [ord::get_db_block]
set boxes {}
foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    foreach area [$region getBoundaries] {
        lappend boxes [list [$area xMin] [$area yMin] [$area xMax] [$area yMax] $group]
    }
}
set joined 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
        lassign $box lx ly ux uy group
        if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
            $group addInst $inst
            incr joined
            break
        }
    }
}
puts "detail_place_pre: $joined cells joined the region they stand in"
