source constraints/clocks.sdc

# MODE
# Functional operation: scan shift and test mode are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/eco/ports.sdc
