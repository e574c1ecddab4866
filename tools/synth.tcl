# SETTINGS
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# Cell libraries come first, since the first one sets the time unit (ps); the memories' views follow.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# CELL CHOICE
# The flow's own list, and no scan flip-flop: scan replaces the flip-flops after the floorplan.
source flow/settings.tcl
set_dont_use [concat $dont_use_cells {SDF*}]

# REGISTERS
# Registers keep their names and polarity and are neither merged nor dropped when constant, so that the
# equivalence and reset checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set params {}
foreach param $::env(RTL_PARAMS) {
    lappend params -parameter $param
}
# The netlist is flat, but every cell keeps the path of its module in its name, so that the floorplan
# can find a unit's logic.
set_keep_hierarchy -all -across
read_rtl -top $top -unit_per_file {*}$params {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The cells hang on the order in which the gates are met, and a small change of the RTL moved the
# count by up to 1,000 cells. Eight builds from other orders, of which the best by the estimate stands,
# cost a minute and a half.
synthesize -effort $::env(SYNTH_EFFORT) -tries 8

# RESULTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist -flat -paths $out/$top.v
