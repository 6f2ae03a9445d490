# expect: macros
# says: off the M4 tracks
# Lane 6's CDC RAM moved 10 nm north, off the tracks of its pins.
move [lane_ram 6] 0 0.010
