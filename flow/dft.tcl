proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Removes the cells that drive only this net, and those behind them, once it has no load left.
proc remove_dead_net {net} {
    set block [ord::get_db_block]
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [$net getBTerms]]} continue
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} continue
        foreach inst $drivers {
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    lappend pending $other
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

# SCAN FLIP-FLOPS
# Each DFFHQN is replaced by the SDFH of the same drive and threshold under the same name; D, CLK and
# QN keep their nets, and SE joins scan_en. The pins differ in number, so the cell is made anew.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $cell -> drive vt]} continue
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "scan: no scan twin for [$inst getName] ($cell)"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr count
    }
    set left 0
    foreach inst [$block getInsts] {
        if {[regexp {^(DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} { incr left }
    }
    if {$left} {
        error "scan: $left flip-flops or latches have no scan twin"
    }
    puts "scan: $count flip-flops swapped to scan flip-flops"
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    return $flops
}

# SCAN CHAINS
# The flip-flops are cut into equal chains by x. Each chain runs down the west half of its stripe and
# back up the east half, so that both of its ends lie near the scan pins on the north edge. SDFH has
# only QN, so every stage inverts.
proc stitch_scan_chains {count first_stage_pattern} {
    set flops [lsort -integer -index 1 [scan_flops]]
    set total [llength $flops]
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set stripe [lrange $flops $first $last]
        set half [expr {[llength $stripe] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
        set up [lsort -integer -index 2 [lrange $stripe $half end]]
        set order [lmap entry [concat $down $up] { lindex $entry 0 }]

        # A chain must not end on the first stage of a synchronizer, whose input is asynchronous.
        set end [llength $order]
        while {$end > 1 && [string match $first_stage_pattern [[lindex $order end] getName]]} {
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
            incr end -1
        }

        # A chain ends on a register that its reset clears, so that scan_out is known once the reset has
        # acted: the one nearest the last stage moves to the end. The edge stripes hold long runs of
        # data registers without a reset.
        set last [lindex $order end]
        if {![string match $::reset_register_pattern [$last getName]]} {
            lassign [$last getLocation] last_x last_y
            set best ""
            foreach inst $order {
                if {![string match $::reset_register_pattern [$inst getName]]} continue
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $inst]
                }
            }
            if {$best ne ""} {
                set inst [lindex $best 1]
                set index [lsearch -exact $order $inst]
                set order [concat [lreplace $order $index $index] [list $inst]]
            }
        }

        set net [port_net "scan_in\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [output_net [$inst findITerm QN]]
        }
        set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
        set old [$bterm getNet]
        if {$old ne "NULL"} {
            $bterm disconnect
            remove_dead_net $old
        }

        # The last flip-flop's output also feeds its own logic, so the port gets a buffer of its own.
        set block [ord::get_db_block]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] "scan_out_buffer_$chain"]
        set box [$bterm getBBox]
        $buffer setLocation [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [[$buffer getMaster] getWidth])}] \
            [expr {[[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
        [$buffer findITerm Y] connect $port_net
        $bterm connect $port_net
        lappend lengths [llength $order]
    }
    puts "scan: $total flip-flops in $count chains of [join $lengths {, }]"
}

# CHAINS BY CLOCK LEAF
# Once the clock tree stands, each chain is stitched again leaf by leaf: the flip-flops of one leaf net
# follow each other, nearest first, so that most scan paths see no skew and need no hold buffer. The
# leaves of a stripe keep the serpentine, down its west half and up its east half.
proc nearest_first {flops x y} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance ""
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lassign $flop inst x y
        lappend order $inst
    }
    return [list $order $x $y]
}

# Registers that the core reset clears: ungated, or behind a gate that the reset opens, with the reset
# among the inputs of the gate before the data pin. The reset is traced from the synchronizer's last
# stage through buffers and inverters.
proc reset_tree {source_pattern} {
    set nets {}
    set pending {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $source_pattern [$inst getName]]} {
            lappend pending [[$inst findITerm QN] getNet]
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $nets $net]} continue
        dict set nets $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
    return $nets
}

proc reads_net {iterm nets} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [dict exists $nets [$input getNet]]} {
                return 1
            }
        }
    }
    return 0
}

proc cleared_by_reset {inst nets} {
    if {![reads_net [$inst findITerm D] $nets]} { return 0 }
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 1 }
        set cell [[$driver getMaster] getName]
        if {[string match ICG* $cell]} {
            return [reads_net [$driver findITerm ENA] $nets]
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc restitch_scan_chains {count first_stage_pattern reset_source} {
    set block [ord::get_db_block]
    set nets [reset_tree $reset_source]
    set cleared {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [cleared_by_reset $inst $nets]} {
            dict set cleared $inst 1
        }
    }

    set flops [lsort -integer -index 1 [scan_flops]]
    set total [llength $flops]
    set orders {}
    set joins 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set leaves {}
        foreach flop [lrange $flops $first $last] {
            dict lappend leaves [[[lindex $flop 0] findITerm CLK] getNet] $flop
        }
        set groups [lmap {net members} $leaves {
            set xs [lmap flop $members { lindex $flop 1 }]
            set ys [lmap flop $members { lindex $flop 2 }]
            list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $members
        }]
        set groups [lsort -integer -index 0 $groups]
        set west {}
        set east {}
        set seen 0
        set half [expr {($last - $first + 1) / 2}]
        foreach group $groups {
            if {$seen < $half} {
                lappend west $group
            } else {
                lappend east $group
            }
            incr seen [llength [lindex $group 2]]
        }
        set groups [concat [lsort -integer -decreasing -index 1 $west] [lsort -integer -index 1 $east]]

        set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set order {}
        foreach group $groups {
            lassign [nearest_first [lindex $group 2] $x $y] members x y
            lappend order {*}$members
        }
        incr joins [expr {[llength $groups] - 1}]

        # A chain must not end on the first stage of a synchronizer, whose input is asynchronous.
        set end [llength $order]
        while {$end > 1 && [string match $first_stage_pattern [[lindex $order end] getName]]} {
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
            incr end -1
        }
        lappend orders $order
    }

    # A chain ends on a register that the core reset clears, so that scan_out is known once the reset
    # has acted: the one of its own nearest the last stage moves to the end, or, in a chain without
    # one, the nearest of another chain changes places with the last stage.
    for {set chain 0} {$chain < $count} {incr chain} {
        set order [lindex $orders $chain]
        set last_inst [lindex $order end]
        if {[dict exists $cleared $last_inst]} continue
        set best ""
        foreach inst $order {
            if {![dict exists $cleared $inst]} continue
            set reach [distance $inst $last_inst]
            if {$best eq "" || $reach < [lindex $best 0]} {
                set best [list $reach $inst]
            }
        }
        if {$best ne ""} {
            set index [lsearch -exact $order [lindex $best 1]]
            lset orders $chain [concat [lreplace $order $index $index] [list [lindex $best 1]]]
            continue
        }
        for {set other 0} {$other < $count} {incr other} {
            if {$other == $chain} continue
            foreach inst [lrange [lindex $orders $other] 0 end-1] {
                if {![dict exists $cleared $inst]} continue
                set reach [distance $inst $last_inst]
                if {$best eq "" || $reach < [lindex $best 0]} {
                    set best [list $reach $inst $other]
                }
            }
        }
        if {$best eq ""} {
            error "scan: no register that the reset clears for the end of chain $chain"
        }
        lassign $best reach inst other
        set index [lsearch -exact [lindex $orders $other] $inst]
        lset orders $other $index $last_inst
        lset orders $chain end $inst
    }

    set old {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            dict set old [$si getNet] 1
            $si disconnect
        }
    }
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set net [port_net "scan_in\[$chain\]"]
        foreach inst [lindex $orders $chain] {
            [$inst findITerm SI] connect $net
            set net [output_net [$inst findITerm QN]]
        }
        set input [[$block findInst "scan_out_buffer_$chain"] findITerm A]
        dict set old [$input getNet] 1
        $input disconnect
        $input connect $net
        lappend lengths [llength [lindex $orders $chain]]
    }
    foreach net [dict keys $old] {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
            remove_dead_net $net
        }
    }
    puts "scan: chains stitched again by clock leaf, $joins joins between leaves, [dict size $cleared] registers that the reset clears, chains of [join $lengths {, }]"
}
