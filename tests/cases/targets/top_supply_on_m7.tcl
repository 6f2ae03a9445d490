# expect: layers
# says: supply straps on M7
# A VDD strap on M7, the top's last signal layer.
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire [[$db getTech] findLayer M7] [expr {100 * $dbu}] 0 [expr {100 * $dbu + 288}] \
    [[$block getDieArea] yMax] STRIPE
