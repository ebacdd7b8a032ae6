# TEST MODE NET
# The case analysis lifted for the repair after placement is set again
set_case_analysis 0 [get_ports test_mode]
