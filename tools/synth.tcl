# usage: gatesyn tools/synth.tcl OUT_DIR CELLS_DIR [TOP]
lassign $argv out cells top
if {$top eq ""} {
    set top tess
}
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

# slow corner, every flavour, the register file last
foreach flavour {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        foreach path [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*] {
            read_liberty $path
        }
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# hardened blocks: each block's Liberty makes it a macro cell, and its RTL, named in SYNTH_BLOCK_SOURCES, is left out
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
    foreach path $::env(SYNTH_BLOCK_LIBS) {
        read_liberty $path
    }
}
set left_out {}
if {[info exists ::env(SYNTH_BLOCK_SOURCES)]} {
    set left_out [lmap path $::env(SYNTH_BLOCK_SOURCES) {file normalize $path}]
}

# approved list
set channel [open $cells/dont_use.txt]
set barred [split [string trim [read $channel]] "\n"]
close $channel
set_dont_use $barred
# DFFHQx4 has no scan twin, and scan flops are put in by layout
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*}

# registers as written, so that layout and equivalence find them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

set sources [list $root/rtl/tess_pkg.sv]
foreach path [lsort [glob $root/rtl/*.sv]] {
    if {$path ni $sources && [file normalize $path] ni $left_out} {
        lappend sources $path
    }
}
# top-level parameters for trial runs, such as LANES=3, from the make variable SYNTH_PARAMETERS
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach setting $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $setting
    }
}
read_rtl -top $top {*}$parameters {*}$sources
link_design $top

# each level's constraints are named after its top module
read_sdc -read_dir /opt/signoff $root/constraints/$top.sdc
set_dont_touch [get_cells -hierarchical *u_icg]
set_dont_touch [get_cells -hierarchical *u_bypass]

# SYNTH_EFFORT, where set, is the effort of the mapping (low, medium, high or max)
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    synthesize -effort $::env(SYNTH_EFFORT)
} else {
    synthesize
}

file mkdir $out
write_netlist -flat -paths $out/$top.v
report_design_area
report_cell_usage
report_wns
report_tns
report_checks -path_count 10 -group_path_count 10
# the estimate behind the closing note: the latest paths of each kind and the largest operators
report_estimate -path_count 4
