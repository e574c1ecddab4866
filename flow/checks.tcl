source flow/setup.tcl
load_stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Every endpoint is timed; the unmatched names of the constraints are judged from the log.
with_output_to_variable text { check_setup -verbose }
if {[string trim $text] ne ""} {
    puts $text
    lappend failures "constraints: check_setup is not clean"
}
with_output_to_variable text { report_checks -unconstrained -format end -group_path_count 5 }
puts $text

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend failures "macro $name is turned by 90 degrees"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    set north [expr {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]}]
    set cell [[$inst getMaster] getName]
    if {$cell eq $sram_cell} {
        if {[string match $tag_pattern $name]} {
            set expected [expr {$north ? "MY" : "R180"}]
        } else {
            set expected [expr {$north ? "R0" : "MX"}]
        }
    } else {
        regexp $bank_pattern $name -> bank
        set expected [expr {$bank == 0 ? "R0" : "MY"}]
    }
    if {[$inst getOrient] ne $expected} {
        lappend failures "macro $name is [$inst getOrient], not $expected"
    }
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "[llength $failures] checks failed"
}
puts "checks: constraints, macros and supplies are clean"
