source [file join [file dirname [info script]] padding.tcl]

# STRIP REGIONS
# The strips keep other logic out of the channels while cells are placed. The tree's buffers belong to no region,
# so legalisation put the leaf buffers of the strips' registers outside the strips, up to 450 um from their
# registers, and those clock pins broke the clock slew limit. With placement done, the regions are taken off
# ahead of the tree, and the registers stay where they were placed.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
        incr released
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "cts_pre: $released registers released from the strip regions"

# CLOCK WIRE MODEL
# The tree is balanced on estimates from the sign-off's own extraction rules at the slow corner. With the platform's
# layer values the estimate of the 3.777 mm2 layout put the replay controllers' registers at the mean, and its
# extraction put them 0.25 to 0.44 ns late; its clock wires came to 1.87 ohm and 0.193 fF a micron against the 0.157
# ohm of the met3 value that the platform estimates clock wires with.
set_extraction_rules_file -flow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
