source [file join [file dirname [info script]] plan.tcl]

# BANK PORT STRIPS
# The request and capture registers of each bank port, and those of the index, are held to a strip along that port's pin edge, as wide as
# the bank and 20 um deep outside its halo. Only these registers may stand in a strip. The rest of each lane stays
# free for the units, and the bank's selection logic follows its registers from there. The strips are released
# ahead of the clock tree.
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [plan_master_size $::plan(bank_master)] bank_width bank_height
set places [plan_macros]
set depth 20.0
set inset 1.0

proc port_of {name} {
    if {[regexp {^u_bank([0-7])\.p([01])_} $name -> bank port]} {
        return [list $bank $port]
    }
    if {[regexp {^u_index\.(request|capture)} $name]} {
        return {index 0}
    }
    return {}
}

# Register groups by bank port
set members [dict create]
foreach inst [$block getInsts] {
    set found [port_of [$inst getName]]
    if {$found eq "" || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign $found bank port
    dict lappend members [expr {$bank eq "index" ? "index_port0" : "bank${bank}_port$port"}] $inst
}

lassign [plan_master_size $::plan(index_master)] index_width index_height
foreach bank {0 1 2 3 4 5 6 7 index} {
    lassign [dict get $places [expr {$bank eq "index" ? "index" : "bank$bank"}]] x y orient
    set width [expr {$bank eq "index" ? $index_width : $bank_width}]
    set height [expr {$bank eq "index" ? $index_height : $bank_height}]
    foreach port [expr {$bank eq "index" ? 0 : {0 1}}] {
        set name [expr {$bank eq "index" ? "index_port0" : "bank${bank}_port$port"}]
        if {![dict exists $members $name]} {
            error "regions: no register for $name"
        }
        if {[plan_port_edge $orient $port] eq "south"} {
            set high [expr {$y - $::plan(macro_halo)}]
            set low [expr {$high - $depth}]
        } else {
            set low [expr {$y + $height + $::plan(macro_halo)}]
            set high [expr {$low + $depth}]
        }
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region [expr {round(($x + $inset) * $unit)}] [expr {round(($low + $inset) * $unit)}] \
            [expr {round(($x + $width - $inset) * $unit)}] [expr {round(($high - $inset) * $unit)}]
        $region setRegionType INCLUSIVE
        set group [odb::dbGroup_create $region $name]
        foreach inst [dict get $members $name] {
            $group addInst $inst
        }
        puts [format "regions: %-14s %4d registers in %.2f %.2f to %.2f %.2f" $name \
            [llength [dict get $members $name]] $x $low [expr {$x + $width}] $high]
    }
}
