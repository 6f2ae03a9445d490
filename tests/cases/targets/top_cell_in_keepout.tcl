# expect: keepouts
# says: inside the keep-out
# A lane 2 flop half a micron from the pin edge of its CDC RAM.
set ram [lane_ram 2]
set flop [first_instance {*lane\\\[2\\\]*} SDFH*]
$flop setLocation [expr {[[$ram getBBox] xMax] + $dbu / 2}] [expr {[[$ram getBBox] yMin] + 10 * $dbu}]
