# every instance of one stage's database with its cell, for the flavour table
read_db $::env(STAGE_DB)
set out [open $::env(STAGE_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
