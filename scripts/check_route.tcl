# A routed level: every signal net wired, nothing past the outline, no router DRC marker, and no
# negative slack unless signoff/pending lists it under route-slack-LEVEL

source $::env(FLOW_DIR)/load.tcl
set routed $build_dir/route.odb
if {[info exists ::env(ROUTED_DB)]} {
    set routed $::env(ROUTED_DB)
}
set report_dir [file dirname $routed]/reports
set failures 0
puts "check_route $::env(LEVEL) $routed"

proc verdict {ok name text} {
    global failures
    if {$ok} {
        puts "  pass  $name: $text"
    } else {
        puts "  FAIL  $name: $text"
        incr failures
    }
}

# unrouted nets
read_db $routed
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
verdict [expr {[llength $unrouted] == 0}] wiring "[llength $unrouted] unrouted signal nets [lrange $unrouted 0 4]"

# Every shape inside the outline: the block's box spans its cells, pins and wires, the supply
# grid's too, and a chip places the block by its outline alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shapes [$block getBBox]
set die [$block getDieArea]
set outside [expr {max([$die xMin] - [$shapes xMin], [$die yMin] - [$shapes yMin], \
    [$shapes xMax] - [$die xMax], [$shapes yMax] - [$die yMax], 0) / double($dbu)}]
verdict [expr {$outside == 0}] outline [format "shapes reach %.3f um past the die (%.3f, %.3f) to (%.3f, %.3f)" \
    $outside [expr {[$shapes xMin] / double($dbu)}] [expr {[$shapes yMin] / double($dbu)}] \
    [expr {[$shapes xMax] / double($dbu)}] [expr {[$shapes yMax] / double($dbu)}]]

# router DRC markers, from the stage's check of the finished route
set drc_file $report_dir/route_drc.rpt
if {![file exists $drc_file]} {
    verdict 0 drc "no report $drc_file"
} else {
    set handle [open $drc_file]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    verdict [expr {$markers == 0}] drc "$markers markers in $drc_file"
}

# Slack of the final database, the one that goes on to GDS and hand-off, after every ECO: setup
# at SS and hold at FF in func, and hold at FF in shift, each from a session of its own
# (flow/final_timing.tcl)
set pending_rows {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] \n] {
        lappend pending_rows [lindex [split $line] 0]
    }
    close $handle
}
set listed [expr {"route-slack-$::env(LEVEL)" in $pending_rows}]
foreach {mode keys} {func {worst_setup_slack_ps worst_hold_slack_ps} shift {worst_hold_slack_ps}} {
    set summary_file $report_dir/final_${mode}_summary.txt
    set figures {}
    if {[file exists $summary_file]} {
        set handle [open $summary_file]
        foreach line [split [read $handle] \n] {
            if {[llength $line] == 2} {
                dict set figures {*}$line
            }
        }
        close $handle
    }
    foreach key $keys {
        set name "$mode $key"
        if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
            verdict 0 $name "not in $summary_file"
        } elseif {[dict get $figures $key] < 0 && $listed} {
            puts "  open  $name: [dict get $figures $key] ps, listed in signoff/pending"
        } else {
            verdict [expr {[dict get $figures $key] >= 0}] $name "[dict get $figures $key] ps"
        }
    }
}

puts "check_route $::env(LEVEL): [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
if {$failures} {
    exit 1
}
