# SCAN FLOPS
# Each flop becomes its scan twin of the same drive (sdfxtp for dfxtp, sedfxtp for edfxtp and so on).
# SCE joins scan_en, and SCD reads the flop's own output until the chains are stitched after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: scan_en drives no net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} [$master getName] -> family drive]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s${family}_$drive]
    if {$twin eq "NULL"} {
        error "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    if {[dict exists $connections Q]} {
        set own [dict get $connections Q]
    } elseif {[dict exists $connections Q_N]} {
        set own [dict get $connections Q_N]
    } else {
        error "scan_swap: $name has no output net"
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections {
        set iterm [$scan findITerm $pin]
        if {$iterm eq "NULL"} {
            error "scan_swap: [$twin getName] has no pin $pin"
        }
        $iterm connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect $own
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__(e?df|dl[rx])} [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain} {
    error "scan_swap: $plain flops or latches are left without scan"
}
puts "scan_swap: $swapped flops swapped to scan flops"

# The constraints are read again, because exceptions that named the replaced flops lost them with the old instances
read_sdc $::env(PUNE_HRE_SDC)
