source [file join [file dirname [info script]] plan.tcl]

# ROWS
# No row stands in the keep-out, so no tap or filler lands there
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [lmap value [plan_keepout] { expr {round($value * $unit)} }] keepout_lx keepout_ly keepout_ux keepout_uy
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_ly || [$box xMax] <= $keepout_lx} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set sites [expr {($keepout_lx - [$box xMin]) / $site_width}]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_width
    }
    incr cut
}
puts "tapcell: $cut rows cut at the keep-out"

# TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $::plan(macro_halo) -halo_width_y $::plan(macro_halo)
