# expect: slvt
# says: SLVT, limit 28%
# Every LVT scan flop swapped to SLVT.
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^SDFHx[0-9]_ASAP7_75t_L$} $name]} {
        $inst swapMaster [$db findMaster [string map {_75t_L _75t_SL} $name]]
    }
}
