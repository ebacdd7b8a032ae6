source [file join [file dirname [info script]] plan.tcl]

# ROWS
# No row stands in the keep-out, so no tap or filler lands there. The rows beside it stop six sites short of its west
# edge: in trial t67 three slew buffers that the repair had put against that edge left met1 wires within the spacing
# of the keep-out's obstruction, and detailed routing could not clear them.
set keepout_margin 6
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
    set sites [expr {($keepout_lx - [$box xMin]) / $site_width - $keepout_margin}]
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

# TOP ROW OVER THE INDEX
# The tap step cuts the rows above a macro up to the core's edge where only a few are left, so the top row over the
# index, which its halo leaves clear, is made whole again and tapped at the pitch of a row without neighbours
set top_y 0
foreach row [$block getRows] {
    set top_y [expr {max($top_y, [[$row getBBox] yMin])}]
}
set index [$block findInst u_index.u_macro]
if {$index eq "NULL"} {
    error "tapcell: no index macro u_index.u_macro"
}
set index_box [$index getBBox]
if {[$index_box yMax] + round($::plan(macro_halo) * $unit) > $top_y} {
    error "tapcell: the index's halo reaches the top row"
}
set segments {}
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $top_y} {
        lappend segments $row
    }
}
set top_lx [lindex [lsort -integer [lmap row $segments { [$row getBBox] xMin }]] 0]
set top_ux [lindex [lsort -integer [lmap row $segments { [$row getBBox] xMax }]] end]
set site [[lindex $segments 0] getSite]
set site_width [$site getWidth]
set orient [[lindex $segments 0] getOrient]
set name [[lindex $segments 0] getName]
set tap_status {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__tapvpwrvgnd_1"} {
        set tap_status [$inst getPlacementStatus]
        break
    }
}
foreach row $segments {
    odb::dbRow_destroy $row
}
odb::dbRow_create $block $name $site $top_lx $top_y $orient HORIZONTAL [expr {($top_ux - $top_lx) / $site_width}] $site_width
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set pitch [expr {2 * round(14.0 * $unit / $site_width) * $site_width}]
set added_taps 0
set gap_lx [expr {[$index_box xMin] - round($::plan(macro_halo) * $unit)}]
set gap_ux [expr {[$index_box xMax] + round($::plan(macro_halo) * $unit)}]
# The taps run half a pitch past the gap's east end. On trial t68's placement (CI dry run ci-19) the first tap of
# the tap step east of the index stood 34.5 um after the last one here, and a clock gate placed between them was
# 17 um from either, over the sign-off's 15 um.
for {set x [expr {$gap_lx - ($gap_lx - $top_lx) % $site_width}]} {$x < $gap_ux + $pitch / 2} {incr x $pitch} {
    set tap [odb::dbInst_create $block $tap_master TAP_INDEX_TOP_$added_taps]
    $tap setOrient $orient
    $tap setLocation $x $top_y
    $tap setPlacementStatus $tap_status
    incr added_taps
}
puts [format "tapcell: top row over the index made whole from %.2f to %.2f um, %d taps added" \
    [expr {double($top_lx) / $unit}] [expr {double($top_ux) / $unit}] $added_taps]

# UNTAPPED ROWS
# The halo cuts leave short rows in the margins beside each bank, too short for a tap. A repair buffer placed there
# stood on a well with no tap, so rows without a tap are removed.
set unit_x [[ord::get_db_tech] getDbUnitsPerMicron]
set taps_at [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__tapvpwrvgnd_1"} {
        lassign [$inst getLocation] x y
        dict lappend taps_at $y $x
    }
}
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps_at [$box yMin]]} {
        foreach x [dict get $taps_at [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "tapcell: $removed rows without a tap removed"
