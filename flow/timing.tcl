source flow/setup.tcl
load_stage $::env(TIMING_STAGE)
set report_dir $stage_dir/reports/$::env(TIMING_STAGE)_$::env(MODE)

estimate_parasitics -placement
source flow/reports.tcl
