# expect: band
# says: stands in the band
# The north tunnel map RAM moved down into the band's mouth, where the first plan had it.
set inst [lindex [instances_of fakeram7_256x32] 0]
set band_bottom [[[bank_at south-west] getBBox] yMax]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {($band_bottom / 48 + 21) * 48}]
