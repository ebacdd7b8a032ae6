# ARGUMENTS
# With the word units, a second build keeps every module and writes only the cell counts of each unit
lassign $argv rtl_list dont_use_list out_dir taps build
if {$taps eq "" || $build ni {"" units}} {
    error "synth.tcl: usage RTL_LIST DONT_USE_LIST OUT_DIR TAPS \[units\]"
}
file mkdir $out_dir
set_thread_count 8

# LIBRARIES
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cells_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_libs [list \
    $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]

set dont_use {}
set handle [open $dont_use_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend dont_use $line
    }
}
close $handle
if {[llength $dont_use] == 0} {
    error "synth.tcl: $dont_use_list lists no cell"
}

read_liberty $cells_lib
read_liberty {*}$sram_libs
set_dont_use $dont_use

# Wires from the kit's layers rather than the library's wire load model
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# SOURCES
set sources {}
set handle [open $rtl_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $handle
read_rtl -top pune_hre -parameter TAPS=$taps {*}$sources

# REGISTERS
# Registers keep their names, polarity and copies, so that the RTL check and the scan chains find them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# UNITS
# Logic is optimised across the units' borders, and each cell is then grouped into a unit, whose path begins the
# cell's name in the flat netlist, so that placement regions can hold whole units
if {$build eq "units"} {
    set_keep_hierarchy -all
} else {
    set_keep_hierarchy -all -across
    # The return stages keep their borders, so that each stays a chain stage that a strip can hold
    set_keep_hierarchy hre_return_stage
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/pune_hre.sdc

# Instantiated clock gates stay, also one whose enable turns out constant
set clock_gates [get_cells -quiet -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*} *]
if {[llength $clock_gates] == 0} {
    error "synth.tcl: no clock gate found"
}
set_dont_touch $clock_gates

# The revision's tie cells stay, one a bit, so that the read mux keeps an input that a metal change can move
set revision_ties [get_cells -quiet -hierarchical -filter {ref_name == sky130_fd_sc_hd__conb_1} *]
if {[llength $revision_ties] != 8} {
    error "synth.tcl: [llength $revision_ties] revision tie cells found, 8 expected"
}
set_dont_touch $revision_ties

# SYNTHESIS
synthesize
report_results

# NETLIST
if {$build eq ""} {
    report_checks -path_count 5 > $out_dir/synth_paths.txt
    report_estimate > $out_dir/synth_estimate.txt
    write_netlist -flat -paths $out_dir/pune_hre.v
    write_register_record $out_dir/pune_hre.registers.tsv
    exit 0
}

# PER-UNIT CELL COUNTS
# Units are the instances of the top, and those of the column path one level down
write_netlist -flat -paths $out_dir/units.v
set counts {}
set areas {}
set handle [open $out_dir/units.v]
while {[gets $handle line] >= 0} {
    if {![regexp {^\s*(sky130_\S+)\s+\\?(\S+)\s*\(} $line -> reference name]} {
        continue
    }
    set parts [split $name "."]
    set unit [lindex $parts 0]
    if {$unit eq "u_columns" && [llength $parts] > 2} {
        set unit [join [lrange $parts 0 1] "."]
    } elseif {[llength $parts] == 1} {
        set unit "(top)"
    }
    if {![info exists area_of($reference)]} {
        set area_of($reference) [get_property [lindex [get_lib_cells */$reference] 0] area]
    }
    dict incr counts $unit
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + $area_of($reference)}]
}
close $handle

set handle [open $out_dir/unit_counts.txt w]
puts $handle [format "%-32s %8s %12s" unit cells area_um2]
set total 0
set total_area 0.0
foreach unit [lsort -dictionary [dict keys $counts]] {
    puts $handle [format "%-32s %8d %12.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
    incr total [dict get $counts $unit]
    set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $handle [format "%-32s %8d %12.1f" total $total $total_area]
close $handle
