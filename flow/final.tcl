source flow/setup.tcl
load_stage eco 1
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set final_dir $::env(FINAL_DIR)
set report_dir $report_dir/final
file mkdir $report_dir

# HAND-OFF
# Database and DEF are written before extraction, which drops the router's patches.
write_db $final_dir/$top.odb
write_def $final_dir/$top.def
write_verilog $final_dir/$top.v

# PARASITICS
# The kit has one set of extraction rules; both corners read the same file.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_dir/$top.spef
read_spef $final_dir/$top.spef

# REPORTS
report_clock_skew -digits 1 > $report_dir/clock_skew.rpt
report_clock_latency -digits 1 >> $report_dir/clock_skew.rpt
foreach corner {ss ff} {
    foreach side {max min} {
        report_checks -scene $corner -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
            -format end -digits 1 > $report_dir/${side}_$corner.rpt
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/hold.rpt
source flow/reports.tcl
