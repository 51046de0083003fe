source [file join [file dirname [info script]] plan.tcl]

# register files stay off the tree while it is built, and clock_post.tcl hangs them back ahead of the registers.
# The lane blocks stay on it: the tree builder takes each one's clock pin early by the insertion delay of its model
set ::clock_macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [plan_lane_index [$inst getName]] ne ""} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match -nocase *clk [[$iterm getMTerm] getName]]} {
            lappend ::clock_macro_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
}
puts "clock plan: [llength $::clock_macro_pins] register file clock pins taken off the tree"

# the tree is routed on M5 and up, with about a third of the platform's estimate of resistance
set_wire_rc -clock -layer M5
