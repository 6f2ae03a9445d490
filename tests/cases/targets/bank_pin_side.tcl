# expect: pins
# says: wr_data
# A write port moved to the north edge, away from the port corner.
set box [$block getDieArea]
place_pin -pin_name {wr_data[5]} -layer M5 -force_to_die_boundary \
    -location [list [expr {[$box xMax] / double($dbu) / 3}] [expr {[$box yMax] / double($dbu)}]]
