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
read_db $results/3_place.odb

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

# GLOBAL ROUTE ESTIMATE
# A trial route of the placed cells, not saved, for the overflow figure
source $::env(FLOW_HOME)/platforms/sky130hd/fastroute.tcl
global_route -allow_congestion -congestion_report_file $out/placed_congestion.rpt -verbose
