# SIZES
# Macro sizes come from their LEF; these are the margins of the floorplan, in um
set ::plan(site_x) 0.46
set ::plan(site_y) 2.72
set ::plan(die_edge) 10.88
set ::plan(macro_halo) 5.0
set ::plan(side_margin) 14.0
set ::plan(spine) 180.0
set ::plan(south_strip) 40.0
set ::plan(channel) 45.0
set ::plan(north_band) 435.0
# Depth of the strip above the top bank row that holds its port-1 registers
set ::plan(top_strip) 15.0
# Column beside the index's address edge that holds the rest of its registers
set ::plan(index_side) 40.0
set ::plan(index_side_height) 150.0
# Regions in the spine at each strip's mouth, on each column's side, that hold its return stage and port selection
set ::plan(mouth_width) 60.0
set ::plan(mouth_reach) 30.0
# How far the acquisition pins reach up the west edge beside bank 0
set ::plan(acq_reach) 100.0
set ::plan(keepout) 300.0
set ::plan(utilization) 0.45
set ::plan(aspect) 1.5
# Global routing counts tracks in cells of 6.9 um from the die origin. A macro edge with pins must lie 1.06 to
# 1.48 um past a cell line, so that its pins (1.06 um deep) stand in the cell outside the macro and not in one
# that the macro mostly blocks.
set ::plan(gcell) 6.9
set ::plan(pin_depth) {1.06 1.48}
set ::plan(bank_master) sky130_sram_2kbyte_1rw1r_32x512_8
set ::plan(index_master) sky130_sram_1kbyte_1rw1r_32x256_8

proc plan_snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

proc plan_snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

proc plan_master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "plan: no master $name"
    }
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}]
}

# Least core that holds two bank columns round the spine, four bank rows with their channels, and the north band
proc plan_least_core {} {
    lassign [plan_master_size $::plan(bank_master)] bank_width bank_height
    lassign [plan_bank_grid $::plan(die_edge) $::plan(die_edge)] columns rows
    set width [expr {[lindex $columns 1] + $bank_width + $::plan(side_margin) - $::plan(die_edge)}]
    set height [expr {[lindex $rows end] + $bank_height + $::plan(north_band) - $::plan(die_edge)}]
    list $width $height
}

# A coordinate at or above the least value, on the step grid from the origin, whose distance past the next lower
# routing cell line (side up) or before the next higher one (side down) lies near the middle of the pin depth
proc plan_pin_aligned {least origin step side} {
    lassign $::plan(pin_depth) low high
    set middle [expr {($low + $high) / 2}]
    set tolerance [expr {max(($high - $low) / 4, $step / 2)}]
    set value [expr {$origin + [plan_snap_up [expr {$least - $origin}] $step]}]
    for {set count 0} {$count < 2000} {incr count} {
        set past [expr {fmod($value, $::plan(gcell))}]
        set offset [expr {$side eq "up" ? $past : $::plan(gcell) - $past}]
        if {$offset >= $low && $offset <= $high && abs($offset - $middle) <= $tolerance} {
            return [expr {round($value * 1000) / 1000.0}]
        }
        set value [expr {$value + $step}]
    }
    error "plan: no routing-aligned place at or above $least"
}

# West and east bank x and the four row y, for a core whose lower-left corner is given. The spine-side pins of
# both columns and the pins on the bottom and top edges of each bank stand outside the macro's routing cells.
# Columns stay on the site grid. Rows take a 10 nm grid, since the row pitch and the routing cells share a
# step only every 938 um.
proc plan_bank_grid {core_lx core_ly} {
    lassign [plan_master_size $::plan(bank_master)] bank_width bank_height
    set west_right [plan_pin_aligned [expr {$core_lx + $::plan(side_margin) + $bank_width}] $core_lx $::plan(site_x) up]
    set east_left [plan_pin_aligned [expr {$west_right + $::plan(spine)}] $core_lx $::plan(site_x) down]
    set rows {}
    set least [expr {$core_ly + $::plan(south_strip)}]
    for {set row 0} {$row < 4} {incr row} {
        set y [plan_pin_aligned $least $core_ly 0.01 down]
        lappend rows $y
        set least [expr {$y + $bank_height + $::plan(channel)}]
    }
    list [list [expr {$west_right - $bank_width}] $east_left] $rows
}

proc plan_box {name} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set block [ord::get_db_block]
    if {$name eq "die"} {
        set rect [$block getDieArea]
    } else {
        set rect [$block getCoreArea]
    }
    list [expr {double([$rect xMin]) / $unit}] [expr {double([$rect yMin]) / $unit}] \
        [expr {double([$rect xMax]) / $unit}] [expr {double([$rect yMax]) / $unit}]
}

# Lower-left corners and orientations of the macros, from the core and die of the database.
# Bank k stands in row k / 2 from the south, the even banks in the west column.
proc plan_macros {} {
    lassign [plan_box core] core_lx core_ly core_ux core_uy
    lassign [plan_master_size $::plan(index_master)] index_width index_height
    lassign [plan_bank_grid $core_lx $core_ly] columns rows
    lassign $columns west_x east_x

    set places {}
    for {set bank 0} {$bank < 8} {incr bank} {
        set y [lindex $rows [expr {$bank / 2}]]
        if {$bank % 2 == 0} {
            dict set places bank$bank [list $west_x $y MY]
        } else {
            dict set places bank$bank [list $east_x $y R0]
        }
    }
    # The index stands one halo and one row below the core's north edge, with 0.1 um to spare, so that a row runs
    # along its north edge for the gate at its port 1 clock pin
    set index_top [expr {$core_uy - $::plan(site_y) - $::plan(macro_halo) - 0.1}]
    set index_y [expr {round(($index_top - $index_height) * 1000) / 1000.0}]
    dict set places index [list $west_x $index_y MY]
    return $places
}

proc plan_keepout {} {
    lassign [plan_box die] die_lx die_ly die_ux die_uy
    list [expr {$die_ux - $::plan(keepout)}] [expr {$die_uy - $::plan(keepout)}] $die_ux $die_uy
}

# Bottom of the north band: the top of the highest bank row
proc plan_north_band_bottom {} {
    lassign [plan_master_size $::plan(bank_master)] bank_width bank_height
    set top 0
    dict for {name place} [plan_macros] {
        if {[string match bank* $name]} {
            set top [expr {max($top, [lindex $place 1] + $bank_height)}]
        }
    }
    return $top
}

# West and east x of the spine between the two bank columns
proc plan_spine {} {
    lassign [plan_master_size $::plan(bank_master)] bank_width bank_height
    set places [plan_macros]
    list [expr {[lindex [dict get $places bank0] 0] + $bank_width}] [lindex [dict get $places bank1] 0]
}
