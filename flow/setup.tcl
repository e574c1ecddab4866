source flow/settings.tcl

set top $::env(DESIGN_TOP)
set stage_dir $::env(FLOW_DIR)
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# From the clock tree on, stages time setup at SS and hold at SS and FF. The memories have one view,
# which serves both corners.
proc read_libraries {{corners 0}} {
    if {!$corners} {
        foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
            read_liberty $lib
        }
        return
    }
    define_corners ss ff
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner ss $lib
    }
    foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner ff $lib
    }
}

proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    # The platform leaves the mesh layers without resistance, which stops the drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    # Clock wires run on M5 to M7; the platform's clock estimate (51 ohm/um) is near M2's.
    set_wire_rc -clock -layer M5
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    set_wire_values
    set_dont_use $::dont_use_cells
}

# FIRST STAGE
proc load_netlist {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_libraries
    read_verilog $::env(SYNTH_NETLIST)
    link_design $::top
    read_constraints
}

# LATER STAGES
proc load_stage {name {corners 0}} {
    read_libraries $corners
    read_db $::stage_dir/$name.odb
    read_constraints
}

# Cells that a stage adds join the supplies before the stage is saved.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

proc save_stage {name {netlist 0}} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
    if {$netlist} {
        write_verilog $::stage_dir/$name.v
    }
}

proc die_point {x y} {
    list [expr {$x + $::core_margin}] [expr {$y + $::core_margin}]
}

proc um {value} {
    expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}
