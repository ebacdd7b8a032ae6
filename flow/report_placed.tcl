set results $::env(RESULTS_DIR)
set out $::env(REPORT_DIR)
file mkdir $out
file delete $out/placed_timing.txt

# DESIGN
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
# PLACED_DB names another database of the run (the tree's, to compare the flow basis with the flow's own route)
if {[info exists ::env(PLACED_DB)] && $::env(PLACED_DB) ne ""} {
    read_db $::env(PLACED_DB)
} else {
    read_db $results/3_place.odb
}

# Mode func with its case analysis, as the sign-off times it
set ::env(SIGNOFF_MODE) func
unset -nocomplain ::env(TEST_PORTS)
read_sdc $::env(PUNE_HRE_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# SUMMARY
# Setup counts at the slow corner and hold at the fast one, as each is worst there
foreach side {max min} {
    report_worst_slack -$side -digits 3 >> $out/placed_timing.txt
    report_tns -$side -digits 3 >> $out/placed_timing.txt
}

# PATHS
report_checks -corner slow -path_delay max -group_path_count 10 -format end > $out/placed_endpoints.txt
report_checks -corner slow -path_delay max -path_group core_clk -group_path_count 3 -fields {slew cap fanout} -digits 3 > $out/placed_worst.txt
report_checks -corner slow -path_delay max -digits 3 -fields {fanout} \
    -to [get_pins -quiet {u_bank*.p0_addr*/D u_bank*.p0_enable*/D u_bank*.p0_we*/D u_bank*.p1_addr*/D u_bank*.p1_enable*/D}] \
    > $out/placed_grant.txt
report_checks -corner slow -path_delay max -digits 3 -group_path_count 20 -format end \
    -to [get_pins -quiet {u_bank*.p0_*/D u_bank*.p1_*/D}] >> $out/placed_grant.txt
report_checks -corner fast -path_delay min -group_path_count 10 -format end > $out/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/placed_electrical.txt

# GLOBAL ROUTE ESTIMATES
# Two trial routes of the placed cells on the same database, not saved; tools/trial_overflow.py reads their totals
# from this log by the markers.
# - stock: the platform's uniform layer adjustment of 0.2 and the router's default passes, the basis of the outline
#   runs up to release 1.1
# - flow: the layer adjustments and cell padding of the flow's global routing hook, its pin access and its 30
#   congestion iterations, as the flow's global routing step uses them after the clock tree
# The placed database has no clock tree, so on both bases each clock is one net to all of its sinks.
puts "trial route: stock basis"
source $::env(FLOW_HOME)/platforms/sky130hd/fastroute.tcl
global_route -allow_congestion -congestion_report_file $out/placed_congestion.rpt -verbose
puts "trial route: flow basis"
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $out/placed_congestion_flow.rpt -verbose
puts "trial route: end"
