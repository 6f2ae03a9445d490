# Top registers that capture bank outputs, at the centre of the pins that they read
#
# The configuration port's reply register reads sts_data of all four banks, whose pins stand in two
# columns 106 um apart. The placer put it and its multiplexer beside the east column, so the west
# banks' part of the sts_data budget came to 470 ps against 400. Moving the register alone left the
# multiplexer there (463 ps). Each register within six cells of the pins in $port_capture_pins, and
# each gate of more than one input on the way, is held at the centre of the pins that reach it while
# the placement is refined, and is then freed for repair and legalisation. Buffers and inverters
# follow the placer.

set capture_block [ord::get_db_block]
set capture_points [dict create]

proc capture_pin_matches {name} {
    foreach pattern $::port_capture_pins {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# follow each pin forward to the registers that it reaches through at most six cells
foreach bank_inst [$capture_block getInsts] {
    if {![[$bank_inst getMaster] isBlock]} {
        continue
    }
    foreach bank_pin [$bank_inst getITerms] {
        if {![$bank_pin isOutputSignal] || ![capture_pin_matches [[$bank_pin getMTerm] getName]]} {
            continue
        }
        set net [$bank_pin getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [$bank_pin getAvgXY] found pin_x pin_y
        if {!$found} {
            error "capture registers: no shape for [$bank_inst getName]/[[$bank_pin getMTerm] getName]"
        }
        set front [list $net]
        set seen {}
        for {set depth 0} {$depth < 7 && [llength $front] > 0} {incr depth} {
            set next {}
            foreach front_net $front {
                foreach iterm [$front_net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [$inst getName] in $seen} {
                        continue
                    }
                    lappend seen [$inst getName]
                    if {[$master isSequential]} {
                        if {[[$iterm getMTerm] getName] ne "SI"} {
                            dict lappend capture_points [$inst getName] [list $pin_x $pin_y]
                        }
                        continue
                    }
                    set inputs 0
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal]} {
                            incr inputs
                        }
                    }
                    if {$inputs > 1} {
                        dict lappend capture_points [$inst getName] [list $pin_x $pin_y]
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set front $next
        }
    }
}

set capture_held {}
dict for {name points} $capture_points {
    set inst [$capture_block findInst $name]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength $points]
    set master [$inst getMaster]
    $inst setLocation [expr {round($sum_x / $count - [$master getWidth] / 2.0)}] \
        [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus FIRM
    lappend capture_held $inst
}
set capture_registers 0
foreach inst $capture_held {
    if {[[$inst getMaster] isSequential]} {
        incr capture_registers
    }
}
puts "capture registers: [llength $capture_held] cells held at the centre of their bank pins,\
    $capture_registers of them registers"
if {$capture_registers == 0} {
    error "capture registers: no register reads the pins $port_capture_pins"
}
