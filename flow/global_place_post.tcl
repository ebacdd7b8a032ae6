# PORT BUFFERS
# The port buffers were held through the flow's buffer removal, and are free again for repair
if {![info exists ::port_buffers] || ![llength $::port_buffers]} {
    error "global_place_post: no port buffer from the hook ahead of global placement"
}
unset_dont_touch [get_cells $::port_buffers]
puts "global_place_post: [llength $::port_buffers] port buffers free for repair"

# LOGIC FOR THE SPARE CELLS
# The spare groups are placed over the logic that synthesis made, ahead of detailed placement. Its names are kept
# here, before the repair adds buffers.
set handle [open $::env(OBJECTS_DIR)/spare_logic_names.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match *tapvpwrvgnd* [$master getName]] && [$inst getName] ni $::port_buffers} {
        puts $handle [$inst getName]
    }
}
close $handle
