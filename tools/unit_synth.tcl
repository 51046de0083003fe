# usage: gatesyn tools/unit_synth.tcl OUT_DIR CELLS_DIR TOP SDC THREADS
# runs synth.tcl on one unit as the top, or on the block at fewer threads, under the constraints given
lassign $argv out cells top sdc threads

rename read_sdc read_sdc_block
proc read_sdc {args} {
    read_sdc_block {*}[lrange $args 0 end-1] $::sdc
}
rename set_thread_count set_thread_count_plain
proc set_thread_count {count} {
    set_thread_count_plain $::threads
}

set argv [list $out $cells $top]
source [file join [file dirname [info script]] synth.tcl]
