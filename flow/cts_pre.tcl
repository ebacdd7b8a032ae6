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
