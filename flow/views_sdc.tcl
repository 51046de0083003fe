# every corner at once, so that each clock's reference register sits near its mean arrival at all of them
define_corners {*}$::env(CORNER_NAMES)
foreach corner $::env(CORNER_NAMES) {
    foreach lib $::env(LIB_FILES_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(FINAL_ODB)
foreach corner $::env(CORNER_NAMES) {
    read_spef -corner $corner $::env(SPEF_FILE_$corner)
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEWS_SDC)

# input drivers without their library, so that each corner takes its own
set channel [open $::env(VIEWS_SDC)]
set text [read $channel]
close $channel
set drivers [regsub -all {(set_driving_cell) -library \S+} $text {\1} text]
set channel [open $::env(VIEWS_SDC) w]
puts -nonewline $channel $text
close $channel
puts "$drivers input drivers named without a library"
