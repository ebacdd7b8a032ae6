# NETLIST OF A SAVED STAGE
# Reads the database named by ODB_FILE and writes its Verilog to VERILOG_FILE, for the checks
foreach name {ODB_FILE VERILOG_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "netlist.tcl: $name is not set"
    }
}
if {![file exists $::env(ODB_FILE)]} {
    error "netlist.tcl: $::env(ODB_FILE) is missing"
}

read_db $::env(ODB_FILE)
write_verilog $::env(VERILOG_FILE)
exit
