# expect: macros
# says: outside the die
# Lane 7's CDC RAM moved 3 um west, across the die edge.
move [lane_ram 7] -3.0 0
