# usage: gatesyn tools/equiv_stages.tcl OUT_DIR CELLS_DIR STAGES_DIR THREADS [TOP]
# reruns synth.tcl as it stands, with the inner stages written for the equivalence check.
# The stages leave the netlist unchanged, and the thread count does too, so the caller
# compares the netlist with the one under proof and refuses the stages if they differ
lassign $argv out cells stages threads top

rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain {*}$args -stages $::stages
}
rename set_thread_count set_thread_count_plain
proc set_thread_count {count} {
    set_thread_count_plain $::threads
}

set argv [list $out $cells $top]
source [file join [file dirname [info script]] synth.tcl]
