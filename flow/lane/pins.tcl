# inputs on the west edge and outputs on the east edge, on the M4 and M6 tracks
set_io_pin_constraint -direction input -region left:*
set_io_pin_constraint -direction output -region right:*
place_pins -hor_layers {M4 M6} -ver_layers {M5}

set counts {}
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict incr counts "[$bterm getIoType] [[$box getTechLayer] getName]"
        }
    }
}
dict for {kind count} $counts {
    puts "pins: $count $kind"
}
