# expect: macros
# says: overlaps
# Lane 1's CDC RAM moved 4.8 um south, onto the north tunnel map RAM. The step keeps its pins
# on the M4 tracks.
move [lane_ram 1] 0 -4.8
