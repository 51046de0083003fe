#!/usr/bin/env tclsh
# usage: tclsh scripts/approved_cells.tcl PLATFORM_DIR OUT_DIR

lassign $argv platform out
if {$platform eq "" || $out eq ""} {
    puts stderr "usage: approved_cells.tcl PLATFORM_DIR OUT_DIR"
    exit 2
}
file mkdir $out

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

# input pins of every cell in the Liberty files
proc liberty_inputs {files} {
    set inputs {}
    foreach path $files {
        set cell ""
        set pin ""
        set pattern {^\s*(cell|pin|direction)\s*[(:]\s*"?([A-Za-z0-9_]+)}
        foreach {line kind value} [regexp -all -inline -line $pattern [read_text $path]] {
            switch $kind {
                cell {
                    set cell $value
                    set pin ""
                    dict set inputs $cell {}
                }
                pin {
                    set pin $value
                }
                direction {
                    if {$cell ne "" && $pin ne "" && $value eq "input" && $pin ni [dict get $inputs $cell]} {
                        dict lappend inputs $cell $pin
                    }
                }
            }
        }
    }
    return $inputs
}

# macro name and class of every cell in a LEF
proc lef_cells {path} {
    set cells {}
    set name ""
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
            dict set cells $name ""
        } elseif {$name ne "" && [regexp {^\s*CLASS\s+([^;]+);} $line -> class]} {
            if {[dict get $cells $name] eq ""} {
                dict set cells $name [string trim $class]
            }
        }
    }
    return $cells
}

# reason for removal, or empty for a cell that stays
proc removal {name class inputs} {
    if {$class in {"CORE WELLTAP" "CORE SPACER"} || [string match DECAP* $name]} {
        return ""
    }
    regexp {^(.*)_ASAP7_75t_[A-Z]+$} $name -> stem
    if {[regexp {x[0-9]*p[0-9]+[A-Za-z]*$} $stem]} {
        return "fractional drive"
    }
    set count [llength $inputs]
    if {[regexp {^(AND|OR|NAND|NOR)[0-9]+x} $stem] && $count >= 4} {
        return "$count-input [regexp -inline {^[A-Z]+} $stem]"
    }
    if {[regexp {^(AO|OA|AOI|OAI)[0-9]+x} $stem] && $count > 4} {
        return "$count-input [regexp -inline {^[A-Z]+} $stem]"
    }
    return ""
}

set dont_use {}
set removed_lines {}
set physical {}
set flavours {LVT L RVT R SLVT SL}
foreach {flavour tag} $flavours {
    set lefs [glob -nocomplain $platform/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
    # multi-bit flops have placeholder views and no layout, so they are not read
    set libs [lsearch -all -inline -not [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_*_nldm_*.lib*] *FAKE*]
    if {[llength $lefs] != 1 || [llength $libs] == 0} {
        puts stderr "error: $flavour needs one cell LEF and its Liberty files, found [llength $lefs] and [llength $libs]"
        exit 1
    }
    set cells [lef_cells [lindex $lefs 0]]
    set inputs [liberty_inputs $libs]

    set approved {}
    foreach name [lsort [dict keys $cells]] {
        set class [dict get $cells $name]
        set physical_only [expr {$class in {"CORE WELLTAP" "CORE SPACER"}}]
        if {![dict exists $inputs $name] && !$physical_only} {
            puts stderr "error: $name is in the LEF but in no $flavour Liberty file"
            exit 1
        }
        set pins [expr {[dict exists $inputs $name] ? [dict get $inputs $name] : {}}]
        if {$physical_only || [string match DECAP* $name]} {
            lappend physical $name
        }
        set reason [removal $name $class $pins]
        if {$reason eq ""} {
            lappend approved $name
        } else {
            lappend dont_use $name
            lappend removed_lines "$name $reason"
        }
    }
    set channel [open $out/approved_$flavour.txt w]
    puts $channel [join $approved "\n"]
    close $channel
    puts "$flavour: [llength $approved] approved of [dict size $cells]"
}

set channel [open $out/dont_use.txt w]
puts $channel [join $dont_use "\n"]
close $channel
set channel [open $out/removed.txt w]
puts $channel [join $removed_lines "\n"]
close $channel
set channel [open $out/physical.txt w]
puts $channel [join $physical "\n"]
close $channel
puts "dont_use: [llength $dont_use] cells"
