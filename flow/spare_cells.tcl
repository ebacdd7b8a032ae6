# SPARE CELL GROUPS
# Each group holds the cells that a small metal-only fix needs. Every input is tied to the group's own tie cell,
# and every output is left open. Groups stand among the placed logic, so that every logic cell is within reach of
# one, at centres chosen by flow/spare_places.py.
set block [ord::get_db_block]
set db [ord::get_db]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set here [file dirname [info script]]

set spare_kinds {
    flop0 sky130_fd_sc_hd__sdfxtp_1
    flop1 sky130_fd_sc_hd__sdfrtp_1
    inv0 sky130_fd_sc_hd__inv_2
    inv1 sky130_fd_sc_hd__inv_2
    nand0 sky130_fd_sc_hd__nand2_1
    nand1 sky130_fd_sc_hd__nand2_1
    nor0 sky130_fd_sc_hd__nor2_1
    nor1 sky130_fd_sc_hd__nor2_1
    and0 sky130_fd_sc_hd__and2_1
    or0 sky130_fd_sc_hd__or2_1
    xor0 sky130_fd_sc_hd__xor2_1
    mux0 sky130_fd_sc_hd__mux2_1
    aoi0 sky130_fd_sc_hd__a21oi_1
    oai0 sky130_fd_sc_hd__o21ai_1
    buf0 sky130_fd_sc_hd__buf_4
}
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]

# Reach of a group when it is placed. The layout check allows 200 um on the final layout, and the margin is for
# what legalisation, repair and the tree move afterwards.
set spare_reach 190.0

# LOGIC
# The logic is every cell that synthesis made, where the repair and the moves to the SRAM pins left it. A cell held
# to a region is counted at the nearest point of the region, where legalisation will take it.
set work_dir $::env(OBJECTS_DIR)
set cells_file $work_dir/spare_logic.txt
set places_file $work_dir/spare_places.txt
set handle [open $work_dir/spare_logic_names.txt]
set names [split [string trim [read $handle]] "\n"]
close $handle
set handle [open $cells_file w]
set logic 0
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
        set best {}
        foreach area [[$group getRegion] getBoundaries] {
            set inside_x [expr {min(max($x, [$area xMin]), [$area xMax])}]
            set inside_y [expr {min(max($y, [$area yMin]), [$area yMax])}]
            set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $inside_x $inside_y]
            }
        }
        lassign $best distance x y
    }
    puts $handle [format "%.3f %.3f" [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
    incr logic
}
close $handle
if {$logic == 0} {
    error "spare_cells: no logic cell found"
}
puts "spare_cells: $logic logic cells"

exec python3 $here/spare_places.py --cells $cells_file --output $places_file --radius $spare_reach --grid 20 \
    >@ stdout 2>@ stderr

# GROUPS
# A group's cells stand side by side in the row nearest to its centre, for legalisation to settle
set handle [open $places_file]
set centres [split [string trim [read $handle]] "\n"]
close $handle
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax]]
}
set group 0
set spare_gates {}
set spare_nets {}
foreach centre $centres {
    lassign $centre centre_x centre_y
    set prefix [format "spare_%02d" $group]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    $low setSigType SIGNAL
    [$tie findITerm LO] connect $low
    lappend spare_gates ${prefix}_tie
    lappend spare_nets ${prefix}_low
    set members [list $tie]
    foreach {role name} $spare_kinds {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spare_cells: no master $name"
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $low
            }
        }
        if {![string match flop* $role]} {
            lappend spare_gates ${prefix}_$role
        }
        lappend members $inst
    }
    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set x [expr {round($centre_x * $unit) - $width / 2}]
    set y [expr {round($centre_y * $unit)}]
    set best {}
    foreach row $rows {
        lassign $row row_lx row_y row_ux
        if {$row_ux - $row_lx < $width} {
            continue
        }
        set place_x [expr {min(max($x, $row_lx), $row_ux - $width)}]
        set distance [expr {abs($place_x - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $place_x $row_y]
        }
    }
    if {$best eq ""} {
        error "spare_cells: no row holds group $prefix"
    }
    lassign $best distance x y
    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
    incr group
}
global_connect
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets $spare_nets]
puts "spare_cells: $group groups of [expr {[llength $spare_kinds] / 2 + 1}] cells placed"

# REVISION TIE CELLS
# Each revision tie cell stands beside the read mux gate that it drives
set moved 0
foreach inst [$block getInsts] {
    if {![string match u_regfile.u_revision.* [$inst getName]]} {
        continue
    }
    set load NULL
    foreach other [[[$inst findITerm LO] getNet] getITerms] {
        if {[$other getInst] ne $inst} {
            set load [$other getInst]
        }
    }
    if {$load eq "NULL"} {
        error "spare_cells: [$inst getName] drives nothing"
    }
    lassign [$load getLocation] x y
    $inst setLocation [expr {$x + [[$load getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
    incr moved
}
if {$moved != 8} {
    error "spare_cells: $moved revision tie cells found, 8 expected"
}
puts "spare_cells: $moved revision tie cells beside their read mux gates"
