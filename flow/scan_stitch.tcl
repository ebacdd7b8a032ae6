# SCAN CHAINS
# Chain 0 takes the acquisition domain, chain 1 the register file and chains 2 to 7 the core domain, each in
# the order of the flops' places in a first global placement.
set block [ord::get_db_block]

# FIRST PLACEMENT
if {![all_pins_placed]} {
    error "scan_stitch: ports are not placed"
}
# The flow skips its placement without ports when all ports are placed, so a quick one is made here
set unplaced 0
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]] && ![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    global_placement -density [place_density_with_lb_addon] -skip_nesterov_place
}

# CLOCK DOMAINS
# A flop's domain is the clock port reached backwards through clock gates, buffers and inverters
proc clock_port {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *sdlclkp* $master] || [string match *dlclkp* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

set domains [dict create acq_clk {} axi_clk {} core_clk {}]
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan_stitch: [$inst getName] is clocked from '$port', no known clock port"
    }
    dict lappend domains $port $inst
}

# ORDER
# Flops follow a Hilbert curve over the die, so that consecutive flops stand close and no link jumps a macro
# where a stripe order would
proc hilbert_index {x y order} {
    set index 0
    for {set size [expr {1 << ($order - 1)}]} {$size > 0} {set size [expr {$size >> 1}]} {
        set rx [expr {($x & $size) > 0}]
        set ry [expr {($y & $size) > 0}]
        set index [expr {$index + $size * $size * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc curve_order {insts} {
    set die [[ord::get_db_block] getDieArea]
    set span [expr {max([$die dx], [$die dy])}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set cell_x [expr {int(1023.0 * $x / $span)}]
        set cell_y [expr {int(1023.0 * $y / $span)}]
        lappend keyed [list [hilbert_index $cell_x $cell_y 10] $inst]
    }
    lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }
}

# No chain may end on a synchroniser stage, whose output would then reach a port
proc end_away_from_synchronisers {chain} {
    # Names keep the netlist's escaped brackets, as in stage1\[0\]
    set pattern {(\.stage1\\?\[|\.stage2\\?\[|_reset\.stage\\?\[)}
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![regexp $pattern [[lindex $chain $index] getName]]} {
            set last [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $last]]
        }
    }
    error "scan_stitch: a chain holds only synchroniser stages"
}

set chains [list [curve_order [dict get $domains acq_clk]] [curve_order [dict get $domains axi_clk]]]
set core [curve_order [dict get $domains core_clk]]
set share [expr {double([llength $core]) / 6}]
for {set part 0} {$part < 6} {incr part} {
    set first [expr {int(round($part * $share))}]
    set last [expr {int(round(($part + 1) * $share)) - 1}]
    lappend chains [lrange $core $first $last]
}

# STITCH
proc output_net {inst} {
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    [$inst findITerm Q] connect $net
    return $net
}

set index 0
foreach chain $chains {
    set chain [end_away_from_synchronisers $chain]
    set input [$block findBTerm "scan_in\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $net
    }
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [output_net $inst]
    }

    # The scan output keeps its port buffer, which now reads the chain's last flop
    set output [$block findBTerm "scan_out\[$index\]"]
    set buffer ""
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![string match *__buf_* [[$buffer getMaster] getName]]} {
        error "scan_stitch: scan_out\[$index\] has no port buffer"
    }
    set buffer_input [$buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    puts [format "scan_stitch: chain %d, %d flops, %s to %s" $index [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}

# Tie cells that no longer drive anything go
foreach inst [$block getInsts] {
    if {![string match *__conb_* [[$inst getMaster] getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}
