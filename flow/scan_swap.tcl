source [file join [file dirname [info script]] plan.tcl]

# plain flops become SDFH with SE on scan_en. Until the chains are stitched after global placement,
# SI takes the flop's own QN, which loads it as a chain will
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}
set swapped 0
foreach inst [plan_scan_flops] {
    set name [$inst getName]
    set master [[ord::get_db] findMaster [plan_scan_twin [[$inst getMaster] getName]]]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    if {[dict exists $nets QN]} {
        [$scan findITerm SI] connect [dict get $nets QN]
    } else {
        [$scan findITerm SI] connect [dict get $nets D]
    }
    incr swapped
}

set kept 0
foreach inst [$block getInsts] {
    if {[string match $::plan_scan_exclude [$inst getName]] && [plan_scan_twin [[$inst getMaster] getName]] ne ""} {
        incr kept
    }
}
puts "scan swap: $swapped flops to SDFH, $kept synchronizer flops kept"

# the reset bypass stays one cell, so that holding scan_mode low cuts core_rst_n from the core's registers
set_dont_touch [get_cells *u_bypass]
