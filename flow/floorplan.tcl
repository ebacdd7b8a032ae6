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
# The macro plan sets the core. The keep-out lies at the die's corner, so the core holds its share of it.
lassign [plan_core_size] width height
set edge $::plan(die_edge)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + 2 * $edge}] [expr {$height + 2 * $edge}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $edge $edge [expr {$width + $edge}] [expr {$height + $edge}]]

set keepout_core [expr {$::plan(keepout) - $edge}]
set free [expr {$width * $height - $macro_area - $keepout_core * $keepout_core}]
puts [format "floorplan: cells %.0f um2, scan growth %.0f um2, planned with tree and repair %.0f um2" \
    $cell_area $scan_growth $planned_cells]
puts [format "floorplan: core %.2f x %.2f um, aspect %.3f, free %.0f um2, planned utilization %.1f%% (target %.0f%%)" \
    $width $height [expr {$width / $height}] $free [expr {100.0 * $planned_cells / $free}] [expr {100.0 * $::plan(utilization)}]]
puts "floorplan: DIE_AREA $::env(DIE_AREA) CORE_AREA $::env(CORE_AREA)"
