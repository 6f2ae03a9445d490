# expect: macros
# says: is not placed
# The south tunnel map RAM left unplaced.
[lindex [instances_of fakeram7_256x32] 1] setPlacementStatus NONE
