# PORT BUFFERS
# The port buffers were held through the flow's buffer removal, and are free again for repair
if {![info exists ::port_buffers] || ![llength $::port_buffers]} {
    error "global_place_post: no port buffer from the hook ahead of global placement"
}
unset_dont_touch [get_cells $::port_buffers]
puts "global_place_post: [llength $::port_buffers] port buffers free for repair"

