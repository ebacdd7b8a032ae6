source [file join [file dirname [info script]] plan.tcl]

# CELL AREA
# Every flop becomes its scan twin after the floorplan, so the outline counts the twins' area
set db [ord::get_db]
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $unit}]
    set height [expr {double([$master getHeight]) / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + ($width + 2 * $::plan(macro_halo)) * ($height + 2 * $::plan(macro_halo))}]
        continue
    }
    set cell_area [expr {$cell_area + $width * $height}]
    if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} [$master getName] -> family drive]} {
        set twin [$db findMaster sky130_fd_sc_hd__s${family}_$drive]
        if {$twin ne "NULL"} {
            set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $unit / $unit}]
        }
    }
}

# The tree, hold buffers and repair add about a tenth of the cell area
set tree_and_repair 0.10
set planned_cells [expr {($cell_area + $scan_growth) * (1.0 + $tree_and_repair)}]

# OUTLINE
# The core holds the macros with their halos, the keep-out and the cells at the planned utilization,
# at an aspect of 1.5, and never less than the least core of the macro plan
set keepout_area [expr {$::plan(keepout) * $::plan(keepout)}]
set needed [expr {$macro_area + $keepout_area + $planned_cells / $::plan(utilization)}]
lassign [plan_least_core] least_width least_height
set width [expr {max($least_width, sqrt($needed / $::plan(aspect)))}]
set height [expr {max($least_height, $needed / $width)}]
set width [plan_snap_up $width $::plan(site_x)]
set height [plan_snap_up $height $::plan(site_y)]

set edge $::plan(die_edge)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + 2 * $edge}] [expr {$height + 2 * $edge}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $edge $edge [expr {$width + $edge}] [expr {$height + $edge}]]

set free [expr {$width * $height - $macro_area - $keepout_area}]
puts [format "floorplan: cells %.0f um2, scan growth %.0f um2, planned with tree and repair %.0f um2" \
    $cell_area $scan_growth $planned_cells]
puts [format "floorplan: core %.2f x %.2f um (least %.2f x %.2f), free %.0f um2, planned utilization %.1f%%" \
    $width $height $least_width $least_height $free [expr {100.0 * $planned_cells / $free}]]
puts "floorplan: DIE_AREA $::env(DIE_AREA) CORE_AREA $::env(CORE_AREA)"

# REVISION TIE CELLS
# The revision's tie cells are kept as they are, one a bit, so that a metal change can move each bit's wire to the
# cell's high output. The flow's tie repair would otherwise replace them with copies at their loads.
set revision_ties [get_cells -quiet u_regfile.u_revision.*]
if {[llength $revision_ties] != 8} {
    error "floorplan: [llength $revision_ties] revision tie cells found, 8 expected"
}
set_dont_touch $revision_ties

# LOGIC FOR THE SPARE CELLS
# The spare groups are placed over the logic that synthesis made, ahead of detailed placement. Its names are kept
# here, before the tie repair copies the tie cells and the repair adds buffers.
set handle [open $::env(OBJECTS_DIR)/spare_logic_names.txt w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        puts $handle [$inst getName]
    }
}
close $handle
