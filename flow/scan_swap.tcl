# Scan flop swap: every plain flop but the synchronizers' becomes its scan twin

source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]

# DFFHQNxN_ASAP7_75t_L becomes SDFHxN_ASAP7_75t_L, in the same Vt. The twin has the same D,
# CLK and QN pins and adds SE and SI, so the swap builds a new instance under the old name.
# SE goes to the scan enable now, SI is left open until the chains are stitched by place.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $master -> plain flavour]} {
        continue
    }
    set name [$inst getName]

    # scan_exclude matches the register as the RTL names it, without its bit index and tag
    # (u_sync.first_stage for u_sync.first_stage[3]$_DFF_P_).
    regsub {(\\?\[[0-9]+\\?\])?(\$.*)?$} $name {} register
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $register]} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $plain]$flavour]

    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
}

# Clock gates that synthesis made from register enables come with their test pin tied low. The pin
# goes to the scan enable, so that their registers shift, and ties and buffers left unloaded go.
set hooked 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq $enable_net} {
        continue
    }
    if {$net ne "NULL" && $net ni $ties} {
        lappend ties $net
    }
    $test_pin disconnect
    $test_pin connect $enable_net
    incr hooked
}

set removed 0
while {[llength $ties] > 0} {
    set net [lindex $ties 0]
    set ties [lrange $ties 1 end]
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    if {$driver ne "NULL"} {
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && $input ni $ties} {
                lappend ties $input
            }
        }
        odb::dbInst_destroy $driver
        incr removed
    }
    odb::dbNet_destroy $net
}
global_connect

puts "scan swap: $swapped flops swapped, [llength $kept] kept off the chains"
puts "scan swap: $hooked inferred clock gates put on the scan enable, $removed tie cells and buffers removed"
set record [open $build_dir/scan_kept.txt w]
puts $record [join $kept \n]
close $record

write_db $build_dir/scan.odb
write_def $build_dir/scan.def
