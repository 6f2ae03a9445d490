# Bank port registers at their banks' pins
#
# The registers that drive the bank input pins of $port_register_pins have no pull of their own
# towards the banks: the placer left the configuration port's one set of command registers for
# all four banks 100 um from the west banks' pins, and the top's part of those budgets moved by
# 80 ps between placements of the same netlist. Each such register, and each buffer or inverter
# between it and the pins, goes to the centre of the pins that it reaches, and the detailed
# placement after repair makes it legal. The long wire then lies before the register, on a path
# inside the top with the whole cycle to cross.

set port_block [ord::get_db_block]
set port_moves [dict create]
set port_dbu [$port_block getDbUnitsPerMicron]

proc port_pin_matches {name} {
    foreach pattern $::port_register_pins {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc port_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The bank pins of a net that also feeds the top's own logic get a buffer of their own, at their
# centre, so that repair does not hang them deep in the top's tree. The core reset reached the banks
# through six levels of the top's reset tree, 270 ps.
set port_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set port_nets {}
foreach bank_inst [$port_block getInsts] {
    if {![[$bank_inst getMaster] isBlock]} {
        continue
    }
    foreach bank_pin [$bank_inst getITerms] {
        set net [$bank_pin getNet]
        if {$net ne "NULL" && [port_pin_matches [[$bank_pin getMTerm] getName]] && $net ni $port_nets} {
            lappend port_nets $net
        }
    }
}
set split_nets 0
foreach net $port_nets {
    set bank_pins {}
    set other_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock] && [port_pin_matches [[$iterm getMTerm] getName]]} {
            lappend bank_pins $iterm
        } else {
            incr other_loads
        }
    }
    if {$other_loads == 0} {
        continue
    }
    incr split_nets
    set buffer [odb::dbInst_create $port_block $port_master port_buffer_$split_nets]
    set branch [odb::dbNet_create $port_block port_net_$split_nets]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm $bank_pins {
        $iterm disconnect
        $iterm connect $branch
    }
}
global_connect
puts "port registers: $split_nets nets with bank pins and other loads split"

# follow each pin back to its register, through at most three buffers or inverters
foreach bank_inst [$port_block getInsts] {
    if {![[$bank_inst getMaster] isBlock]} {
        continue
    }
    foreach bank_pin [$bank_inst getITerms] {
        set net [$bank_pin getNet]
        if {$net eq "NULL" || ![port_pin_matches [[$bank_pin getMTerm] getName]]} {
            continue
        }
        lassign [$bank_pin getAvgXY] found pin_x pin_y
        if {!$found} {
            error "port registers: no shape for [$bank_inst getName]/[[$bank_pin getMTerm] getName]"
        }
        for {set depth 0} {$depth < 4} {incr depth} {
            set driver [port_driver $net]
            if {$driver eq ""} {
                break
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                break
            }
            dict lappend port_moves [$inst getName] [list $pin_x $pin_y]
            if {[$master isSequential]} {
                break
            }
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                break
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
}

set moved_registers 0
set moved_distance 0.0
dict for {name points} $port_moves {
    set inst [$port_block findInst $name]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength $points]
    set master [$inst getMaster]
    set x [expr {round($sum_x / $count - [$master getWidth] / 2.0)}]
    set y [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
    lassign [$inst getLocation] old_x old_y
    set moved_distance [expr {$moved_distance + double(abs($x - $old_x) + abs($y - $old_y)) / $port_dbu}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[$master isSequential]} {
        incr moved_registers
    }
}
puts [format "port registers: %d cells, %d of them registers, moved %.0f um in all" \
    [dict size $port_moves] $moved_registers $moved_distance]
if {$moved_registers == 0} {
    error "port registers: no register drives the pins $port_register_pins"
}
