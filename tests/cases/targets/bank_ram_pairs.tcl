# expect: orientation
# says: back-to-back pairs among
# One mirrored payload RAM turned back to R0, so its pair no longer stands back to back.
foreach inst [instances_of fakeram_256x128] {
    if {[$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}
