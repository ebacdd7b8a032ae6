source [file join [file dirname [info script]] plan.tcl]

# KEEP-OUT
# The fill generator does not heed the keep-out's obstructions, so fill shapes that reach into the square go
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [lmap value [plan_keepout] { expr {round($value * $unit)} }] keepout_lx keepout_ly keepout_ux keepout_uy
set removed 0
set kept 0
foreach fill [$block getFills] {
    set rect [$fill getRect]
    if {[$rect xMax] > $keepout_lx && [$rect xMin] < $keepout_ux && [$rect yMax] > $keepout_ly && [$rect yMin] < $keepout_uy} {
        odb::dbFill_destroy $fill
        incr removed
    } else {
        incr kept
    }
}
puts "fill_post: $removed fill shapes removed from the keep-out, $kept kept"

# The fill step writes its database ahead of this hook
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
