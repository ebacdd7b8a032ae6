source [file join [file dirname [info script]] plan.tcl]

# CAPTURE REGISTERS
# A dout pin of an SRAM allows 27.6 fF, about 170 um of met4, so the register (or buffer) that it drives is moved
# to the pin, in the first row outside the macro's halo on the pin's edge, ahead of the repair after placement.
# Within its strip the placer had left some of them 400 um away, and the repair's buffers, which belong to no
# region, were then legalised out of the strip to the spine's edge. A moved cell outside any region joins the
# region at its new place.
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($::plan(macro_halo) * $unit)}]
set row [expr {round($::plan(site_y) * $unit)}]
# The pins of an edge stand about a register's width apart, so alternate pins take the first and second row, or
# legalisation pushed a run of the index's registers 120 um along its edge (trial t28), past the pin's load limit.
set moved 0
set joined 0
set pins 0
set placed_gates [dict create]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set outline [$macro getBBox]
    set douts {}
    foreach iterm [$macro getITerms] {
        if {[string match dout* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            set box [$iterm getBBox]
            lappend douts [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
        }
    }
    set order 0
    foreach item [lsort -integer -index 0 $douts] {
        lassign $item x iterm
        set net [$iterm getNet]
        incr pins
        set box [$iterm getBBox]
        set step [expr {($order % 2) * $row}]
        incr order
        if {[$box yMax] - [$outline yMin] < [$outline yMax] - [$box yMin]} {
            set y [expr {[$outline yMin] - $halo - $row - $step}]
        } else {
            set y [expr {[$outline yMax] + $halo + $step}]
        }
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            if {[$inst getId] == [$macro getId] || [[$inst getMaster] isBlock]} {
                continue
            }
            if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
                continue
            }
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
            if {[$inst getGroup] eq "NULL"} {
                foreach region [$block getRegions] {
                    foreach area [$region getBoundaries] {
                        if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
                            [$block findGroup [$region getName]] addInst $inst
                            incr joined
                        }
                    }
                }
            }
            incr moved
        }
    }
}
if {$pins == 0} {
    error "capture_place: no SRAM dout pin found"
}

# The dout nets stay as placed. A repair buffer on one was legalised 220 um from its pin, past the pin's load limit.
set_dont_touch [get_nets -of_objects [get_pins {u_bank*.u_macro/dout* u_index.u_macro/dout*}]]
puts "capture_place: $moved cells moved beside $pins SRAM dout pins, $joined of them joined a region"

# MACRO CLOCK GATES
# Each port clock of an SRAM comes from its own clock gate, which is moved to the clock pin, in the first row outside
# the macro's halo on the pin's edge, so that the gated clock net is a few microns long. The index's port 1 pin lies
# on its north edge, where the row above the index's halo takes its gate. The index's gates are of drive 2: at drive
# 1 its pins read 205 and 211 ps at the slow corner on release 3.1's first layout, over the tree's 0.2 ns aim.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_2]
set gates 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set outline [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set gate {}
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match *sdlclkp* [[[$driver getInst] getMaster] getName]]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq ""} {
            error "capture_place: [$macro getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        if {[dict exists $placed_gates [$gate getName]]} {
            continue
        }
        dict set placed_gates [$gate getName] 1
        if {[string match u_index.* [$gate getName]] && [[$gate getMaster] getName] ne [$gate_master getName]} {
            $gate swapMaster $gate_master
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set width [[$gate getMaster] getWidth]
        # The pin's edge is the outline's side nearest to it
        set west [expr {$x - [$outline xMin]}]
        set east [expr {[$outline xMax] - $x}]
        set south [expr {$y - [$outline yMin]}]
        set north [expr {[$outline yMax] - $y}]
        set nearest [lindex [lsort -integer [list $west $east $south $north]] 0]
        if {$nearest == $west} {
            set x [expr {[$outline xMin] - $halo - $width}]
        } elseif {$nearest == $east} {
            set x [expr {[$outline xMax] + $halo}]
        } elseif {$nearest == $south} {
            set x [expr {$x - $width / 2}]
            set y [expr {[$outline yMin] - $halo - $row}]
        } else {
            set x [expr {$x - $width / 2}]
            set y [expr {[$outline yMax] + $halo}]
        }
        $gate setLocation $x $y
        # A gate in a region whose area does not hold its new place leaves the region, or legalisation takes it back
        set group [$gate getGroup]
        if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
            set inside 0
            foreach area [[$group getRegion] getBoundaries] {
                if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
                    set inside 1
                }
            }
            if {!$inside} {
                $group removeInst $gate
            }
        }
        incr gates
    }
}
if {$gates != 18} {
    error "capture_place: $gates SRAM clock gates found, 18 expected (two at each macro)"
}
puts "capture_place: $gates SRAM clock gates moved to their clock pins"

# TEST MODE NET
# Case analysis holds test_mode constant, and the repair sees no slew on a constant net, though sign-off measures
# it. The case is lifted for the repair after placement and set again after it.
unset_case_analysis [get_ports test_mode]
