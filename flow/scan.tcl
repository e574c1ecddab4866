source flow/setup.tcl
source flow/dft.tcl
load_stage power

swap_scan_flops
connect_supplies
report_design_area
save_stage scan
