# EXTRACTION FOR THE CLOCK STEP AND THE LAYOUT RULES' STEP
# Every net is extracted exactly on the kit's slow-corner rules, as in the routed repair, and handed to the timer at
# once, since the router's timer otherwise sees no wires until a SPEF is written and read back (trial t70's first run
# timed the tree without them). flow/clock_branch.tcl and flow/route_rules.tcl source it.
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    -exact -for_timing
