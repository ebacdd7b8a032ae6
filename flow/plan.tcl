# SIZES
# Macro sizes come from their LEF; these are the margins of the floorplan, in um
set ::plan(site_x) 0.46
set ::plan(site_y) 2.72
set ::plan(die_edge) 10.88
set ::plan(macro_halo) 5.0
set ::plan(keepout) 300.0
set ::plan(utilization) 0.45
set ::plan(bank_master) sky130_sram_2kbyte_1rw1r_32x512_8
set ::plan(index_master) sky130_sram_1kbyte_1rw1r_32x256_8

# MACRO GRID
# Three rows of three macros. Banks 0 to 2 form the south row, 3 to 5 the middle row, 6 and 7 the west and centre of
# the north row, and the index takes the north-east slot beside the keep-out. Lanes run east to west between the
# rows and along the south and north edges, channels run north to south between the columns. Heights of the four
# lanes from the south, widths of the two channels from the west, in um.
set ::plan(lanes) {60.0 95.0 95.0 45.0}
set ::plan(channels) {85.0 85.0}
set ::plan(west_margin) 20.0
# Room between the index and the keep-out for the index's two east pins
set ::plan(index_gap) 15.0
# The south and middle rows are mirrored about their width, so that the south and north lanes hold only port-1
# edges, which carry 36 nets each to the return path against 162 for a port-0 edge
set ::plan(row_orients) {MX MX R0}

# Global routing counts tracks in cells of 6.9 um from the die origin. A macro edge with pins must lie 1.06 to
# 1.48 um past a cell line, so that its pins (1.06 um deep) stand in the cell outside the macro and not in one
# that the macro mostly blocks. A bank is 60.37 cells high, so both its pin edges line up at once.
set ::plan(gcell) 6.9
set ::plan(pin_depth) {1.06 1.48}

proc plan_snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

proc plan_master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "plan: no master $name"
    }
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}]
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

# West x of the three columns and south y of the three rows, for a core whose lower-left corner is given. The
# west edges, which hold the port-0 side pins, and both pin edges of every row stand outside the macros' routing
# cells. Columns stay on the site grid, rows take a 10 nm grid.
proc plan_grid {core_lx core_ly} {
    lassign [plan_master_size $::plan(bank_master)] bank_width bank_height
    set columns {}
    set least [expr {$core_lx + $::plan(west_margin)}]
    foreach channel [concat $::plan(channels) 0] {
        set x [plan_pin_aligned $least $core_lx $::plan(site_x) down]
        lappend columns $x
        set least [expr {$x + $bank_width + $channel}]
    }
    set rows {}
    set least [expr {$core_ly + [lindex $::plan(lanes) 0]}]
    foreach lane [lrange $::plan(lanes) 1 end] {
        set y [plan_pin_aligned $least $core_ly 0.01 down]
        lappend rows $y
        set least [expr {$y + $bank_height + $lane}]
    }
    list $columns $rows
}

# Core size of the macro plan: the north-east slot holds the index, the gap and the keep-out's share of the core
proc plan_core_size {} {
    lassign [plan_master_size $::plan(bank_master)] bank_width bank_height
    lassign [plan_master_size $::plan(index_master)] index_width index_height
    set edge $::plan(die_edge)
    lassign [plan_grid $edge $edge] columns rows
    set east [expr {[lindex $columns 2] + max($bank_width, $index_width + $::plan(index_gap) + $::plan(keepout) - $edge)}]
    set north [expr {[lindex $rows 2] + $bank_height + [lindex $::plan(lanes) 3]}]
    list [plan_snap_up [expr {$east - $edge}] $::plan(site_x)] [plan_snap_up [expr {$north - $edge}] $::plan(site_y)]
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

# Lower-left corners and orientations of the macros, from the core of the database
proc plan_macros {} {
    lassign [plan_box core] core_lx core_ly core_ux core_uy
    lassign [plan_grid $core_lx $core_ly] columns rows
    set places {}
    for {set bank 0} {$bank < 8} {incr bank} {
        set row [expr {$bank / 3}]
        set column [expr {$bank % 3}]
        dict set places bank$bank [list [lindex $columns $column] [lindex $rows $row] [lindex $::plan(row_orients) $row]]
    }
    dict set places index [list [lindex $columns 2] [lindex $rows 2] R0]
    return $places
}

proc plan_keepout {} {
    lassign [plan_box die] die_lx die_ly die_ux die_uy
    list [expr {$die_ux - $::plan(keepout)}] [expr {$die_uy - $::plan(keepout)}] $die_ux $die_uy
}

# Lanes from the south: the core's width between the core edge or a row's top and the next row or the core edge
proc plan_lanes {} {
    lassign [plan_box core] core_lx core_ly core_ux core_uy
    lassign [plan_master_size $::plan(bank_master)] bank_width bank_height
    lassign [plan_grid $core_lx $core_ly] columns rows
    set lanes {}
    set low $core_ly
    foreach y [concat $rows $core_uy] {
        lappend lanes [list $core_lx $low $core_ux $y]
        set low [expr {$y + $bank_height}]
    }
    return $lanes
}

# Channels from the west, between the rows' south edge and north edge: the west margin, the two channels and the
# east margin beside the south and middle rows
proc plan_channels {} {
    lassign [plan_box core] core_lx core_ly core_ux core_uy
    lassign [plan_master_size $::plan(bank_master)] bank_width bank_height
    lassign [plan_grid $core_lx $core_ly] columns rows
    set low [lindex $rows 0]
    set high [expr {[lindex $rows 2] + $bank_height}]
    set channels {}
    set west $core_lx
    foreach x $columns {
        lappend channels [list $west $low $x $high]
        set west [expr {$x + $bank_width}]
    }
    lappend channels [list $west $low $core_ux [lindex [plan_keepout] 1]]
    return $channels
}

# Edge of a macro's port pins: port 0 on the south edge unmirrored, port 1 on the north edge
proc plan_port_edge {orient port} {
    set south [expr {$port == 0}]
    if {$orient in {MX R180}} {
        set south [expr {!$south}]
    }
    expr {$south ? "south" : "north"}
}
