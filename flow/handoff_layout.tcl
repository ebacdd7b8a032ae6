foreach name {ODB_FILE ABSTRACT_OUT BLOCKAGE_OUT NETLIST_OUT POWER_NETLIST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_layout: $name is not set"
    }
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# ABSTRACT
# Written with every used layer blocked over the die. flow/handoff_lef.py then keeps the pins and writes the
# obstructions that the parent needs.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)

# BLOCKAGES
# The die, the least spacing of each routing layer, each routing blockage with its layer and each placement
# blockage, in microns
set handle [open $::env(BLOCKAGE_OUT) w]
set die [$block getDieArea]
puts $handle [format "die - %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] \
    [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        puts $handle [format "spacing %s %.3f" [$layer getName] [expr {[$layer getSpacing] / double($unit)}]]
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $handle [format "routing %s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] [expr {[$box xMin] / double($unit)}] \
        [expr {[$box yMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $handle [format "placement - %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($unit)}] \
        [expr {[$box yMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}
close $handle

# NETLISTS
# Cells without a signal pin (taps, decaps, fill) are left out of both netlists
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach pin [$master getMTerms] {
            incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(POWER_NETLIST_OUT)
