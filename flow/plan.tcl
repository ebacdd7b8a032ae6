# SIZES
# Macro sizes come from their LEF; these are the margins of the floorplan, in um
set ::plan(site_x) 0.46
set ::plan(site_y) 2.72
set ::plan(die_edge) 10.88
set ::plan(macro_halo) 5.0
set ::plan(side_margin) 30.0
set ::plan(spine) 180.0
set ::plan(south_strip) 70.0
set ::plan(channel) 70.0
set ::plan(north_band) 490.0
set ::plan(keepout) 300.0
set ::plan(utilization) 0.45
set ::plan(aspect) 1.5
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
    set width [expr {2 * $bank_width + $::plan(spine) + 2 * $::plan(side_margin)}]
    set top_row [plan_snap_up [expr {$::plan(south_strip) + 3 * ($bank_height + $::plan(channel))}] $::plan(site_y)]
    set height [expr {$top_row + $bank_height + $::plan(north_band)}]
    list $width $height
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
    lassign [plan_master_size $::plan(bank_master)] bank_width bank_height
    lassign [plan_master_size $::plan(index_master)] index_width index_height

    set west_x [expr {$core_lx + [plan_snap_up [expr {$::plan(side_margin)}] $::plan(site_x)]}]
    set east_x [expr {$core_lx + [plan_snap_down [expr {$core_ux - $core_lx - $::plan(side_margin) - $bank_width}] $::plan(site_x)]}]
    set places {}
    for {set bank 0} {$bank < 8} {incr bank} {
        set row [expr {$bank / 2}]
        set offset [expr {$::plan(south_strip) + $row * ($bank_height + $::plan(channel))}]
        set y [expr {$core_ly + [plan_snap_up $offset $::plan(site_y)]}]
        if {$bank % 2 == 0} {
            dict set places bank$bank [list $west_x $y MY]
        } else {
            dict set places bank$bank [list $east_x $y R0]
        }
    }
    set index_y [expr {round(($core_uy - $index_height) * 1000) / 1000.0}]
    dict set places index [list $west_x $index_y MY]
    return $places
}

proc plan_keepout {} {
    lassign [plan_box die] die_lx die_ly die_ux die_uy
    list [expr {$die_ux - $::plan(keepout)}] [expr {$die_uy - $::plan(keepout)}] $die_ux $die_uy
}

# Bottom of the north band: the top of the highest bank row plus a channel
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
