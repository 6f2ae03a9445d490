# reassembly_bank floorplan: outline, RAM row, port corner, taps

source $::env(FLOW_DIR)/load.tcl
read_verilog $build_dir/synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $track_script

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Payload RAMs
#
# The eight payload RAMs stand in one row above the port strip, as four back-to-back pairs.
# The kit's RAMs have all their pins on the left edge, so the left RAM of a pair stays R0 and
# the right one is mirrored (MY). Every pin edge then faces one of five equal channels, and
# RAM 0 is nearest the port corner.
set payload {}
set link {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend payload [$inst getName] }
        fakeram7_256x32 { lappend link [$inst getName] }
    }
}
set payload [lsort -dictionary $payload]
if {[llength $payload] != 8 || [llength $link] != 1} {
    error "expected 8 payload RAMs and 1 link RAM, found [llength $payload] and [llength $link]"
}
if {$port_corner eq "east"} {
    set payload [lreverse $payload]
}

set ram_width [expr {[[[$block findInst [lindex $payload 0]] getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[[$block findInst [lindex $payload 0]] getMaster] getHeight] / double($dbu)}]
set channel [expr {($core_right - $core_left - 8 * $ram_width) / 5.0}]
set row_bottom [expr {$core_bottom + $port_strip_height}]
puts [format "payload row: RAM %.2f x %.2f, channels %.2f, from y = %.2f" $ram_width $ram_height $channel $row_bottom]

set x [expr {$core_left + $channel}]
foreach {left right} $payload {
    place_macro -macro_name $left -location [list $x $row_bottom] -orientation R0
    place_macro -macro_name $right -location [list [expr {$x + $ram_width}] $row_bottom] -orientation MY
    set x [expr {$x + 2 * $ram_width + $channel}]
}

# Link RAM
#
# The reader follows the segment chain through the link RAM, so the link RAM stands on top of
# the row at the port corner end, above the last payload RAM, with its pins facing the logic.
set link_master [[$block findInst $link] getMaster]
set link_width [expr {[$link_master getWidth] / double($dbu)}]
set link_bottom [expr {$row_bottom + $ram_height + 2 * $macro_halo}]
if {$port_corner eq "east"} {
    set link_x [expr {$core_right - $channel - $link_width}]
    place_macro -macro_name $link -location [list $link_x $link_bottom] -orientation R0
} else {
    place_macro -macro_name $link -location [list [expr {$core_left + $channel}] $link_bottom] -orientation MY
}

# keep-outs around every macro
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Utilization of the free area, with every plain flop already counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    foreach {plain scan} $scan_twins {
        if {[string match ${plain}_* $name]} {
            set scan_master [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
            set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu) / $dbu}]
        }
    }
    set cell_area [expr {$cell_area + $area}]
}
set row_width [expr {$core_right - $core_left}]
set blocked [expr {($ram_width * 8 + 4 * 2 * $macro_halo) * ($ram_height + 2 * $macro_halo) \
    + ($link_width + 2 * $macro_halo) * ([$link_master getHeight] / double($dbu) + 2 * $macro_halo)}]
set free [expr {$row_width * ($core_top - $core_bottom) - $blocked}]
set utilization [expr {100.0 * $cell_area / $free}]
set height_at_66 [expr {($cell_area / 0.66 + $blocked) / $row_width + 2 * $core_margin}]
set summary [open $build_dir/floorplan_summary.txt w]
puts $summary [format "die_um %.2f x %.2f" $die_width $die_height]
puts $summary [format "core_um2 %.1f" [expr {$row_width * ($core_top - $core_bottom)}]]
puts $summary [format "macro_um2 %.1f" $macro_area]
puts $summary [format "blocked_um2 %.1f" $blocked]
puts $summary [format "free_um2 %.1f" $free]
puts $summary [format "cell_um2_with_scan %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" $utilization]
puts $summary [format "die_height_at_66_pct %.1f" $height_at_66]
close $summary
puts [format "free area %.0f um2, cells %.0f um2 with scan, utilization %.1f%%, 66%% needs a die %.1f um tall" \
    $free $cell_area $utilization $height_at_66]

# Port corner
#
# Every port but scan goes on the south edge, starting at the port corner, with the read path
# nearest the corner. The top reaches these pins from the band below.
set groups {
    {rd_request rd_valid rd_data*}
    {head_*}
    {wr_*}
    {cmd_* sts_*}
    {ptp_time*}
    {rst_n clk}
}
set names [lmap bterm [$block getBTerms] { $bterm getName }]
set offset [expr {$core_left + 0.5}]
foreach group $groups {
    set members {}
    foreach pattern $group {
        foreach name [lsort -dictionary $names] {
            if {[string match $pattern $name] && $name ni $members} {
                lappend members $name
            }
        }
    }
    foreach name $members {
        if {$port_corner eq "west"} {
            set x $offset
        } else {
            set x [expr {$die_width - $offset}]
        }
        place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -force_to_die_boundary
        set offset [expr {$offset + $pin_pitch}]
    }
    set offset [expr {$offset + 0.5}]
}
puts [format "port corner pins end %.1f um from the corner" $offset]

# Scan pins along the north edge. Chain k is stitched in the k-th stripe of the block, from
# scan_in[k] down and back up to scan_out[k], so its pins sit at the quarter points of the stripe.
set stripe [expr {($core_right - $core_left) / 8.0}]
for {set chain 0} {$chain < 8} {incr chain} {
    set x [expr {$core_left + ($chain + 0.25) * $stripe}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$core_left + ($chain + 0.75) * $stripe}]
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer -location [list $x $die_height] -force_to_die_boundary
}
set middle [expr {($core_left + $core_right) / 2.0}]
place_pin -pin_name scan_en -layer $pin_layer -location [list $middle $die_height] -force_to_die_boundary
place_pin -pin_name test_mode -layer $pin_layer -location [list [expr {$middle + 1.0}] $die_height] -force_to_die_boundary

# taps and end caps, with rows cut back around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
