file mkdir $report_dir
set period [lindex [lsort -real [lmap clock [all_clocks] { get_property $clock period }]] 0]

# SUMMARY
set threshold_counts {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    incr cells
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $cell -> threshold]} {
        dict incr threshold_counts $threshold
    }
}
set thresholds [lmap {threshold count} $threshold_counts {
    format "%s %d (%.1f%%)" $threshold $count [expr {100.0 * $count / $cells}]
}]
with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_design_area
    puts "placed cells without taps: $cells; by threshold: [join $thresholds {, }]"
}
puts $summary

# L STAGE
# Paths from the tag and core-valid read data through the compares and decision to their registers;
# none may end at a clock-gate enable.
set memories [get_cells -filter "ref_name == $sram_cell" *]
set read_pins [get_pins -of_objects $memories -filter "direction == output"]
report_checks -path_delay max -through $read_pins -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $report_dir/l_stage.rpt
foreach bank {0 1} {
    set bank_pins [lmap pin $read_pins {
        if {![regexp $bank_pattern [get_full_name $pin] -> found] || $found != $bank} continue
        set pin
    }]
    report_checks -path_delay max -through $bank_pins -group_path_count 5 -endpoint_path_count 1 \
        -format end -digits 1 > $report_dir/l_stage_bank$bank.rpt
}
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
report_checks -path_delay max -through $read_pins -to $gate_enables -digits 1 > $report_dir/l_stage_gates.rpt

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay max -group_path_count 3 -format end -digits 1 > $report_dir/path_groups.rpt

# ENDPOINTS BY UNIT
# Endpoints within a tenth of the period are counted by the first level of their name, the unit that
# holds them.
set near [expr {0.1 * $period}]
with_output_to_variable ends {
    report_checks -path_delay max -slack_max $near -group_path_count 1000000 -format end
}
set units {}
foreach line [split $ends \n] {
    if {[llength $line] < 4 || ![string is double -strict [lindex $line end-1]]} continue
    set endpoint [lindex $line 0]
    set slack [lindex $line end-1]
    set unit [lindex [split $endpoint ./] 0]
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 0 1e9 0.0]
    }
    lassign [dict get $units $unit] count failing worst total
    if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
    }
    dict set units $unit [list [incr count] $failing [expr {min($worst, $slack)}] $total]
}
set table [lsort -real -index 3 [lmap {unit figures} $units { list $unit {*}$figures }]]
set channel [open $report_dir/units.rpt w]
puts $channel [format "%-40s %8s %8s %10s %12s" unit near failing worst_ps tns_ps]
foreach row $table {
    puts $channel [format "%-40s %8d %8d %10.1f %12.1f" {*}$row]
}
puts $channel \n$summary
close $channel
