# seaspray_lfe power grid: rails on M1 and M2, straps on M9 and M8, via stacks from M9 down to
# the rails, the RAMs' M4 rails and the banks' M6 supply pins

source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
#
# The signal router owns M1 to M7, so the rails are reached by stacks from M9. Every stack is
# held to a few cuts across: rail stacks then block few M3 to M7 tracks, and no stack leaves a
# pad wider than the rule deck allows on M5 (480 nm) or M7 (640 nm). The kit's LEF lets V6 cuts
# stand 34 nm apart where the deck wants 45, and V8 arrays fail the deck below a pitch of 0.114,
# so every stack takes that pitch and none takes the kit's wide bar vias.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114 -dont_use_vias {.*widePWR.*}

# banks: M6 straps across the whole block
define_pdn_grid -name banks -voltage_domains CORE -macro -cells reassembly_bank
add_pdn_connect -grid banks -layers {M6 M9} -max_columns 4 -cut_pitch 0.114 -dont_use_vias {.*widePWR.*}

# lane and tunnel map RAMs: M4 rails across the whole macro
define_pdn_grid -name rams -voltage_domains CORE -macro -cells [list $lane_rams $map_rams]
add_pdn_connect -grid rams -layers {M4 M9} -max_columns 4 -cut_pitch 0.114 -dont_use_vias {.*widePWR.*}

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt

# M8 straps
#
# pdngen refuses a stack through M8 straps of its own grid, so M8 comes in a second pass over
# the finished grid and keeps only what clears the stacks, which is the part over the banks.
# The straps sit in the gaps between the banks' M6 strap pairs, found from the abstract in
# every bank orientation.
set busy {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "reassembly_bank"} {
        continue
    }
    set bottom [microns [[$inst getBBox] yMin]]
    set height [microns [$master getHeight]]
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $bank_supply_layer} {
                    continue
                }
                set low [microns [$box yMin]]
                set high [microns [$box yMax]]
                if {$flipped} {
                    lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
                }
                lappend busy [expr {$bottom + $low}] [expr {$bottom + $high}]
            }
        }
    }
}

# Try every center on a 10 nm step and keep the one farthest from the pins.
set half_pitch [expr {$mesh_pitch / 2.0}]
set m8_offset 0.0
set m8_clearance -1e9
for {set step 0} {$step < round($half_pitch * 100)} {incr step} {
    set center [expr {$step * 0.01}]
    set clearance 1e9
    foreach {low high} $busy {
        set start [expr {fmod($low - $center + 1000 * $half_pitch, $half_pitch)}]
        set end [expr {$start + $high - $low}]
        set gap [expr {min($start - $mesh_width / 2.0, $half_pitch - $mesh_width / 2.0 - $end)}]
        set clearance [expr {min($clearance, $gap)}]
    }
    if {$clearance > $m8_clearance} {
        set m8_clearance $clearance
        set m8_offset $center
    }
}
puts [format "M8 straps at %.2f + k x %.1f, %.3f clear of the bank supply pins" $m8_offset $half_pitch $m8_clearance]
if {$m8_clearance < 0.1} {
    error "pdn: no room for M8 straps between the bank supply pins"
}

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $m8_offset
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
pdngen

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def

# every rail, RAM and bank on one grid
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build_dir/pdn_$net.rpt
}
