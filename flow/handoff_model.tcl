foreach name {ODB_FILE LIB_FILES SPEF_FILE SDC_FILE TIMER_SETTINGS LIBRARY_NAME LIBERTY_OUT VIEW_SDC_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_model: $name is not set"
    }
}

# ONE CORNER
# Each session holds one corner's libraries and parasitics. With several corners loaded, every model would get
# the slow corner's clock-to-output.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# CONSTRAINTS WITHOUT DRIVERS
# The model would count the driving cell of the clock port into every arc, and the parent puts its own drivers
# in front of the ports, so set_driving_cell is read as nothing.
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
write_sdc -digits 6 $::env(VIEW_SDC_OUT)
if {[llength [all_clocks]] != 3} {
    error "handoff_model: [llength [all_clocks]] clocks after reading $::env(SDC_FILE), not 3"
}

# TIMER SETTINGS
# Arcs are timed one input at a time, as the sign-off and the model check time them
source $::env(TIMER_SETTINGS)

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name [[ord::get_db_block] getName] $::env(LIBERTY_OUT)
