# Worst setup and hold slack at the memory pins, on a routed layout with its extracted parasitics.
# Run with openroad: MARGIN_DB, MARGIN_SPEF, MARGIN_SDC, MARGIN_LIBS and MARGIN_CORNER in the environment.
foreach lib $::env(MARGIN_LIBS) {
    read_liberty $lib
}
read_db $::env(MARGIN_DB)
read_spef $::env(MARGIN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]

# MACRO PINS
set inputs {}
set outputs {}
set clocks {}
foreach inst [get_cells -hierarchical *] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $inst] {
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        if {[regexp {/(clk|rclk|wclk)$} $name]} {
            lappend clocks $pin
        } elseif {$direction eq "input"} {
            lappend inputs $pin
        } elseif {$direction eq "output"} {
            lappend outputs $pin
        }
    }
}

proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format "%.1f ps" [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
}

puts "corner $::env(MARGIN_CORNER): [llength $inputs] macro inputs, [llength $outputs] outputs, [llength $clocks] clock pins"
puts "setup into macro inputs:  [worst max -to $inputs]"
puts "hold into macro inputs:   [worst min -to $inputs]"
puts "setup from macro outputs: [worst max -from $clocks]"
puts "hold from macro outputs:  [worst min -from $clocks]"
foreach pin $clocks {
    lappend arrivals [expr {[get_property $pin arrival_max_rise] * 1.0}]
}
set arrivals [lsort -real $arrivals]
puts [format "macro clock arrivals: %.1f to %.1f ps" [lindex $arrivals 0] [lindex $arrivals end]]

# REGISTER CLOCK ARRIVALS
set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
}
puts [format "register clock arrivals: mean %.1f ps over %d pins" [expr {$total / $count}] $count]
