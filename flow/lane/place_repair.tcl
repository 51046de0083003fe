# the placement's setup repair, then the SLVT that the timing-driven placement and that repair took beyond what a
# path needs goes back to LVT: a cell is swapped where the placement's estimate keeps PLACE_RECOVERY_FLOOR (ps) of
# setup slack through it and through the nets that drive it. The repair after the tree swaps to SLVT again where
# the built tree calls for it, and the routed recovery gives back what is left over then
source [file join [file dirname [info script]] .. repair.tcl]
source [file join [file dirname [info script]] .. flavour_procs.tcl]
set ::block [ord::get_db_block]
puts "flavours before the placement's recovery: [flavour_count $::block]"
recover_flavours $::env(PLACE_RECOVERY_FLOOR)
puts "flavours after the placement's recovery: [flavour_count $::block]"
report_worst_slack -max
report_tns
