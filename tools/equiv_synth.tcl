# STAGES
# The flow's synthesis script is run unchanged, with its synthesis call given -stages. The stages
# guide the equivalence checker and leave the netlist as it is.
set stages $::env(EQUIV_STAGES)
rename synthesize synthesize_flow
proc synthesize {args} {
    if {"-stages" ni $args} {
        lappend args -stages $::stages
    }
    synthesize_flow {*}$args
}

source tools/synth.tcl
