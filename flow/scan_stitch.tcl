# Scan stitch by location, after the first global placement
#
# Each group of scan_groups names a clock port and the scan_in and scan_out ports of its chains.
# The scan flops of that clock are sorted by x and cut into as many stripes as there are chains,
# each with the same number of flops. A chain runs down the west half of its stripe and back up
# the east half, in bands two microns tall that it crosses alternately east and west, so both its
# ends are at the north edge where its pins are. A chain whose pins are on the south edge runs
# the other way round. SDFH has only QN, so every link inverts. The clock tree stage orders each
# chain again along the tree's leaves (scan_order.tcl) and keeps the lengths set here.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The port that clocks a register, through buffers, inverters and clock gates
proc clock_port {net} {
    global clock_of_net
    set start [$net getName]
    if {[info exists clock_of_net($start)]} {
        return $clock_of_net($start)
    }
    set port ""
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            break
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            foreach input [[$iterm getInst] getITerms] {
                if {[[$input getMTerm] getName] in {A CLK} && [$input isInputSignal]} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    set clock_of_net($start) $port
    return $port
}

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

proc chain_order {flops} {
    set band_height [expr {2.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set rows {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend rows [list [expr {int($y / $band_height)}] $x $flop]
    }
    set ordered {}
    set band ""
    set sweep {}
    set east 1
    foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
        if {[lindex $row 0] ne $band && $band ne ""} {
            lappend ordered {*}[expr {$east ? $sweep : [lreverse $sweep]}]
            set east [expr {!$east}]
            set sweep {}
        }
        set band [lindex $row 0]
        lappend sweep [lindex $row 2]
    }
    lappend ordered {*}[expr {$east ? $sweep : [lreverse $sweep]}]
    return $ordered
}

set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set chain_report {}
foreach group $scan_groups {
    lassign $group clock inputs outputs
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {[clock_port $clock_net] eq $clock} {
            lappend flops [list [lindex [$inst getLocation] 0] $inst]
        }
    }
    set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
    set chains [llength $inputs]
    set total [llength $flops]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$total * $chain / $chains}]
        set last [expr {$total * ($chain + 1) / $chains - 1}]
        set stripe [lrange $flops $first $last]
        set half [expr {[llength $stripe] / 2}]
        set west [chain_order [lrange $stripe 0 [expr {$half - 1}]]]
        set east [chain_order [lrange $stripe $half end]]
        set pin [[lindex [[$block findBTerm [lindex $inputs $chain]] getBPins] 0] getBBox]
        if {[$pin yMin] > $die_middle} {
            set order [concat [lreverse $west] $east]
        } else {
            set order [concat $west [lreverse $east]]
        }

        set previous [[$block findBTerm [lindex $inputs $chain]] getNet]
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set previous [output_net $flop]
        }

        # The scan output port was tied low in the RTL: its old driver goes, and a buffer
        # from the last flop takes its place.
        set port_net [[$block findBTerm [lindex $outputs $chain]] getNet]
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set old [$iterm getInst]
                $iterm disconnect
                set dangling 1
                foreach output [$old getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" \
                        && [llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] > 1} {
                        set dangling 0
                    }
                }
                if {$dangling} {
                    odb::dbInst_destroy $old
                }
            }
        }
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_${clock}_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        lappend chain_report [format "%s %s %s %d" $clock [lindex $inputs $chain] [lindex $outputs $chain] [llength $order]]
    }
}

# Tie cells left without a load go too.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}
global_connect

set record [open $build_dir/scan_chains.txt w]
puts $record [join $chain_report \n]
close $record
puts "scan stitch: [llength $chain_report] chains"
