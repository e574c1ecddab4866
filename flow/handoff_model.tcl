set_thread_count $::env(THREADS)
foreach lib [concat $::env(MODEL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The model would count the ports' driving cells into every arc, and the derates would be counted again
# by the tile's own, so both are left out of this session.
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_timing_derate {}
proc set_timing_derate {args} {}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# One corner a session, so that the model's arcs come from this corner alone.
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(DESIGN_TOP) $::env(HANDOFF_OUT)
