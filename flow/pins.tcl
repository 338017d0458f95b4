# ===========================================================================
# pins.tcl
# Pin regions by interface
# ===========================================================================

set die    [[ord::get_db_block] getDieArea]
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

proc span {middle length} {
    return [format "%.3f-%.3f" [expr {$middle - $length / 2.0}] [expr {$middle + $length / 2.0}]]
}

proc bus {name size} {
    set bits {}
    for {set bit 0} {$bit < $size} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# ingress, middle of the west edge
set ingress [concat in_valid in_ready [bus in_tag 8] [bus in_data 128]]
set_io_pin_constraint -region left:[span [expr {$height / 2}] 30] -pin_names $ingress
set_io_pin_constraint -group -order -pin_names $ingress

# egress, middle of the east edge. The placer fits a group into one
# section of 200 slots at most, so the data bus is split in halves.
set egress_data [bus out_data 256]
set egress [concat out_valid out_ready [bus out_tag 16] $egress_data]
set_io_pin_constraint -region right:[span [expr {$height / 2}] 50] -pin_names $egress
set_io_pin_constraint -group -order -pin_names [concat out_valid out_ready [bus out_tag 16]]
set_io_pin_constraint -group -order -pin_names [lrange $egress_data 0 127]
set_io_pin_constraint -group -order -pin_names [lrange $egress_data 128 end]

# clock, reset and test, south edge
set_io_pin_constraint -region bottom:[span [expr {$width / 2}] 4] -pin_names clk
set_io_pin_constraint -region bottom:* \
    -pin_names [concat rst_n scan_en [bus scan_in 16] [bus scan_out 16]]
