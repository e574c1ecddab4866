source flow/setup.tcl
source flow/dft.tcl
load_stage place 1
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# MACRO CLOCK PINS
# The memory clock pins sit at the outer ends of the channels, far from the registers. Left on the
# clock net, they get a macro tree of their own, which is not balanced against the registers. Each
# channel end (the tag and core-valid macros of a way group) and each LRU macro gets a buffer beside
# its pins instead, which the tree builder takes as a leaf gate and balances with the registers.
set clock_net [[$block findBTerm $clock_port] getNet]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} continue
        lappend macro_clocks $iterm
        $iterm disconnect
    }
}

set clusters {}
foreach iterm $macro_clocks {
    lassign [$iterm getAvgXY] found x y
    set index 0
    set joined 0
    foreach cluster $clusters {
        lassign $cluster cluster_x cluster_y members
        if {abs($x - $cluster_x) < [um 25] && abs($y - $cluster_y) < [um 5]} {
            lset clusters $index [list $cluster_x $cluster_y [concat $members [list $iterm]]]
            set joined 1
            break
        }
        incr index
    }
    if {!$joined} {
        lappend clusters [list $x $y [list $iterm]]
    }
}

set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers {}
foreach cluster $clusters {
    lassign $cluster x y members
    set x [expr {round([tcl::mathop::+ {*}[lmap iterm $members { lindex [$iterm getAvgXY] 1 }]] / double([llength $members]))}]
    set inward [expr {$y > $middle_y ? -1 : 1}]
    set name "clkbuf_macro_[llength $macro_buffers]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y + $inward * [um 2] - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_macro_[llength $macro_buffers]"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $members {
        $iterm connect $net
    }
    [$buffer findITerm A] connect $clock_net
    lappend macro_buffers $buffer

    # A channel is the fenced region of its way group, so the buffer joins that group to stay there.
    lassign [$buffer getLocation] x y
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $buffer
            }
        }
    }
}
detailed_placement
puts "clock tree: [llength $macro_clocks] macro clock pins on [llength $macro_buffers] buffers"

# TREE
create_ndr -name clock_double -width *2 -spacing *2
set_cts_config -leaf_gates [lmap buffer $macro_buffers { $buffer getName }]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_target \
    -apply_ndr none

# Clock nets from the pin through the tree's buffers and inverters, with the nets that reach registers,
# clock gates or macros marked as leaves. Clock gates start trees of their own and are not crossed.
proc clock_network {} {
    set block [ord::get_db_block]
    set pending [list [[$block findBTerm $::clock_port] getNet]]
    set nets {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $nets $net]} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set cell [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $cell]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[regexp {^(SDF|ICG)} $cell] || [[[$iterm getInst] getMaster] isBlock]} {
                set leaf 1
            }
        }
        dict set nets $net $leaf
    }
    return $nets
}

proc reaches_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match SDF* [$master getName]] || [$master isBlock]} { return 1 }
    }
    return 0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc arrival_at {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc register_arrivals {clock} {
    set times {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
        set time [get_property $pin arrival_max_rise]
        if {$time ne ""} { lappend times $time }
    }
    return $times
}

# EARLY MACRO CLOCKS
# A macro's clock may come up to macro_clock_lead before the registers' mean, which gives hold at its
# inputs and setup on its read data. A macro buffer that comes later is fed from the tree net nearby
# whose arrival lands it nearest the aim, and a stage left without loads goes.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set times [register_arrivals clk_core]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set target [expr {$mean - $macro_clock_lead}]
puts [format "clock tree: registers at %.1f to %.1f ps, mean %.1f; macro aim %.1f ps" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $target]

proc macro_arrival {buffer} {
    set times [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        arrival_at $iterm
    }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

foreach buffer $macro_buffers {
    set input [$buffer findITerm A]
    set current [$input getNet]
    set before [macro_arrival $buffer]
    if {$before <= $target} continue
    set needed [expr {[arrival_at $input] - ($before - $target)}]
    lassign [$buffer getLocation] buffer_x buffer_y
    set candidates {}
    dict for {net leaf} [clock_network] {
        if {$net eq $current || [reaches_registers $net]} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        lassign [[$driver getInst] getLocation] x y
        if {abs($x - $buffer_x) + abs($y - $buffer_y) > [um $macro_tap_reach]} continue
        set time [arrival_at $driver]
        if {$time eq ""} continue
        lappend candidates [list [expr {abs($time - $needed)}] $net]
    }
    set tried 0
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 2] {
        incr tried
        $input disconnect
        $input connect [lindex $candidate 1]
        estimate_parasitics -placement
        set after [macro_arrival $buffer]
        if {abs($after - $target) < abs($before - $target)} {
            set before $after
            set current [lindex $candidate 1]
        } else {
            $input disconnect
            $input connect $current
        }
    }
    puts [format "clock tree: %s fed for %.1f ps, %d of %d nearby tree nets tried" [$buffer getName] $before $tried [llength $candidates]]
}
foreach net [dict keys [clock_network]] {
    if {![llength [$net getBTerms]]} {
        remove_dead_net $net
    }
}
estimate_parasitics -placement
foreach buffer $macro_buffers {
    set names [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        [$iterm getInst] getName
    }]
    puts [format "clock tree: %.1f ps at %s" [macro_arrival $buffer] [join $names {, }]]
}

# SLOW LEAVES
# A leaf buffer whose registers stand along a narrow channel drives a long wire, and its far registers
# see slow edges. Such a buffer gets a twin on the same input net, which takes the half of its
# registers farther along the channel, so that both halves keep the latency of the level.
proc split_leaf {net} {
    set block [ord::get_db_block]
    set driver [driver_of $net]
    set inst [$driver getInst]
    set sinks [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        list $iterm $x $y
    }]
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > \
        [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 2 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    lassign [$driver getAvgXY] found driver_x driver_y
    set first [lrange $sinks 0 [expr {$half - 1}]]
    set second [lrange $sinks $half end]
    set centre [expr {$axis == 2 ? $driver_y : $driver_x}]
    set spread_first [expr {abs([lindex $first [expr {$half / 2}] $axis] - $centre)}]
    set spread_second [expr {abs([lindex $second [expr {[llength $second] / 2}] $axis] - $centre)}]
    set moved [expr {$spread_first > $spread_second ? $first : $second}]
    set name "[$inst getName]_twin"
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    set twin_net [odb::dbNet_create $block "${name}_net"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach sink $moved {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $twin_net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $moved { lindex $sink 1 }]] / double([llength $moved]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $moved { lindex $sink 2 }]] / double([llength $moved]))}]
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    foreach group [$block getGroups] {
        if {[lsearch -exact [$group getInsts] $inst] >= 0} {
            $group addInst $twin
        }
    }
}

proc pin_slew {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise
}

estimate_parasitics -placement
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[pin_slew $iterm] > $clock_pin_slew} {
        dict set leaves [$iterm getNet] 1
    }
}
set slow [lmap net [dict keys $leaves] {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set net
}]
foreach net $slow {
    split_leaf $net
}
detailed_placement
estimate_parasitics -placement
set worst 0.0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set worst [expr {max($worst, [pin_slew [$inst findITerm CLK]])}]
    }
}
puts [format "clock tree: %d slow leaves split; slowest register clock pin %.1f ps" [llength $slow] $worst]

# NON-DEFAULT RULE
# Trunk and branches get double width and spacing; the leaves keep the default rule, since they reach
# down to the registers' pins in full rows.
set ruled 0
dict for {net leaf} [clock_network] {
    if {$leaf || [llength [$net getBTerms]]} continue
    assign_ndr -ndr clock_double -net [$net getName]
    incr ruled
}
puts "clock tree: $ruled trunk and branch nets on the double rule"

# SCAN ORDER
restitch_scan_chains $scan_chains $sync_first_stage $core_reset_source

# TIMING AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which the constraints read from the
# built tree, so they are read again before repair.
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report_dir $report_dir/cts
file mkdir $report_dir
report_clock_latency -digits 1 > $report_dir/latency_tree.rpt
report_clock_skew -digits 1 >> $report_dir/latency_tree.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
detailed_placement
check_placement

connect_supplies
save_stage cts 1

# REPORTS
estimate_parasitics -placement
report_clock_latency -digits 1 > $report_dir/latency.rpt
report_clock_skew -digits 1 >> $report_dir/latency.rpt
report_clock_skew -hold -digits 1 >> $report_dir/latency.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1
source flow/reports.tcl

# TREE TOP
# The first levels from the pin show the trunk and the branches to the quads and the arms.
set channel [open $report_dir/tree_top.rpt w]
set level 0
set nets [list [[$block findBTerm $clock_port] getNet]]
while {$level < 5 && [llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            lassign [$inst getLocation] x y
            puts $channel [format "%d %-28s %-22s %7.1f %7.1f %4d" $level [$inst getName] [[$inst getMaster] getName] \
                [expr {double($x) / [um 1]}] [expr {double($y) / [um 1]}] [expr {[llength [$output getITerms]] - 1}]]
            lappend next $output
        }
    }
    set nets $next
    incr level
}
close $channel
