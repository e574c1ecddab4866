source flow/setup.tcl
read_libraries 1
read_db $::env(HANDOFF_DB)
foreach corner {ss ff} {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# The mode file is read as sign-off reads it, after the tree, so that the port delays count from the
# register nearest the mean clock arrival. The written file needs neither the sign-off procedures nor the other
# constraint files.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_OUT)
