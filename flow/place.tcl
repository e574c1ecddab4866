source flow/setup.tcl
load_stage global
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# REGISTER DRIVE
# A register whose output runs far, as the registered words to the memories' write pins do, gets a
# stronger size of its own cell before repair, which would else buffer its net. The port registers
# stay as placed at their pins.
estimate_parasitics -placement
set limit [expr {$register_slew_share * $max_slew}]
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDFHx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} continue
    if {[$inst isFixed] || ![string match $register_upsize_pattern [$inst getName]]} continue
    set pin [get_pins [$inst getName]/QN]
    foreach stronger {2 3 4} {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $limit || $stronger <= $drive} continue
        replace_cell [get_cells [$inst getName]] SDFHx${stronger}_ASAP7_75t_$vt
        set drive $stronger
        incr upsized
    }
}
puts "place: $upsized register sizes raised for slew"

# REPAIR
repair_design
repair_timing -setup

# LEGALIZATION
detailed_placement
check_placement

connect_supplies
save_stage place 1

# REPORTS
estimate_parasitics -placement
set report_dir $report_dir/place
source flow/reports.tcl
