# Floorplan and scan targets of one placed level and its flow settings

set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set level_dir [dict get {seaspray_lfe top reassembly_bank bank} $level]
set settings_file $flow_dir/$level_dir/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
    set settings_file $::env(CHECK_SETTINGS)
}
set design_file $build_dir/place.odb
if {[info exists ::env(CHECK_DESIGN)]} {
    set design_file $::env(CHECK_DESIGN)
}
set sdc_file constraints/$level.func.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set sdc_file $::env(CHECK_SDC)
}

# A miss that signoff/pending lists as targets-LEVEL:CHECK stays open and does not fail the check.
# The bad cases run with PENDING_FILE=/dev/null, so that they see every miss.
set pending_file signoff/pending
if {[info exists ::env(PENDING_FILE)]} {
    set pending_file $::env(PENDING_FILE)
}
set pending_rows {}
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] \n] {
        lappend pending_rows [lindex [split $line] 0]
    }
    close $handle
}

set failures 0
set results {}
proc verdict {name ok message} {
    global failures results pending_rows level
    if {$ok} {
        lappend results [format "  pass  %-13s %s" $name $message]
    } elseif {"targets-$level:$name" in $pending_rows} {
        lappend results [format "  open  %-13s %s, listed in signoff/pending" $name $message]
    } else {
        lappend results [format "  FAIL  %-13s %s" $name $message]
        incr failures
    }
}

# A check that stops with an error counts as failed.
proc run_check {name body} {
    if {[catch {uplevel #0 $body} message]} {
        verdict $name 0 "could not run: $message"
    }
}

proc outcome {misses good} {
    if {[llength $misses] == 0} {
        return $good
    }
    if {[llength $misses] == 1} {
        return [lindex $misses 0]
    }
    return "[llength $misses] misses, first: [lindex $misses 0]"
}

proc layer_number {name} {
    if {![regexp {^M([0-9]+)$} $name -> number]} {
        error "not a metal layer: $name"
    }
    return $number
}

# The settings under test go into a namespace of their own, because loading the design sources
# the flow's settings into the global one.
namespace eval settings {}
if {[catch {namespace eval settings [list source $settings_file]} message]} {
    verdict settings 0 "cannot read $settings_file: $message"
}

# design
source $flow_dir/load.tcl
read_db $design_file

# Targets, set after the load because the flow's settings use some of the same names
set bank_places {north-west R0 north-east MY south-west MX south-east R180}
set lane_column_width 24.0
set band_height 44.0
set bank_edge_strip 1.35
set max_channel 10.0
set min_keepout 1.0
set max_slvt_pct 28.0
set max_signal_layer [dict get {seaspray_lfe M7 reassembly_bank M6} $level]
set rail_layers {M1 M2}
set top_supply_layers {M8 M9}
set lane_rams fakeregfile_64x64
set map_rams fakeram7_256x32
set payload_rams fakeram_256x128
set link_rams fakeram7_256x32
set payload_ram_count 8
set max_back_gap 4.0
set scan_exclude {*.first_stage *.stage */stage}

# The bank's outline is sized so that its synthesized cells, every flop counted as its scan
# twin, fill 66% of the core left free by the RAMs. Placement adds taps, ties and repair
# buffers, a few points at most, so a placed bank more than 6 points off no longer fits its
# outline.
set bank_utilization_pct 66.0
set bank_utilization_band 6.0

# chains and their clocks
set bank_chains 8
set top_chains 44
proc chain_clock {chain} {
    if {$::level eq "reassembly_bank"} {
        return clk
    }
    if {$chain < 36} {
        return core_clk
    }
    return "lane[expr {$chain - 36}]_clk"
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlap {first second} {
    lassign $first left_1 bottom_1 right_1 top_1
    lassign $second left_2 bottom_2 right_2 top_2
    return [expr {min($right_1, $right_2) - max($left_1, $left_2) > 1e-6 \
        && min($top_1, $top_2) - max($bottom_1, $bottom_2) > 1e-6}]
}
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top

proc physical_only {master} {
    return [expr {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![physical_only $master]} {
        lappend cells $inst
    }
}
proc instances_of {master_name} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}
proc halo_box {inst} {
    lassign [box_um [$inst getBBox]] left bottom right top
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        return [list $left $bottom $right $top]
    }
    return [list [expr {$left - [um [$halo xMin]]}] [expr {$bottom - [um [$halo yMin]]}] \
        [expr {$right + [um [$halo xMax]]}] [expr {$top + [um [$halo yMax]]}]]
}

# Side of a macro's signal pins in its own frame (R0), west or east, from their center.
proc pin_side_r0 {master} {
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
                incr count
            }
        }
    }
    if {$count == 0} {
        error "[$master getName] has no signal pins"
    }
    return [expr {$sum / $count < [$master getWidth] / 2.0 ? "west" : "east"}]
}
proc placed_pin_side {inst} {
    set side [pin_side_r0 [$inst getMaster]]
    if {[$inst getOrient] in {MY R180}} {
        set side [dict get {west east east west} $side]
    }
    return $side
}

# Area of the union of rectangles, clipped to a box.
proc union_area {rects clip} {
    lassign $clip clip_left clip_bottom clip_right clip_top
    set xs [list $clip_left $clip_right]
    set ys [list $clip_bottom $clip_top]
    set clipped {}
    foreach rect $rects {
        lassign $rect left bottom right top
        set left [expr {max($left, $clip_left)}]
        set bottom [expr {max($bottom, $clip_bottom)}]
        set right [expr {min($right, $clip_right)}]
        set top [expr {min($top, $clip_top)}]
        if {$left < $right && $bottom < $top} {
            lappend clipped [list $left $bottom $right $top]
            lappend xs $left $right
            lappend ys $bottom $top
        }
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            foreach rect $clipped {
                lassign $rect left bottom right top
                if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                    set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) \
                        * ([lindex $ys $j+1] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    return $area
}

# Regions of the top, from where its banks stand
if {$level eq "seaspray_lfe"} {
    set banks {}
    foreach inst [instances_of reassembly_bank] {
        lassign [box_um [$inst getBBox]] left bottom right top
        set place [expr {$bottom > ($die_bottom + $die_top) / 2.0 ? "north" : "south"}]-[expr \
            {$left > ($die_left + $die_right) / 2.0 ? "east" : "west"}]
        dict set banks $place $inst
    }
    if {[dict size $banks] == 4} {
        set band_bottom [lindex [box_um [[dict get $banks south-west] getBBox]] 3]
        set band_top [lindex [box_um [[dict get $banks north-west] getBBox]] 1]
    }
}

# Utilization
#
# Standard cell area over the core left free by the macros with their keep-outs and by hard
# blockages. Taps and fill do not count.
run_check utilization {
    set blocked {}
    foreach inst $macros {
        lappend blocked [halo_box $inst]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend blocked [box_um [$blockage getBBox]]
        }
    }
    lassign $core left bottom right top
    set free [expr {($right - $left) * ($top - $bottom) - [union_area $blocked $core]}]
    set cell_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $cell_area / $free}]
    set message [format "%.1f%% (%.0f um2 of cells in %.0f um2 free)" $utilization $cell_area $free]
    if {$level eq "reassembly_bank"} {
        verdict utilization [expr {abs($utilization - $bank_utilization_pct) <= $bank_utilization_band}] \
            [format "%s, target %.0f +- %.0f" $message $bank_utilization_pct $bank_utilization_band]
    } else {
        verdict utilization 1 "$message, not a partition"
    }
}

# Track positions of a layer across its own direction
array set track_cache {}
proc tracks_of {layer} {
    global track_cache
    set name [$layer getName]
    if {![info exists track_cache($name)]} {
        set grid [$::block findTrackGrid $layer]
        set positions [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
        set track_cache($name) [dict create {*}[concat {*}[lmap position $positions { list $position 1 }]]]
    }
    return $track_cache($name)
}

# Macros: placed, inside the die, on the grid with their pins on tracks, overlapping nothing
run_check macros {
    set misses {}
    set grid [[$db getTech] getManufacturingGrid]
    foreach inst $macros {
        set name [$inst getName]
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            lappend misses "$name is not placed"
            continue
        }
        lassign [box_um [$inst getBBox]] left bottom right top
        if {$left < $die_left - 1e-6 || $bottom < $die_bottom - 1e-6 || $right > $die_right + 1e-6 || $top > $die_top + 1e-6} {
            lappend misses [format "%s reaches outside the die (%.3f %.3f %.3f %.3f)" $name $left $bottom $right $top]
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend misses "$name stands off the manufacturing grid"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
            set box [$iterm getBBox]
            if {[$layer getDirection] eq "VERTICAL"} {
                set center [expr {([$box xMin] + [$box xMax]) / 2}]
            } else {
                set center [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {![dict exists [tracks_of $layer] $center]} {
                lappend misses "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
                break
            }
        }
        foreach other $macros {
            if {$other ne $inst && [overlap [box_um [$inst getBBox]] [box_um [$other getBBox]]]} {
                lappend misses "$name overlaps [$other getName]"
            }
        }
    }
    verdict macros [expr {[llength $misses] == 0}] [outcome $misses \
        "[llength $macros] macros placed inside the die, pins on tracks, none overlapping"]
}

# Keep-outs
#
# Every macro needs a ring of at least the least keep-out, given by its halo, a hard blockage,
# a neighbouring macro or the die edge, with no cell in it.
run_check keepouts {
    set misses {}
    set rings {}
    foreach inst $macros {
        set cover [list [halo_box $inst]]
        foreach blockage [$block getBlockages] {
            if {![$blockage isSoft]} {
                lappend cover [box_um [$blockage getBBox]]
            }
        }
        foreach other $macros {
            lappend cover [box_um [$other getBBox]]
        }
        lassign [box_um [$inst getBBox]] left bottom right top
        set ring [list [expr {max($left - $min_keepout, $die_left)}] [expr {max($bottom - $min_keepout, $die_bottom)}] \
            [expr {min($right + $min_keepout, $die_right)}] [expr {min($top + $min_keepout, $die_top)}]]
        lassign $ring left bottom right top
        if {[union_area $cover $ring] < ($right - $left) * ($top - $bottom) - 1e-3} {
            lappend misses "[$inst getName] has less than $min_keepout um of keep-out"
        }
        lappend rings [list $ring [$inst getName]]
    }
    foreach cell $cells {
        if {[$cell getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [box_um [$cell getBBox]]
        foreach entry $rings {
            if {[overlap $box [lindex $entry 0]]} {
                lappend misses "[$cell getName] inside the keep-out of [lindex $entry 1]"
            }
        }
    }
    verdict keepouts [expr {[llength $misses] == 0}] [outcome $misses \
        "[llength $macros] macros, each with at least $min_keepout um clear of cells"]
}

# Pins
proc pin_place {bterm} {
    global die_left die_bottom die_right die_top
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        return [list unplaced 0 0]
    }
    lassign [box_um [lindex [[lindex $bpins 0] getBoxes] 0]] left bottom right top
    set x [expr {($left + $right) / 2.0}]
    set y [expr {($bottom + $top) / 2.0}]
    set side inside
    if {$left - $die_left < 0.5} {
        set side west
    } elseif {$die_right - $right < 0.5} {
        set side east
    } elseif {$bottom - $die_bottom < 0.5} {
        set side south
    } elseif {$die_top - $top < 0.5} {
        set side north
    }
    return [list $side $x $y]
}

if {$level eq "seaspray_lfe"} {
    # Lane pins stand on the west edge nearer their own CDC RAM than any other, the core
    # interfaces on the east edge beside the band, and scan on the north and south edges. A
    # bank chain's ports stand right over the bank's own scan pins.
    run_check pins {
        set lane_ram_y {}
        foreach inst [instances_of $lane_rams] {
            regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane
            lassign [box_um [$inst getBBox]] left bottom right top
            dict set lane_ram_y $lane [expr {($bottom + $top) / 2.0}]
        }
        if {[dict size $lane_ram_y] != 8} {
            error "[dict size $lane_ram_y] lane RAMs, not 8"
        }
        set bank_pin_x {}
        foreach inst [instances_of reassembly_bank] {
            foreach iterm [$inst getITerms] {
                if {[regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                    foreach bterm [[$iterm getNet] getBTerms] {
                        set box [$iterm getBBox]
                        dict set bank_pin_x [$bterm getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]]
                    }
                }
            }
        }
        set misses {}
        set count 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ne "SIGNAL"} {
                continue
            }
            incr count
            set name [$bterm getName]
            lassign [pin_place $bterm] side x y
            if {[regexp {^lane([0-7])_} $name -> lane]} {
                set nearest [lindex [lsort -real -index 1 [lmap {other center} $lane_ram_y \
                    { list $other [expr {abs($center - $y)}] }]] 0 0]
                if {$side ne "west" || $nearest != $lane} {
                    lappend misses [format "%s on the %s edge at y = %.1f, beside lane %s" $name $side $y $nearest]
                }
            } elseif {[regexp {^(scan_|test_mode)} $name]} {
                if {$side ni {north south}} {
                    lappend misses "$name on the $side edge, not north or south"
                } elseif {[dict exists $bank_pin_x $name] && abs([dict get $bank_pin_x $name] - $x) > 0.1} {
                    lappend misses [format "%s at x = %.3f, not over its bank pin at %.3f" $name $x [dict get $bank_pin_x $name]]
                }
            } elseif {[regexp {^(core_clk|core_rst_n|ptp_time|cfg_|m_axis_)} $name]} {
                if {$side ne "east" || $y < $band_bottom || $y > $band_top} {
                    lappend misses [format "%s on the %s edge at y = %.1f, not on the east edge beside the band" \
                        $name $side $y]
                }
            } else {
                lappend misses "$name has no side in the plan"
            }
        }
        verdict pins [expr {[llength $misses] == 0}] [outcome $misses "$count ports on their sides"]
    }
} else {
    # Scan ports on the north edge, every other port on the south edge within half the width of
    # the port corner.
    run_check pins {
        set corner $settings::port_corner
        set half [expr {($die_right - $die_left) / 2.0}]
        set misses {}
        set count 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ne "SIGNAL"} {
                continue
            }
            incr count
            set name [$bterm getName]
            lassign [pin_place $bterm] side x y
            set reach [expr {$corner eq "west" ? $x - $die_left : $die_right - $x}]
            if {[regexp {^(scan_|test_mode)} $name]} {
                if {$side ne "north"} {
                    lappend misses "$name on the $side edge, not north"
                }
            } elseif {$side ne "south" || $reach > $half} {
                lappend misses [format "%s on the %s edge, %.1f um from the %s end" $name $side $reach $corner]
            }
        }
        verdict pins [expr {[llength $misses] == 0}] [outcome $misses \
            "$count ports, scan on the north edge, the rest at the south-$corner port corner"]
    }
}

if {$level eq "seaspray_lfe"} {
    # The die follows from the bank abstract and the plan's margins.
    run_check outline {
        set bank_master [$db findMaster reassembly_bank]
        set bank_width [um [$bank_master getWidth]]
        set bank_height [um [$bank_master getHeight]]
        set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
        set site_width [um [$site getWidth]]
        set row_height [um [$site getHeight]]
        set width [expr {$lane_column_width + 2 * $bank_width + $max_channel}]
        set height [expr {2 * ($bank_height + $bank_edge_strip) + $band_height}]
        set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
        set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
        set die_width [expr {$die_right - $die_left}]
        set die_height [expr {$die_top - $die_bottom}]
        verdict outline [expr {abs($die_width - $width) < 1e-3 && abs($die_height - $height) < 1e-3}] \
            [format "die %.3f x %.3f um, banks of %.3f x %.3f um give %.3f x %.3f" \
                $die_width $die_height $bank_width $bank_height $width $height]
    }

    # Banks turned so that each port corner faces the band beside the channel, and every lane
    # and map RAM with its pins east
    run_check orientation {
        set misses {}
        if {[dict size $banks] != 4} {
            error "banks at [join [dict keys $banks] {, }], not one in each quarter"
        }
        foreach {place orient} $bank_places {
            set inst [dict get $banks $place]
            if {[$inst getOrient] ne $orient} {
                lappend misses "[$inst getName] ($place) is [$inst getOrient], not $orient"
            }
        }
        set center [expr {$die_left + $lane_column_width + [um [[$db findMaster reassembly_bank] getWidth]] \
            + $max_channel / 2.0}]
        foreach place [dict keys $bank_places] {
            set inst [dict get $banks $place]

            # center of the bank's port pins, all but scan
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL" || [regexp {^(scan_|test_mode)} [[$iterm getMTerm] getName]]} {
                    continue
                }
                set box [box_um [$iterm getBBox]]
                set sum_x [expr {$sum_x + ([lindex $box 0] + [lindex $box 2]) / 2.0}]
                set sum_y [expr {$sum_y + ([lindex $box 1] + [lindex $box 3]) / 2.0}]
                incr count
            }
            set x [expr {$sum_x / $count}]
            set y [expr {$sum_y / $count}]
            if {abs($x - $center) > 100.0 || min(abs($y - $band_bottom), abs($y - $band_top)) > 1.0} {
                lappend misses [format "%s has its ports at (%.1f, %.1f), away from the band's center" [$inst getName] $x $y]
            }
        }
        set rams [concat [instances_of $lane_rams] [instances_of $map_rams]]
        if {[llength $rams] != 10} {
            lappend misses "[llength $rams] lane and map RAMs, not 10"
        }
        foreach inst $rams {
            if {[placed_pin_side $inst] ne "east"} {
                lappend misses "[$inst getName] ([$inst getOrient]) has its pins west"
            }
        }
        verdict orientation [expr {[llength $misses] == 0}] [outcome $misses \
            "banks [join [lmap {place orient} $bank_places { set orient }] {, }] with their ports at the band, [llength $rams] RAMs with pins east"]
    }

    # No macro narrows the band, and each map RAM stands in the lane column between the slices
    # of lanes 1 and 2 or of lanes 5 and 6.
    run_check band {
        set misses {}
        set band [list $die_left $band_bottom $die_right $band_top]
        foreach inst $macros {
            if {[overlap [box_um [$inst getBBox]] $band]} {
                lappend misses "[$inst getName] stands in the band"
            }
        }
        set lane_rams_by_lane {}
        foreach inst [instances_of $lane_rams] {
            regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane
            dict set lane_rams_by_lane $lane [box_um [$inst getBBox]]
        }
        set between {}
        foreach inst [instances_of $map_rams] {
            lassign [box_um [$inst getBBox]] left bottom right top
            set place none
            foreach {upper lower} {1 2 5 6} {
                if {$right <= $lane_column_width && $bottom >= [lindex [dict get $lane_rams_by_lane $lower] 3] \
                        && $top <= [lindex [dict get $lane_rams_by_lane $upper] 1]} {
                    set place "lanes $upper and $lower"
                }
            }
            if {$place eq "none"} {
                lappend misses [format "%s at y = %.1f to %.1f is not between two lane slices" [$inst getName] $bottom $top]
            }
            lappend between $place
        }
        verdict band [expr {[llength $misses] == 0}] [outcome $misses \
            [format "no macro in %.1f < y < %.1f, map RAMs between %s" $band_bottom $band_top [join $between {, }]]]
    }

    run_check channels {
        set misses {}
        set widths {}
        foreach {west east} {north-west north-east south-west south-east} {
            set gap [expr {[lindex [box_um [[dict get $banks $east] getBBox]] 0] \
                - [lindex [box_um [[dict get $banks $west] getBBox]] 2]}]
            lappend widths [format "%.3f" $gap]
            if {$gap < 0 || $gap > $max_channel + 1e-4} {
                lappend misses [format "%s to %s: %.3f um" $west $east $gap]
            }
        }
        verdict channels [expr {[llength $misses] == 0}] [outcome $misses \
            "between the banks [join $widths { and }] um, at most $max_channel"]
    }
} else {
    # The payload RAMs stand in back-to-back pairs, backs closer than a logic channel, and the
    # link RAM faces west towards the logic.
    run_check orientation {
        set rams [instances_of $payload_rams]
        set misses {}
        if {[llength $rams] != $payload_ram_count} {
            lappend misses "[llength $rams] payload RAMs, not $payload_ram_count"
        }
        set pairs 0
        foreach inst $rams {
            if {[placed_pin_side $inst] ne "west"} {
                continue
            }
            lassign [box_um [$inst getBBox]] left bottom right top
            set partner 0
            foreach other $rams {
                lassign [box_um [$other getBBox]] other_left other_bottom other_right other_top
                if {[placed_pin_side $other] eq "east" && $other_left >= $right - 1e-3 \
                        && $other_left - $right <= $max_back_gap \
                        && min($top, $other_top) - max($bottom, $other_bottom) > ($top - $bottom) / 2.0} {
                    incr partner
                }
            }
            if {$partner == 1} {
                incr pairs
            }
        }
        if {$pairs * 2 != [llength $rams]} {
            lappend misses "$pairs back-to-back pairs among [llength $rams] payload RAMs"
        }
        foreach inst [instances_of $link_rams] {
            if {[placed_pin_side $inst] ne "west"} {
                lappend misses "link RAM [$inst getName] has its pins east"
            }
        }
        verdict orientation [expr {[llength $misses] == 0}] [outcome $misses \
            "$pairs back-to-back pairs of payload RAMs, link RAM pins west"]
    }
}

# Routing layers
run_check layers {
    set misses {}
    if {![info exists settings::signal_layers] || ![regexp {^(M[0-9]+)-(M[0-9]+)$} $settings::signal_layers -> low high]} {
        error "signal_layers missing or not LOW-HIGH in $settings_file"
    }
    if {[layer_number $low] < 1 || [layer_number $high] > [layer_number $max_signal_layer]} {
        lappend misses "the settings route signals on $settings::signal_layers, beyond M1-$max_signal_layer"
    }
    if {[info exists settings::clock_layers] && [regexp {^(M[0-9]+)-(M[0-9]+)$} $settings::clock_layers -> clock_low clock_high]} {
        if {[layer_number $clock_high] > [layer_number $high] || [layer_number $clock_low] < [layer_number $low]} {
            lappend misses "clock layers $settings::clock_layers leave the signal layers"
        }
    }

    # ports and signal wires
    set top_number [layer_number $max_signal_layer]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
                    lappend misses "port [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set path_codes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        $decoder begin $wire
        while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$code in $path_codes && [[$decoder getLayer] getRoutingLevel] > $top_number} {
                lappend misses "net [$net getName] on [[$decoder getLayer] getName]"
                break
            }
        }
    }

    # Supply straps and rails. The pads of the via stacks are no straps.
    set strap_layers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {[$box getWireShapeType] eq "FOLLOWPIN"} {
                    if {$layer ni $rail_layers} {
                        lappend misses "[$net getName] rail on $layer"
                    }
                    continue
                }
                dict set strap_layers $layer 1
            }
        }
    }
    set strap_layers [lsort [dict keys $strap_layers]]
    if {$level eq "seaspray_lfe"} {
        if {$strap_layers ne $top_supply_layers} {
            lappend misses "supply straps on [join $strap_layers {, }], not on [join $top_supply_layers {, }]"
        }
    } else {
        foreach layer $strap_layers {
            if {[layer_number $layer] > [layer_number $max_signal_layer]} {
                lappend misses "supply strap on $layer"
            }
        }
        if {$max_signal_layer ni $strap_layers} {
            lappend misses "no supply straps on $max_signal_layer for the top to reach"
        }
    }
    verdict layers [expr {[llength $misses] == 0}] [outcome $misses \
        "signals on $settings::signal_layers, supply straps on [join $strap_layers {, }]"]
}

# Supply: every supply pin on its net, and every net's grid in one piece
run_check supply {
    set misses {}
    set pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend misses "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
            } elseif {[$net getSigType] ne $type} {
                lappend misses "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} joined] || !$joined} {
            lappend misses "the $net grid is not in one piece"
        }
    }
    verdict supply [expr {[llength $misses] == 0}] [outcome $misses "$pins supply pins on their nets, VDD and VSS grids whole"]
}

# Vt mix
run_check slvt {
    set slvt 0
    foreach inst $cells {
        if {[string match *_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
    if {[llength $cells] == 0} {
        error "no standard cells"
    }
    set share [expr {100.0 * $slvt / [llength $cells]}]
    verdict slvt [expr {$share <= $max_slvt_pct}] \
        [format "%.1f%% of %d cells are SLVT, limit %.0f%%" $share [llength $cells] $max_slvt_pct]
}

# Scan chains
#
# A chain is followed from its scan_in port through buffers and inverters to the SI pin of the
# next scan flop, or to a bank's scan_in pin, whose chain goes on from the bank's scan_out pin
# of the same index, until a scan_out port.
proc is_flop {master} {
    return [regexp {^(DFF|SDF)} [$master getName]]
}
proc passes_scan {master} {
    return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]
}
proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}
proc scan_sinks {net depth} {
    set sinks {}
    if {$depth > 40} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [is_flop $master]} {
            lappend sinks [list flop $inst]
        } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
            lappend sinks [list bank $inst $index]
        } elseif {[passes_scan $master] && $pin eq "A"} {
            foreach next [output_nets $inst] {
                lappend sinks {*}[scan_sinks $next [expr {$depth + 1}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
            lappend sinks [list port $index]
        }
    }
    return $sinks
}

# What drives a net, back through buffers and inverters
proc scan_source {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![passes_scan [$driver getMaster]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Clock of a register pin, traced back through buffers and clock gates to a port
array set clock_of_net {}
proc net_clock {net} {
    global clock_of_net
    set key [$net getName]
    if {[info exists clock_of_net($key)]} {
        return $clock_of_net($key)
    }
    set clock unknown
    foreach bterm [$net getBTerms] {
        set clock [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^ICG} $name]} {
            set clock [net_clock [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $name]} {
            set clock [net_clock [[$inst findITerm A] getNet]]
        } else {
            set clock "a net driven by $name"
        }
    }
    set clock_of_net($key) $clock
    return $clock
}
proc pin_clock {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return "no clock"
    }
    return [net_clock [$iterm getNet]]
}

# A register as the RTL names it, without bit index and tag (u_sync.first_stage for
# u_sync.first_stage[3]$_DFF_P_), against the synchronizer patterns
proc exempt {name} {
    regsub {(\\?\[[0-9]+\\?\])?(\$.*)?$} $name {} register
    foreach pattern $::scan_exclude {
        if {[string match $pattern $register]} {
            return 1
        }
    }
    return 0
}

run_check scan {
    set expected [expr {$level eq "seaspray_lfe" ? $top_chains : $bank_chains}]
    set misses {}
    set chain_count 0
    set on_chain {}
    set lengths {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
            continue
        }
        incr chain_count
        set clock [chain_clock $chain]
        set net [$bterm getNet]
        set flops 0
        set ended 0
        while {$net ne "NULL" && !$ended} {
            set sinks [scan_sinks $net 0]
            if {[llength $sinks] != 1} {
                lappend misses "chain $chain [expr {[llength $sinks] ? "branches" : "breaks"}] after $flops flops at net [$net getName]"
                break
            }
            set sink [lindex $sinks 0]
            switch [lindex $sink 0] {
                flop {
                    set inst [lindex $sink 1]
                    if {[dict exists $on_chain [$inst getName]]} {
                        lappend misses "chain $chain loops at [$inst getName]"
                        break
                    }
                    dict set on_chain [$inst getName] $chain
                    incr flops
                    set flop_clock [pin_clock $inst CLK]
                    if {$flop_clock ne $clock} {
                        lappend misses "chain $chain ($clock) holds [$inst getName] on $flop_clock"
                    }
                    set net [lindex [output_nets $inst] 0]
                }
                bank {
                    lassign $sink kind inst index
                    set bank_index [expr {[regexp {([0-9]+)$} [$inst getName] -> number] ? $number : -1}]
                    if {$level ne "seaspray_lfe" || $chain >= 32 || $bank_index != $chain / 8 || $index != $chain % 8} {
                        lappend misses "chain $chain enters [$inst getName] at scan_in\[$index\]"
                    }
                    if {[pin_clock $inst clk] ne $clock} {
                        lappend misses "chain $chain passes [$inst getName], clocked by [pin_clock $inst clk]"
                    }
                    incr flops
                    set net [[$inst findITerm "scan_out\[$index\]"] getNet]
                }
                port {
                    if {[lindex $sink 1] != $chain} {
                        lappend misses "chain $chain ends at scan_out\[[lindex $sink 1]\]"
                    }
                    set ended 1
                }
            }
        }
        if {$net eq "NULL" && !$ended} {
            lappend misses "chain $chain stops on an open pin"
        }
        lappend lengths $flops
    }
    if {$chain_count != $expected} {
        lappend misses "$chain_count chains, not $expected"
    }

    # what drives each scan output: the chain's own last flop or bank, never a synchronizer
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set source [scan_source [$bterm getNet]]
        if {$source eq ""} {
            lappend misses "scan_out\[$chain\] has no driver"
        } elseif {[is_flop [$source getMaster]] && [exempt [$source getName]]} {
            lappend misses "chain $chain ends on the synchronizer flop [$source getName]"
        } elseif {[is_flop [$source getMaster]] && ![dict exists $on_chain [$source getName]]} {
            lappend misses "chain $chain ends on [$source getName], which is on no chain"
        }
    }

    # every flop on a chain but the synchronizers' own
    set flop_count 0
    set exempt_count 0
    foreach inst $cells {
        if {![is_flop [$inst getMaster]]} {
            continue
        }
        incr flop_count
        set name [$inst getName]
        if {[exempt $name]} {
            incr exempt_count
            if {[dict exists $on_chain $name]} {
                lappend misses "synchronizer flop $name is on chain [dict get $on_chain $name]"
            }
        } elseif {![dict exists $on_chain $name]} {
            lappend misses "flop $name is on no chain"
        }
    }
    set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
    verdict scan [expr {[llength $misses] == 0}] [outcome $misses \
        "$chain_count chains, $flop_count flops, $exempt_count synchronizer flops off the chains, longest chain $longest"]
}

# Scan settings against the interface document
run_check scan_settings {
    set misses {}
    foreach name {scan_groups scan_exclude} {
        if {![info exists settings::$name]} {
            error "$name missing in $settings_file"
        }
    }
    if {$settings::scan_exclude ne $scan_exclude} {
        lappend misses "scan_exclude is {$settings::scan_exclude}, not {$scan_exclude}"
    }
    set stitched {}
    foreach group $settings::scan_groups {
        lassign $group clock inputs outputs
        foreach input $inputs output $outputs {
            if {![regexp {^scan_in\[([0-9]+)\]$} $input -> chain] || $output ne "scan_out\[$chain\]"} {
                lappend misses "group $clock pairs $input with $output"
                continue
            }
            dict set stitched $chain 1
            if {[chain_clock $chain] ne $clock} {
                lappend misses "chain $chain is on $clock, not [chain_clock $chain]"
            }
        }
    }
    set first [expr {$level eq "seaspray_lfe" ? 32 : 0}]
    set last [expr {$level eq "seaspray_lfe" ? $top_chains : $bank_chains}]
    for {set chain $first} {$chain < $last} {incr chain} {
        if {![dict exists $stitched $chain]} {
            lappend misses "chain $chain is in no scan group"
        }
    }
    verdict scan_settings [expr {[llength $misses] == 0}] [outcome $misses \
        "[dict size $stitched] chains stitched in the level, each on its own clock"]
}

# Clock gates
#
# Every gate's test pin comes from the scan enable port, through buffers and an even number of
# inverters. In the bank, each entry of the two register files that synthesis gates has a gate
# of its own, which clocks that entry alone.
set scan_enable_port scan_en
set gated_register_files [dict get {
    reassembly_bank {u_contexts.g_context*.g_slot*.pointer_r* 1216 u_segments.g_segment* 256}
    seaspray_lfe {}
} $level]

proc test_pin_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 60} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $::scan_enable_port} {
                return [expr {$inverted ? "the inverted scan enable" : "scan enable"}]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "an undriven net"
        }
        set master [[$driver getMaster] getName]
        if {![passes_scan [$driver getMaster]]} {
            return "a net driven by $master"
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return "an open buffer input"
        }
    }
    return "a chain of buffers too long to follow"
}

proc clock_gate_of {inst} {
    set iterm [$inst findITerm CLK]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return $driver
        }
        if {![regexp {^(BUF|CKBUF|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

run_check clock_gates {
    set misses {}
    set gates 0
    foreach inst [$block getInsts] {
        if {![regexp {^ICG} [[$inst getMaster] getName]]} {
            continue
        }
        incr gates
        set pin [$inst findITerm SE]
        set source [expr {[$pin getNet] eq "NULL" ? "nothing" : [test_pin_source [$pin getNet]]}]
        if {$source ne "scan enable"} {
            lappend misses "test pin of [$inst getName] comes from $source"
        }
    }

    set summary {}
    foreach {pattern expected} $gated_register_files {
        set gate_of_entry {}
        set entry_of_gate {}
        foreach inst [$block getInsts] {
            set name [string map {\\ ""} [$inst getName]]
            if {![is_flop [$inst getMaster]] || ![string match $pattern $name]} {
                continue
            }
            regsub {\.[^.]*$} $name {} entry
            set gate [clock_gate_of $inst]
            if {$gate eq ""} {
                lappend misses "$name has no clock gate"
                continue
            }
            set gate_name [$gate getName]
            if {[dict exists $gate_of_entry $entry] && [dict get $gate_of_entry $entry] ne $gate_name} {
                lappend misses "entry $entry has two clock gates"
            }
            if {[dict exists $entry_of_gate $gate_name] && [dict get $entry_of_gate $gate_name] ne $entry} {
                lappend misses "$gate_name clocks entries $entry and [dict get $entry_of_gate $gate_name]"
            }
            dict set gate_of_entry $entry $gate_name
            dict set entry_of_gate $gate_name $entry
        }
        if {[dict size $gate_of_entry] != $expected} {
            lappend misses "[dict size $gate_of_entry] entries of $pattern have a gate, not $expected"
        }
        lappend summary "[dict size $entry_of_gate] gates for the entries of $pattern"
    }
    verdict clock_gates [expr {[llength $misses] == 0}] [outcome $misses \
        [join [concat [list "$gates gates, every test pin on $scan_enable_port"] $summary] ", "]]
}

# Constraints
#
# Every query of the functional constraints must find something (-quiet marks the ones that
# may not), and every endpoint must be timed. An endpoint that check_setup calls unconstrained
# passes if a set_max_delay bounds it, because crossings and reset inputs carry such a bound
# and no hold check.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list @ $command] {
        set found [::sdc_@ {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::empty_queries "@ [lindex $args end]"
        }
        return $found
    }]
}
set sdc_read [expr {![catch {read_sdc $sdc_file} sdc_error]}]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::sdc_$command ::$command
}

run_check sdc {
    if {!$sdc_read} {
        error "$sdc_file: $sdc_error"
    }
    verdict sdc [expr {[llength $empty_queries] == 0}] [expr {[llength $empty_queries] == 0 \
        ? "every query of $sdc_file matches" \
        : "[llength $empty_queries] of its queries match nothing, first: [lindex $empty_queries 0]"}]
}

run_check constrained {
    if {!$sdc_read} {
        error "$sdc_file: $sdc_error"
    }
    set channel [file tempfile listing]
    close $channel
    check_setup -verbose -unconstrained_endpoints > $listing
    set open {}
    set bounded 0
    set file [open $listing]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        set paths [expr {$pin eq "" ? {} : [find_timing_paths -to $pin -path_delay max]}]
        if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] < 1e20} {
            incr bounded
        } else {
            lappend open $name
        }
    }
    close $file
    file delete $listing
    verdict constrained [expr {[llength $open] == 0}] [expr {[llength $open] == 0 \
        ? "every endpoint timed, $bounded by a set_max_delay alone" \
        : "[llength $open] of its endpoints unconstrained, first: [lindex $open 0]"}]
}

puts "check_targets $level $design_file"
puts [join $results \n]
if {$failures > 0} {
    puts "check_targets: $failures of [llength $results] checks failed"
    exit 1
}
set opened [llength [lsearch -all $results "  open *"]]
if {$opened > 0} {
    puts "check_targets: [expr {[llength $results] - $opened}] of [llength $results] checks passed, $opened open and listed"
} else {
    puts "check_targets: all [llength $results] checks passed"
}
exit 0
