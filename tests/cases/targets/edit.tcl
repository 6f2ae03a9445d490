# One bad case: a placed level with one edit, written for the check

read_db $::env(CASE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The flow keeps every port net as its port buffer left it, and an edit may rewire one of them.
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}

proc instances_of {master_name} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort -dictionary $names] { $::block findInst $name }]
}

proc first_instance {pattern {master_pattern *}} {
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no instance matches $pattern"
}

proc lane_ram {lane} {
    foreach inst [instances_of fakeregfile_64x64] {
        if {[regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> number] && $number == $lane} {
            return $inst
        }
    }
    error "no CDC RAM for lane $lane"
}

# the bank in one quarter of the die, north-east and so on
proc bank_at {place} {
    set die [$::block getDieArea]
    foreach inst [instances_of reassembly_bank] {
        set box [$inst getBBox]
        set here [expr {[$box yMin] > [$die yMax] / 2 ? "north" : "south"}]-[expr {[$box xMin] > [$die xMax] / 2 ? "east" : "west"}]
        if {$here eq $place} {
            return $inst
        }
    }
    error "no bank in the $place quarter"
}

# Moves an instance by dx and dy in microns.
proc move {inst dx dy} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round($dx * $::dbu)}] [expr {$y + round($dy * $::dbu)}]
}

source $::env(CASE_EDIT)
write_db $::env(CASE_OUTPUT)
