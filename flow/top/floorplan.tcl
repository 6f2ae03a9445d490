# seaspray_lfe floorplan: outline from the bank abstract, banks, lane column, pins, taps

source $::env(FLOW_DIR)/load.tcl
read_verilog $build_dir/synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {$value / double($::dbu)}]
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

# outline
set bank_master [$db findMaster reassembly_bank]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set site_master [[$db findMaster $tap_cell] getSite]
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]

set die_width [expr {$lane_column_width + 2 * $bank_width + $bank_channel}]
set die_height [expr {2 * ($bank_height + $bank_edge_strip) + $band_height}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 [expr {$core_inset_rows * $row_height}] \
        $die_width [expr {$die_height - $core_inset_rows * $row_height}]]
source $track_script

set band_bottom [expr {$bank_edge_strip + $bank_height}]
set band_top [expr {$die_height - $bank_edge_strip - $bank_height}]
set east_column [expr {$lane_column_width + $bank_width + $bank_channel}]
puts [format "die %.3f x %.3f, bank %.3f x %.3f, band %.3f to %.3f" \
    $die_width $die_height $bank_width $bank_height $band_bottom $band_top]

# Banks
#
# The banks in name order take the four places, turned so that each port corner lands on the
# band beside the channel. place_macro moves a mirrored bank onto the pin tracks, which can
# widen the channel by a few nm, so an east bank that ends up too far out steps one M5 track
# west.
set banks [instances_of reassembly_bank]
if {[llength $banks] != 4} {
    error "floorplan: expected 4 banks, found [llength $banks]"
}
set corners [dict create \
    north-west [list $lane_column_width $band_top] \
    north-east [list $east_column $band_top] \
    south-west [list $lane_column_width $bank_edge_strip] \
    south-east [list $east_column $bank_edge_strip]]
foreach inst $banks {place orient} $bank_places {
    place_macro -macro_name [$inst getName] -location [dict get $corners $place] -orientation $orient
}

set track_pitch [microns [[[$db getTech] findLayer $pin_layer_vertical] getPitch]]
foreach {west east} $banks {
    set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$gap > $bank_channel + 1e-4} {
        set location [list [expr {[microns [[$east getBBox] xMin]] - $track_pitch}] \
            [microns [[$east getBBox] yMin]]]
        $east setPlacementStatus PLACED
        place_macro -macro_name [$east getName] -location $location -orientation [$east getOrient]
    }
}

# Lane column
#
# Each half of the column holds four lane slices and, between the second and third, a slot
# for its tunnel map RAM. Lanes 0 to 3 run from the north edge down to the band and lanes 4 to
# 7 from the band down. A CDC RAM stands one keep-out from the west edge in the middle of its
# slice, mirrored so that its pins face the slice's logic, and so does each map RAM in its
# slot. The column's vertical layers pass the map RAM on its east side. Flush with the edge, a
# RAM would close the edge to pins on every layer, and the lane's pins need the slice's whole
# length.
set map_rams_found [instances_of $map_rams]
if {[llength $map_rams_found] != 2} {
    error "floorplan: expected 2 tunnel map RAMs ($map_rams), found [llength $map_rams_found]"
}
set lane_ram_height [microns [[$db findMaster $lane_rams] getHeight]]
set map_ram_height [microns [[$db findMaster $map_rams] getHeight]]
set map_slot [expr {$map_ram_height + 2 * $macro_halo}]
set half_height [expr {$die_height - $band_top}]
set slice_height [expr {($half_height - $map_slot) / 4.0}]

# slices from the north edge down, then from the band down
set slices {}
set top $die_height
foreach part {lane lane map lane lane} {
    set height [expr {$part eq "map" ? $map_slot : $slice_height}]
    lappend slices [list $part [expr {$top - $height}] $top]
    set top [expr {$top - $height}]
}
set top $band_bottom
foreach part {lane lane map lane lane} {
    set height [expr {$part eq "map" ? $map_slot : $slice_height}]
    lappend slices [list $part [expr {$top - $height}] $top]
    set top [expr {$top - $height}]
}
set lane_slices {}
set map_slots {}
foreach slice $slices {
    lassign $slice part bottom top
    if {$part eq "lane"} {
        lappend lane_slices [list $bottom $top]
    } else {
        lappend map_slots [list $bottom $top]
    }
}
puts [format "lane slices %.3f um, map slots %.3f um" $slice_height $map_slot]

set lanes_found {}
foreach inst [instances_of $lane_rams] {
    if {![regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane] || $lane > 7 || $lane in $lanes_found} {
        error "floorplan: cannot tell the lane of [$inst getName]"
    }
    lappend lanes_found $lane
    lassign [lindex $lane_slices $lane] bottom top
    set ram_bottom [expr {($bottom + $top - $lane_ram_height) / 2.0}]
    place_macro -macro_name [$inst getName] -location [list $macro_halo $ram_bottom] -orientation MY
}
if {[llength $lanes_found] != 8} {
    error "floorplan: expected 8 lane RAMs ($lane_rams), found [llength $lanes_found]"
}
foreach inst $map_rams_found slot $map_slots {
    lassign $slot bottom top
    place_macro -macro_name [$inst getName] -location [list $macro_halo [expr {$bottom + $macro_halo}]] -orientation MY
}

# keep-outs around every macro
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo $halo $halo $halo
        $inst setPlacementStatus FIRM
    }
}

# The channels between the banks and the strips along their outer edges carry wires, port
# buffers and repair buffers only.
foreach {west east} $banks {
    lassign [list [microns [[$west getBBox] xMax]] [microns [[$east getBBox] xMin]] \
        [microns [[$west getBBox] yMin]] [microns [[$west getBBox] yMax]]] left right bottom top
    create_blockage -soft -region [list $left $bottom $right $top]
}
create_blockage -soft -region [list $lane_column_width 0 $die_width $bank_edge_strip]
create_blockage -soft -region [list $lane_column_width [expr {$die_height - $bank_edge_strip}] \
    $die_width $die_height]

# Pins
#
# Each bank's scan pins face the die edge across its strip, so the top's ports of those chains
# stand right over them. Found from the nets, they need no list of names.
foreach inst $banks {
    foreach iterm [$inst getITerms] {
        if {![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set bterms [[$iterm getNet] getBTerms]
        if {[llength $bterms] != 1} {
            error "floorplan: [$inst getName]/[[$iterm getMTerm] getName] is not joined to one port"
        }
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [expr {[$box yMin] > [[$inst getBBox] yMin] + [[$inst getBBox] dy] / 2 ? $die_height : 0}]
        place_pin -pin_name [[lindex $bterms 0] getName] -layer $pin_layer_vertical \
            -location [list $x $y] -force_to_die_boundary
    }
}

set port_names [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
proc ports_matching {patterns} {
    set names {}
    foreach name $::port_names {
        if {[llength [[$::block findBTerm $name] getBPins]] > 0} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# lane pins in their slices, the core interfaces on the east edge beside the band
for {set lane 0} {$lane < 8} {incr lane} {
    lassign [lindex $lane_slices $lane] bottom top
    set_io_pin_constraint -pin_names [ports_matching [list "lane${lane}_*"]] \
        -region [format "left:%.3f-%.3f" [expr {$bottom + 0.5}] [expr {$top - 0.5}]]
}
set_io_pin_constraint -pin_names [ports_matching $east_ports] \
    -region [format "right:%.3f-%.3f" [expr {$band_bottom + 1.0}] [expr {$band_top - 1.0}]]

# The top's own chains and the lane chains take the ends of the lane column, north for lanes 0
# to 3, south for lanes 4 to 7, two core chains at each end. Scan enable and test mode stand
# at the north end of the channel, between the two banks' pins that they reach.
set north_ports {}
set south_ports {}
foreach name [ports_matching {scan_in* scan_out*}] {
    regexp {\[([0-9]+)\]} $name -> chain
    if {$chain == 32 || $chain == 33 || ($chain >= 36 && $chain < 40)} {
        lappend north_ports $name
    } else {
        lappend south_ports $name
    }
}
#
# The grid drops a via stack from M9 onto every rail under each strap, and the stacks in the edge
# rows leave M5 pads at the die edge. These pins stand in pairs between two strap columns,
# 0.9 um from either.
set column_pitch [expr {$strap_pitch / 2.0}]
foreach ports [list $north_ports $south_ports] y [list $die_height 0] {
    set gap 0
    foreach name [lsort -dictionary $ports] {
        set middle [expr {$strap_pitch / 4.0 + ($gap / 2 + 0.5) * $column_pitch}]
        set x [expr {$middle + ($gap % 2 ? 0.45 : -0.45)}]
        if {$x > $lane_column_width - $macro_halo} {
            error "floorplan: no room for $name at the end of the lane column"
        }
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] -force_to_die_boundary
        incr gap
    }
}
set channel_left [expr {$lane_column_width + $bank_width}]
set_io_pin_constraint -pin_names [ports_matching {scan_en test_mode}] \
    -region [format "top:%.3f-%.3f" [expr {$channel_left + 2.0}] [expr {$east_column - 2.0}]]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layer_vertical \
    -min_distance 2 -min_distance_in_tracks

# taps and end caps, with rows cut back around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Utilization of the free area, with every plain flop already counted as its scan twin
set cell_area 0.0
set blocked 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set blocked [expr {$blocked + ([microns [$box dx]] + 2 * $macro_halo) * ([microns [$box dy]] + 2 * $macro_halo)}]
        continue
    }
    set name [$master getName]
    if {$name eq $tap_cell} {
        continue
    }
    foreach {plain scan} $scan_twins {
        if {[string match ${plain}_* $name]} {
            set master [$db findMaster [string map [list $plain $scan] $name]]
        }
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set free [expr {$die_width * $die_height - $blocked}]
set summary [open $build_dir/floorplan_summary.txt w]
puts $summary [format "die_um %.3f x %.3f" $die_width $die_height]
puts $summary [format "band_um %.3f to %.3f" $band_bottom $band_top]
puts $summary [format "lane_slice_um %.3f" $slice_height]
puts $summary [format "blocked_um2 %.1f" $blocked]
puts $summary [format "free_um2 %.1f" $free]
puts $summary [format "cell_um2_with_scan %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $free}]]
close $summary

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
