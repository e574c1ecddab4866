set corner $::env(CLOCK_CORNER)
set libraries [dict get [list ss $::env(SLOW_LIBS) tt $::env(TYP_LIBS) ff $::env(FAST_LIBS)] $corner]
set slew_limit [expr {$corner eq "tt" ? $::env(CLOCK_SLEW_LIMIT) : 1e9}]

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [$inst getName]
    }
}

# ARRIVALS
# Every register and macro clock pin is a sink, with the late arrival of the rising edge; clock gates and
# the divider are not. Each limit is a word clock:insertion:skew, in ps. Clock-pin slew is held to
# CLOCK_SLEW_LIMIT at the typical corner, where sign-off judges it.
set failures 0
puts [format "%-9s %-6s %6s %7s %9s %9s %9s %9s %9s %9s" clock corner sinks macros first_ps last_ps \
    mean_ps macro_ps skew_ps slew_ps]
foreach limit $::env(CLOCK_LIMITS) {
    lassign [split $limit :] clock insertion_limit skew_limit
    set registers {}
    set macros {}
    set slew 0.0
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set time [get_property $pin arrival_max_rise]
        if {$time eq ""} continue
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        lappend registers $time
    }
    foreach pin [get_pins -of_objects [get_cells $memories]] {
        if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
        if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
        lappend macros [get_property $pin arrival_max_rise]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    if {![llength $registers]} {
        puts "FAIL $clock reaches no register"
        incr failures
        continue
    }
    set all [concat $registers $macros]
    set first [tcl::mathfunc::min {*}$all]
    set last [tcl::mathfunc::max {*}$all]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set macro_mean [expr {[llength $macros] ? [tcl::mathop::+ {*}$macros] / [llength $macros] - $mean : 0.0}]
    set skew [expr {$last - $first}]
    puts [format "%-9s %-6s %6d %7d %9.1f %9.1f %9.1f %+9.1f %9.1f %9.1f" $clock $corner [llength $all] \
        [llength $macros] $first $last $mean $macro_mean $skew $slew]
    if {$last > $insertion_limit} {
        puts [format "FAIL %s insertion %.1f ps over %s ps" $clock $last $insertion_limit]
        incr failures
    }
    if {$slew > $slew_limit} {
        puts [format "FAIL %s clock-pin slew %.1f ps over %s ps" $clock $slew $slew_limit]
        incr failures
    }
    if {$skew > $skew_limit} {
        puts [format "FAIL %s skew %.1f ps over %s ps" $clock $skew $skew_limit]
        incr failures
    }
}
if {$failures} {
    error "clocks: $failures limits missed at $corner"
}
puts "clocks: every limit met at $corner"
