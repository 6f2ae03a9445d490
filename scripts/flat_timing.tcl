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
    set return_register [cells [list "u_merger.g_slot*.stored*"]]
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

    # The top's part of the worst path through each port group, against the plan's budget, at the slow
    # corner in func. A budget counts from the mean clock arrival of the bank's registers, midway between
    # early and late, as the bank's constraints take it. For an input the top's part ends where the path
    # enters the bank. For an output it is what the flat path leaves after the bank's own part. Shown, not
    # judged.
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
        line "  port budgets: mean clock arrival [ps $mean] ps over $sinks registers"
        line [format "  %-32s %4s %9s %12s %9s  %s" "port group" dir "budget ps" "top part ps" "slack ps" "crossing"]
        set setup_room [expr {[get_property [get_clocks core_clk] period] - $setup_uncertainty}]
        foreach {group direction budget patterns} {
            "wr_* but wr_ready" in 200 {wr_valid wr_lane* wr_kind* wr_crc_ok wr_data*}
            "rd_request, head_credit" in 200 {rd_request head_credit}
            "cmd_* but cmd_ready" in 300 {cmd_valid cmd_op* cmd_context* cmd_argument*}
            "ptp_time" in 300 {ptp_time*}
            "rst_n" in 300 {rst_n}
            "rd_valid, rd_data, head_*" out 200 {rd_valid rd_data* head_valid head_completion_time* head_capture_time* head_length* head_tunnel* head_type* head_loss head_watermark*}
            "wr_ready" out 350 {wr_ready}
            "sts_*" out 300 {sts_valid sts_data*}
            "cmd_ready" out 400 {cmd_ready}
        } {
            set pins {}
            foreach pattern $patterns {
                set pins [concat $pins [get_pins -quiet $bank/$pattern]]
            }
            set worst_part ""
            set path [worst_path max -from $registers -through $pins -to $registers]
            if {$path ne ""} {
                lassign [boundary_arrival $path $bank] crossing crossing_pin
                if {$crossing ne ""} {
                    set worst_slack [get_property $path slack]
                    if {$direction eq "in"} {
                        set worst_part [expr {$crossing - $mean}]
                    } else {
                        set worst_part [expr {$setup_room - $worst_slack - ($crossing - $mean)}]
                    }
                    set worst_pin $crossing_pin
                }
            }
            if {$worst_part eq ""} {
                stop "$bank: no timed path through its $group pins"
            }
            line [format "  %-32s %4s %9s %12s %9s  %s" $group $direction $budget [ps $worst_part] [ps $worst_slack] \
                $worst_pin]
            fact budget $bank $group $direction $budget [ps $worst_part] [ps $worst_slack] $worst_pin
        }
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
