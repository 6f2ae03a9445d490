# expect: pins
# says: lane0_data
# A lane 0 port moved to the east edge.
set box [$block getDieArea]
place_pin -pin_name {lane0_data[1]} -layer M4 -force_to_die_boundary \
    -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu) / 2}]]
