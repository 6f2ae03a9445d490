# expect: orientation
# says: has its pins west
# Lane 5's CDC RAM in R0, its pins against the west edge.
set inst [lane_ram 5]
$inst setPlacementStatus PLACED
$inst setOrient R0
