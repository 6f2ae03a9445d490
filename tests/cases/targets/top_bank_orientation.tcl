# expect: orientation
# says: is R0, not MY
# The north-east bank left in R0, so its port corner faces the east edge.
set inst [bank_at north-east]
set box [$inst getBBox]
lassign [list [$box xMin] [$box yMin]] x y
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
