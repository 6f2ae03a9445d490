# Scan chain order along the clock tree, before hold repair

set block [ord::get_db_block]

# leaf rank of every clock net, depth first from each clock port, branches taken south to north
proc clock_rank {port} {
    global leaf_rank next_rank
    set stack [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[info exists leaf_rank([$net getName])]} {
            continue
        }
        set leaf_rank([$net getName]) [incr next_rank]
        set branches {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {!([string match ICG* [[$inst getMaster] getName]] && $pin eq "CLK") && $pin ne "A"} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [$inst getLocation] x y
                    lappend branches [list $y $x [$output getNet]]
                }
            }
        }
        foreach branch [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 0 $branches]] {
            lappend stack [lindex $branch 2]
        }
    }
}

# Scan flops that a net reaches through buffers and inverters. Repair may have put inverter
# pairs on a link, which the new links leave out, so a chain keeps its polarity.
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend loads $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A" && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $loads
}

proc pin_center {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set next_rank 0
set order_report {}
foreach group $scan_groups {
    lassign $group clock inputs outputs
    clock_rank $clock

    foreach input $inputs output $outputs {
        # the chain as stitched, from its first scan input to the pin before the scan output
        set flops {}
        set loads [scan_loads [[$block findBTerm $input] getNet]]
        while {[llength $loads] == 1} {
            set flop [lindex $loads 0]
            lappend flops $flop
            set loads [scan_loads [[$flop findITerm QN] getNet]]
        }
        if {[llength $loads] > 1} {
            error "scan order: chain of $input forks after [llength $flops] flops"
        }
        # The buffer on the scan output moves to the new last flop. Any buffer before it can also
        # feed functional logic, so it stays where it is.
        set tail_iterm ""
        foreach iterm [[[$block findBTerm $output] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set tail_iterm [[$iterm getInst] findITerm A]
            }
        }
        if {$tail_iterm eq "" || ![regexp {^(BUF|HB)} [[[$tail_iterm getInst] getMaster] getName]]} {
            error "scan order: $output is not driven by a buffer"
        }
        set source [$tail_iterm getNet]
        while {$source ne [[[lindex $flops end] findITerm QN] getNet]} {
            set driver ""
            foreach iterm [$source getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
                error "scan order: $output is not reached from the last flop of its chain"
            }
            set source [[$driver findITerm A] getNet]
        }

        # Leaves in tree order, stitch order within a leaf. Neighbours on one leaf share their whole
        # clock path, so their link meets hold without a delay cell, and neighbours on nearby leaves
        # lose little of the common path credit.
        set keyed {}
        set position 0
        foreach flop $flops {
            set leaf [[[$flop findITerm CLK] getNet] getName]
            if {![info exists leaf_rank($leaf)]} {
                error "scan order: [$flop getName] is clocked by $leaf, which $clock does not reach"
            }
            lappend keyed [list $leaf_rank($leaf) [incr position] $flop]
        }
        set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

        # The tree order is cut at the leaf boundary, and run in the direction, that put its ends
        # nearest the scan pins, so the chain does not lengthen the paths through its ports. The
        # cut joins the two ends of the tree order with one more link between leaves.
        lassign [pin_center $input] in_x in_y
        lassign [pin_center $output] out_x out_y
        set count [llength $order]
        set best ""
        for {set start 0} {$start < $count} {incr start} {
            set flop [lindex $order $start]
            set wrap [lindex $order [expr {($start + $count - 1) % $count}]]
            set leaf [[[$flop findITerm CLK] getNet] getName]
            if {$start > 0 && $leaf eq [[[$wrap findITerm CLK] getNet] getName]} {
                continue
            }
            lassign [$flop getLocation] x y
            lassign [$wrap getLocation] wrap_x wrap_y
            set forward [expr {abs($x - $in_x) + abs($y - $in_y) + abs($wrap_x - $out_x) + abs($wrap_y - $out_y)}]
            set backward [expr {abs($wrap_x - $in_x) + abs($wrap_y - $in_y) + abs($x - $out_x) + abs($y - $out_y)}]
            foreach reach [list $forward $backward] reverse {0 1} {
                if {$best eq "" || $reach < [lindex $best 0]} {
                    set best [list $reach $start $reverse]
                }
            }
        }
        lassign $best reach start reverse
        set order [concat [lrange $order $start end] [lrange $order 0 [expr {$start - 1}]]]
        if {$reverse} {
            set order [lreverse $order]
        }

        # stitch again: the first scan input keeps its net, each other takes its predecessor's QN
        set previous [[[lindex $flops 0] findITerm SI] getNet]
        set crossings 0
        set previous_leaf ""
        foreach flop $order {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
            set leaf [[[$flop findITerm CLK] getNet] getName]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                incr crossings
            }
            set previous_leaf $leaf
        }
        $tail_iterm disconnect
        $tail_iterm connect $previous
        lappend order_report [format "%s %s %s %d %d %.1f" $clock $input $output [llength $order] $crossings \
            [expr {$reach / double([$block getDbUnitsPerMicron])}]]
    }
}

# Buffers and inverters that fed only scan inputs of the old order now drive nothing.
set removed 0
set dangling 1
while {$dangling} {
    set dangling 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set dangling 1
    }
}

set record [open $build_dir/scan_order.txt w]
puts $record "clock scan_in scan_out flops leaf_changes ends_to_pins_um"
puts $record [join $order_report \n]
close $record
puts "scan order: [llength $order_report] chains, $removed buffers removed"
