# Flat timing of both levels in one mode and corner, with the merger read path of every bank

source $::env(FLOW_DIR)/cells.tcl

# With FLAT_EXPORT set, the netlist and parasitics of one level's DEF are written instead, extracted from
# a routed DEF or estimated from a placed one. They stand in for the sign-off run's until it is done.
if {[info exists ::env(FLAT_EXPORT)]} {
    source $::env(FLOW_DIR)/load.tcl
    read_def $::env(FLAT_EXPORT_DEF)
    if {$::env(FLAT_EXPORT_PARASITICS) eq "extracted"} {
        extract_parasitics -ext_model_file $rcx_rules
        write_spef $::env(FLAT_EXPORT).spef
    } else {
        source $rc_script
        estimate_parasitics -placement -spef_file $::env(FLAT_EXPORT).spef
    }

    # Taps and fillers have no Liberty view and would stop the link.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[llength [get_lib_cells -quiet [$master getName]]] == 0} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(FLAT_EXPORT).v
    exit 0
}

set mode $::env(MODE)
set corner $::env(CORNER)
set session ${mode}_$corner
set out_dir $::env(FLAT_OUT)
set clocking $::env(FLAT_CLOCKS)
set plan_latency $::env(FLAT_READ_LATENCY)
set allowed [expr {[info exists ::env(FLAT_ALLOW)] ? $::env(FLAT_ALLOW) : ""}]
file mkdir $out_dir
set table [open $out_dir/$session.txt w]
set facts [open $out_dir/$session.tsv w]

proc fact {args} {
    puts $::facts [join $args \t]
}

proc line {{text ""}} {
    puts $::table $text
    puts $text
}

# The summary covers every session whose facts are in the output folder.
proc write_summary {} {
    set summary [open $::out_dir/summary.txt w]
    puts $summary [format "%-6s %-6s %10s %10s  %-14s %s" mode corner "setup ps" "hold ps" "read latency" result]
    foreach file [lsort [glob -nocomplain $::out_dir/*.tsv]] {
        if {[string match *.clock_slew.tsv $file]} {
            continue
        }
        set found [dict create setup - hold - latency {} result "FAIL no result"]
        set stream [open $file]
        foreach row [split [read $stream] \n] {
            set fields [split $row \t]
            switch -- [lindex $fields 0] {
                session { dict set found session [lrange $fields 1 2] }
                worst { dict set found [lindex $fields 1] [lindex $fields 2] }
                latency { dict lappend found latency [lindex $fields 2] }
                result { dict set found result [join [lrange $fields 1 end]] }
            }
        }
        close $stream
        if {![dict exists $found session]} {
            continue
        }
        lassign [dict get $found session] mode corner
        puts $summary [format "%-6s %-6s %10s %10s  %-14s %s" $mode $corner [dict get $found setup] \
            [dict get $found hold] [join [dict get $found latency] " "] [dict get $found result]]
    }
    close $summary
}

proc finish {status verdict reason} {
    line "$verdict  $reason"
    fact result $verdict $reason
    close $::table
    close $::facts
    write_summary
    exit $status
}

# A session that can't do its job stops here, so that no table looks complete.
proc stop {reason} {
    finish 1 FAIL $reason
}

proc ps {value} {
    format %.1f $value
}

line "Flat timing of seaspray_lfe, mode $mode, corner $corner, $clocking clocks"
fact session $mode $corner $clocking

# inputs
set inputs [list \
    "top netlist" $::env(FLAT_TOP_NETLIST) \
    "bank netlist" $::env(FLAT_BANK_NETLIST) \
    "top parasitics" $::env(FLAT_TOP_SPEF) \
    "bank parasitics" $::env(FLAT_BANK_SPEF) \
    "constraints" $::env(FLAT_SDC)]
foreach {what path} $inputs {
    if {![file isfile $path]} {
        stop "missing $what: $path"
    }
    line "  $what: $path"
}
lassign [dict values $inputs] top_netlist bank_netlist top_spef bank_spef sdc

# libraries, the RAMs by their typical view
foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
}

# link
read_verilog $top_netlist
read_verilog $bank_netlist
if {[catch {link_design -no_black_boxes seaspray_lfe} linked] || $linked eq "0"} {
    stop "the netlists do not link: a cell or module is in no Liberty file or netlist"
}
set banks [lsort [lmap cell [get_cells -quiet -filter "ref_name == reassembly_bank" *] {get_full_name $cell}]]
if {[llength $banks] == 0} {
    stop "no instance of reassembly_bank in the top netlist"
}
foreach bank $banks {
    if {![get_property [get_cells $bank] is_hierarchical]} {
        stop "$bank is not linked to the bank netlist"
    }
}

# Parasitics. A file that names a pin or net the netlist lacks was written for another netlist, and
# the reader only warns about it.
proc read_parasitics {file args} {
    if {[catch {with_output_to_variable said [list read_spef {*}$args $file]} message]} {
        stop "$file was not read: $message"
    }
    foreach said_line [split $said \n] {
        if {[regexp {WARNING|ERROR} $said_line]} {
            stop "$file does not fit the netlists: [string trim $said_line]"
        }
    }
}

foreach bank $banks {
    read_parasitics $bank_spef -path $bank
}
read_parasitics $top_spef

# Drivers without parasitics are allowed only where nothing is loaded (unused adder carries, spare
# RAM outputs) or where the driver is a tie cell, whose net never switches.
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set bare {}
foreach name [lrange [split $report \n] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set driver [expr {$pin ne "" ? $pin : [get_ports -quiet $name]}]
    if {$driver eq ""} {
        lappend bare $name
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        continue
    }
    if {$pin ne ""
            && [llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]] == 0} {
        continue
    }
    lappend bare $name
}
if {[llength $bare]} {
    stop "[llength $bare] loaded nets have no parasitics, among them [lrange $bare 0 4]"
}

# constraints, with the port budgets against the tree's mean arrival once there is a tree
if {$clocking eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocking eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# The setup uncertainty of core_clk, for the port budgets below
set setup_uncertainty ""
set sdc_file [open $sdc]
regexp -line {^set_clock_uncertainty -setup ([0-9.]+)} [read $sdc_file] -> setup_uncertainty
close $sdc_file
if {$setup_uncertainty eq ""} {
    stop "no setup uncertainty in $sdc"
}

# Port budgets of the bank, from its own constraints: every -max input and output delay but the scan
# ports', with the ports it names. The file runs in an interpreter of its own in which the commands
# below record and every other command does nothing, so its variables and expressions count as in
# the bank's own run and no budget is typed here a second time.
set bank_sdc $::env(FLAT_BANK_SDC)
if {![file isfile $bank_sdc]} {
    stop "missing bank constraints: $bank_sdc"
}
set reader [interp create]
$reader eval {
    set budgets {}
    proc unknown {args} {}
    proc source {args} {}
    proc get_ports {patterns} {
        list ports $patterns
    }
    proc at_mean_arrival {clock} {
        list -clock $clock
    }
    proc record {direction words} {
        set ports [lindex $words end]
        set at [lsearch -exact $words -max]
        if {$at < 0 || [lindex $ports 0] ne "ports"} {
            return
        }
        lappend ::budgets [list $direction [lindex $words $at+1] [lindex $ports 1]]
    }
    proc set_input_delay {args} {
        record in $args
    }
    proc set_output_delay {args} {
        record out $args
    }
}
set sdc_file [open $bank_sdc]
set bank_sdc_text [read $sdc_file]
close $sdc_file
if {[catch {$reader eval $bank_sdc_text} message]} {
    stop "$bank_sdc was not read: $message"
}
set bank_budgets {}
foreach group [$reader eval {set budgets}] {
    lassign $group direction budget patterns
    if {[llength [lsearch -all -inline -not -regexp $patterns {^(scan_|test_mode)}]] == 0} {
        continue
    }
    if {![string is double -strict $budget]} {
        stop "$bank_sdc: the budget of $patterns is not a number: $budget"
    }
    lappend bank_budgets $group
}
interp delete $reader
if {[llength $bank_budgets] == 0} {
    stop "$bank_sdc sets no port budget"
}

proc group_name {patterns} {
    set name [join $patterns " "]
    if {[string length $name] > 30} {
        set name "[string range $name 0 25] ..."
    }
    return $name
}

# The leaf pins inside a bank port, where the flat path crosses the bank's edge: the port buffer's
# input for an input, and its output for an output.
proc port_buffer_pins {pin direction} {
    set wanted [expr {$direction eq "in" ? "input" : "output"}]
    set found {}
    foreach leaf [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
        if {[get_property $leaf direction] eq $wanted && ![get_property $leaf is_hierarchical]} {
            lappend found $leaf
        }
    }
    return $found
}

# The worst slack of each port group, which the items above already judge as the bank's port paths
proc port_group_slacks {check slacks} {
    line "  port group $check slack, worst over the group's pins"
    foreach entry $slacks {
        lassign $entry name slack
        line [format "    %-30s %9s ps" $name [ps $slack]]
        fact group_$check $::bank $name [ps $slack]
    }
}

# whole design
line
line "Whole design"
set verdicts {}

proc judge {item slack} {
    global allowed verdicts mode corner
    set key $mode/$corner/$item
    if {$slack >= 0} {
        set verdict pass
    } else {
        set verdict FAIL
        foreach pattern $allowed {
            if {[string match $pattern $key]} {
                set verdict allowed
            }
        }
    }
    lappend verdicts $verdict
    fact item $key [ps $slack] $verdict
    return $verdict
}

proc worst_path {side args} {
    lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] 0
}

proc ends_of {path} {
    list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Paths from and to the top's ports are shown but not judged here. Their budgets count from the mean
# clock arrival of every register in the session, which flat includes the banks' registers, while the
# top's own sign-off counts its own registers only.
set registers [all_registers]
line [format "  %-6s %-10s %10s  %-8s  %s" check paths "slack ps" verdict "worst path"]
foreach {check side} {setup max hold min} {
    set path [worst_path $side -from $registers -to $registers]
    if {$path eq ""} {
        stop "no $check path between registers"
    }
    set slack [get_property $path slack]
    set verdict [judge $check $slack]
    lassign [ends_of $path] start end
    line [format "  %-6s %-10s %10s  %-8s  %s -> %s" $check registers [ps $slack] $verdict $start $end]
    fact worst $check [ps $slack] $start $end

    set path [worst_path $side]
    if {$path ne ""} {
        set slack [get_property $path slack]
        lassign [ends_of $path] start end
        line [format "  %-6s %-10s %10s  %-8s  %s -> %s" $check "with ports" [ps $slack] shown $start $end]
        fact all $check [ps $slack] $start $end
    }
}
line "  setup TNS [ps [total_negative_slack -max]] ps"

# merger read path
#
# Each path runs one clock hop of the read pipeline. A hop through a bank port is split where it
# enters or leaves the bank, and the wire across the boundary counts to the top. Stage delays start
# at the launching clock pin, so the first stage of a hop includes its clock to output.

proc cells {patterns} {
    set found {}
    foreach pattern $patterns {
        set found [concat $found [get_cells -quiet $pattern]]
    }
    return $found
}

# Scan inputs are left out, since a chain joins registers that the read path does not.
proc data_pins {cells} {
    set pins {}
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        if {![get_property $pin is_clock] && [get_property $pin lib_pin_name] ni {SI SE}} {
            lappend pins $pin
        }
    }
    return $pins
}

# Late arrival of the clock at the register or RAM that launches the path. On ideal clocks it is 0,
# since the pin's arrival then also counts the tree's buffers as if they were data.
proc launch_latency {path} {
    if {$::clocking ne "propagated"} {
        return 0
    }
    set start [get_property [get_property $path startpoint] instance]
    set clock_pin [get_pins -quiet -of_objects $start -filter "is_clock == 1"]
    if {$clock_pin eq ""} {
        return 0
    }
    get_property [lindex $clock_pin 0] arrival_max_rise
}

# The arrival at the first point of the path inside the bank, or outside it when the path starts
# inside.
proc boundary_arrival {path bank} {
    set inside_start [string match $bank/* [get_full_name [get_property $path startpoint]]]
    foreach point [get_property $path points] {
        set inside [string match $bank/* [get_full_name [get_property $point pin]]]
        if {$inside != $inside_start} {
            return [list [get_property $point arrival] [get_full_name [get_property $point pin]]]
        }
    }
    return {}
}

proc first_point {path} {
    set point [lindex [get_property $path points] 0]
    list [get_property $point arrival] [get_full_name [get_property $point pin]]
}

proc stage_row {bank hop stage from to delay setup hold} {
    line [format "  %-4s %-17s %8s %9s %9s  %s -> %s" $hop $stage [ps $delay] [ps $setup] [ps $hold] $from $to]
    fact stage $bank $stage $hop $from $to [ps $delay] [ps $setup] [ps $hold]
}

foreach bank $banks {
    regexp {(\d+)$} $bank -> index
    set request [cells [list "u_merger.rd_request\[$index\]*"]]
    set request_port [cells [list "$bank/u_reader.request_q*"]]
    set address_register [cells [list "$bank/u_reader.read_valid*" "$bank/u_reader.read_segment*" \
        "$bank/u_reader.read_beat*"]]
    set rams [cells [list "$bank/u_payload.g_ram*.u_macro"]]
    set read_data [cells [list "$bank/u_payload.data\[*" "$bank/u_payload.data_valid*"]]
    set response_port [cells [list "$bank/u_reader.rd_data*" "$bank/u_reader.rd_valid*" \
        "$bank/u_reader.u_response_gate.*"]]
    set return_register [cells [list "u_merger.g_return\[$index\].data*" "u_merger.g_return\[$index\].valid*"]]
    foreach {what found} [list "merger read request register" $request "read request port register" \
            $request_port "read address register" $address_register "payload RAMs" $rams \
            "read data register" $read_data "read response port register" $response_port \
            "merger return register" $return_register] {
        if {[llength $found] == 0} {
            stop "$bank: no $what in the netlist"
        }
    }
    set in_pin [get_pins -quiet $bank/rd_request]
    set out_pins [get_pins -quiet [list $bank/rd_data* $bank/rd_valid]]
    if {$in_pin eq "" || $out_pins eq ""} {
        stop "$bank: no read port pins"
    }

    # one path each way per hop
    set hops [list \
        0-1 [list -from $request -through $in_pin -to [data_pins $request_port]] \
        1-2 [list -from $request_port -to [data_pins $address_register]] \
        2-3 [list -from $address_register -to [data_pins $rams]] \
        3-4 [list -from $rams -to [data_pins $read_data]] \
        4-5 [list -from $read_data -to [data_pins $response_port]] \
        5-6 [list -from $response_port -through $out_pins -to [data_pins $return_register]]]
    set paths {}
    foreach {hop filter} $hops {
        set late [worst_path max {*}$filter]
        set early [worst_path min {*}$filter]
        if {$late eq "" || $early eq ""} {
            stop "$bank: no timed path for the read pipeline's hop $hop"
        }
        dict set paths $hop [list $late $early]
    }

    line
    line "Merger read path of $bank"
    line [format "  %-4s %-17s %8s %9s %9s  %s" hop stage "delay ps" "setup ps" "hold ps" "from -> to"]
    foreach {hop stages} {
        0-1 {{request out} {bank port}}
        1-2 {cursor}
        2-3 {address}
        3-4 {RAM data}
        4-5 {{response register}}
        5-6 {response return}
    } {
        lassign [dict get $paths $hop] late early
        set setup [get_property $late slack]
        set hold [get_property $early slack]
        judge [string map {u_ {}} $bank]/hop$hop/setup $setup
        judge [string map {u_ {}} $bank]/hop$hop/hold $hold
        lassign [ends_of $late] start end
        set launched [launch_latency $late]
        set arrival [get_property $late arrival]
        if {[llength $stages] == 1} {
            stage_row $bank $hop [lindex $stages 0] $start $end [expr {$arrival - $launched}] $setup $hold
            continue
        }
        if {$hop eq "3-4"} {
            lassign [first_point $late] middle pin
            set start [string range $pin 0 [string last / $pin]]clk
        } else {
            lassign [boundary_arrival $late $bank] middle pin
        }
        if {$middle eq ""} {
            stop "$bank: the path of hop $hop never crosses the bank's boundary"
        }
        stage_row $bank $hop [lindex $stages 0] $start $pin [expr {$middle - $launched}] $setup $hold
        stage_row $bank $hop [lindex $stages 1] $pin $end [expr {$arrival - $middle}] $setup $hold
    }

    # Read latency: register stages from the merger's request register forward, through the cells of the
    # bank's reader and payload store alone, until the return buffer takes the data. Other logic that a
    # request reaches (segment release, completion queue, head entries) is left out, since it does not
    # carry the read.
    set pipeline {}
    foreach cell [concat [cells [list "$bank/u_reader.*" "$bank/u_payload.*"]] $return_register] {
        dict set pipeline [get_full_name $cell] 1
    }
    set returns {}
    foreach cell $return_register {
        dict set returns [get_full_name $cell] 1
    }

    # The registers of the plan's stages go first at each step, so that the chain shown follows them
    # where it can. The count is the same either way.
    set stage_cells {}
    foreach cell [concat $address_register $rams $read_data $response_port] {
        dict set stage_cells [get_full_name $cell] 1
    }
    set level $request
    set seen [dict create [get_full_name $request] {}]
    set latency 0
    set reached ""
    while {[llength $level] && $reached eq "" && $latency < 16} {
        incr latency
        set next {}
        foreach source $level {
            set source_name [get_full_name $source]
            set outputs [get_pins -quiet -of_objects $source -filter "direction == output"]
            foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
                if {[get_property $pin lib_pin_name] in {SI SE}} {
                    continue
                }
                set cell [get_property $pin instance]
                set name [get_full_name $cell]
                if {![dict exists $pipeline $name] || [dict exists $seen $name]} {
                    continue
                }
                dict set seen $name $source_name
                lappend next $cell
                if {[dict exists $returns $name] && $reached eq ""} {
                    set reached $name
                }
            }
        }
        set preferred {}
        set others {}
        foreach cell $next {
            if {[dict exists $stage_cells [get_full_name $cell]]} {
                lappend preferred $cell
            } else {
                lappend others $cell
            }
        }
        set level [concat $preferred $others]
    }
    if {$reached eq ""} {
        stop "$bank: no chain of registers from the merger's read request to its return buffer"
    }
    if {$latency == $plan_latency} {
        set verdict pass
    } else {
        set verdict FAIL
    }
    lappend verdicts $verdict
    set chain $reached
    while {[dict get $seen [lindex $chain 0]] ne ""} {
        set chain [linsert $chain 0 [dict get $seen [lindex $chain 0]]]
    }
    line "  read latency: $latency cycles from the merger's request register to its return register\
        (plan: $plan_latency), $verdict"
    line "  traced through [join $chain { -> }]"
    fact latency $bank $latency $plan_latency $verdict

    # every path between registers through the bank's ports but its clock
    set ports [lmap pin [get_pins $bank/*] {get_full_name $pin}]
    set ports [lsearch -all -inline -not -exact $ports $bank/clk]
    foreach {check side} {setup max hold min} {
        set path [worst_path $side -from $registers -through [get_pins $ports] -to $registers]
        if {$path eq ""} {
            stop "$bank: no path through its ports"
        }
        set slack [get_property $path slack]
        set verdict [judge [string map {u_ {}} $bank]/ports/$check $slack]
        lassign [ends_of $path] start end
        line "  all port paths, $check: [ps $slack] ps, $verdict ($start -> $end)"
        fact ports $bank $check [ps $slack] $start $end
    }

    # Port budgets, at the slow corner in func
    #
    # Each group's budget is the bank's input or output delay, counted from the mean clock arrival of
    # the bank's registers, as the bank's constraints take it. The wire across the bank's edge counts to
    # the top. For an input the top's part is the latest arrival at the bank's port buffer, and the
    # bank's part is what its registers need from there. For an output the bank's part is the latest
    # arrival at its port buffer's output and the top's part what the top needs from there. Each side
    # is judged against its own share: the top's is the budget, the bank's the rest of the cycle.
    if {$mode eq "func" && $corner eq "SS" && $clocking eq "propagated"} {
        set total 0.0
        set sinks 0
        foreach pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
            if {![string match $bank/* [get_full_name $pin]] || [get_property [get_property $pin instance] is_macro]} {
                continue
            }
            set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
            incr sinks
        }
        if {$sinks == 0} {
            stop "$bank: no register on core_clk"
        }
        set mean [expr {$total / $sinks}]
        set setup_room [expr {[get_property [get_clocks core_clk] period] - $setup_uncertainty}]
        line "  port budgets: mean clock arrival [ps $mean] ps over $sinks registers, [ps $setup_room] ps to share"
        line [format "  %-30s %4s %7s %9s %7s %-7s %9s %7s %-7s  %s" "port group" dir budget "top part" margin \
            verdict "bank part" margin verdict "worst pins (top, bank)"]
        set group_slacks {}
        foreach group $bank_budgets {
            lassign $group direction budget patterns
            set pins {}
            foreach pattern $patterns {
                set pins [concat $pins [get_pins -quiet $bank/$pattern]]
            }
            if {[llength $pins] == 0} {
                stop "$bank: no pins match the budget group $patterns"
            }
            set top_part ""
            set bank_part ""
            set group_slack ""
            foreach pin $pins {
                foreach edge_pin [port_buffer_pins $pin $direction] {
                    foreach transition {rise fall} {
                        set arrival [get_property $edge_pin arrival_max_$transition]
                        set slack [get_property $edge_pin slack_max_$transition]
                        if {$arrival eq "" || $slack eq "" || abs($slack) > 1e6 || abs($arrival) > 1e6} {
                            continue
                        }
                        if {$group_slack eq "" || $slack < $group_slack} {
                            set group_slack $slack
                        }
                        set before [expr {$arrival - $mean}]
                        set after [expr {$setup_room + $mean - $arrival - $slack}]
                        if {$direction eq "in"} {
                            lassign [list $before $after] top bank_side
                        } else {
                            lassign [list $after $before] top bank_side
                        }
                        if {$top_part eq "" || $top > $top_part} {
                            set top_part $top
                            set top_pin [get_full_name $pin]
                        }
                        if {$bank_part eq "" || $bank_side > $bank_part} {
                            set bank_part $bank_side
                            set bank_pin [get_full_name $pin]
                        }
                    }
                }
            }
            if {$top_part eq ""} {
                stop "$bank: no timed path through its [group_name $patterns] pins"
            }
            set bank_budget [expr {$setup_room - $budget}]
            set top_margin [expr {$budget - $top_part}]
            set bank_margin [expr {$bank_budget - $bank_part}]
            set key [string map {u_ {}} $bank]/budget/[string map {* {}} [lindex $patterns 0]]
            set top_verdict [judge $key/top $top_margin]
            set bank_verdict [judge $key/bank $bank_margin]
            line [format "  %-30s %4s %7s %9s %7s %-7s %9s %7s %-7s  %s, %s" [group_name $patterns] $direction \
                [ps $budget] [ps $top_part] [ps $top_margin] $top_verdict [ps $bank_part] [ps $bank_margin] \
                $bank_verdict [string map [list $bank/ {}] $top_pin] [string map [list $bank/ {}] $bank_pin]]
            fact budget $bank [group_name $patterns] $direction [ps $budget] [ps $top_part] [ps $top_margin] \
                $top_verdict [ps $bank_part] [ps $bank_margin] $bank_verdict
            lappend group_slacks [list [group_name $patterns] $group_slack]
        }
        port_group_slacks setup $group_slacks
    }

    # hold of each group at the fast corner, shown beside the setup slacks for the integration notes
    if {$mode eq "func" && $corner eq "FF" && $clocking eq "propagated"} {
        set group_slacks {}
        foreach group $bank_budgets {
            lassign $group direction budget patterns
            set group_slack ""
            foreach pattern $patterns {
                foreach pin [get_pins -quiet $bank/$pattern] {
                    foreach edge_pin [port_buffer_pins $pin $direction] {
                        foreach transition {rise fall} {
                            set slack [get_property $edge_pin slack_min_$transition]
                            if {$slack ne "" && abs($slack) < 1e6 && ($group_slack eq "" || $slack < $group_slack)} {
                                set group_slack $slack
                            }
                        }
                    }
                }
            }
            if {$group_slack eq ""} {
                stop "$bank: no timed hold path through its [group_name $patterns] pins"
            }
            lappend group_slacks [list [group_name $patterns] $group_slack]
        }
        port_group_slacks hold $group_slacks
    }
}

# Clock slew at every pin of each clock tree, from the source port to the register clock pins, for the
# limit check of each level. Ideal clocks have no tree to measure.
if {$clocking ne "propagated"} {
    line
    line "Clock slew not measured on ideal clocks"
    file delete $out_dir/$session.clock_slew.tsv
} else {
    set sources {}
    foreach clock [all_clocks] {
        set sources [concat $sources [get_property $clock sources]]
    }
    set worst [dict create]
    set count [dict create]
    foreach pin [get_fanout -from $sources -flat] {
        set name [get_full_name $pin]
        set part top
        foreach bank $banks {
            if {[string match $bank/* $name]} {
                set part $bank
            }
        }
        set slew [get_property $pin slew_max]
        dict incr count $part
        if {![dict exists $worst $part] || $slew > [lindex [dict get $worst $part] 0]} {
            dict set worst $part [list $slew $name]
        }
    }
    set slew_file [open $out_dir/$session.clock_slew.tsv w]
    line
    line "Clock slew"
    foreach part [lsort [dict keys $worst]] {
        lassign [dict get $worst $part] slew name
        puts $slew_file [join [list $part [dict get $count $part] [ps $slew] $name] \t]
        line "  $part: [dict get $count $part] pins, worst [ps $slew] ps at $name"
    }
    close $slew_file
}

# result
line
set failed [llength [lsearch -all $verdicts FAIL]]
set allowed_count [llength [lsearch -all $verdicts allowed]]
if {$failed} {
    finish 1 FAIL "$failed items fail, $allowed_count negative items allowed"
}
finish 0 PASS "$allowed_count negative items allowed"
