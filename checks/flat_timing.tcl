# Flat timing of the top with its four partitions, in OpenSTA
#
#   sta -no_init -no_splash -exit -threads 4 checks/flat_timing.tcl
#   with FLAT_MODE and FLAT_CORNER for one session, or FLAT_STEP=summary after the sessions

foreach {name value} {BUILD_DIR build FLOW_HOME /opt/orfs/flow} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set build_dir $::env(BUILD_DIR)
set flat_dir [setting FLAT_DIR $build_dir/flat]
set partition_netlist [setting FLAT_PARTITION_NETLIST $build_dir/partition/final.v]
set partition_spef [setting FLAT_PARTITION_SPEF $build_dir/partition/final.spef]
set top_netlist [setting FLAT_TOP_NETLIST $build_dir/top/final.v]
set top_spef [setting FLAT_TOP_SPEF $build_dir/top/final.spef]
set instances {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
set spef_instances [setting FLAT_SPEF_INSTANCES $instances]
set skip_top_spef [expr {[setting FLAT_SKIP_TOP_SPEF 0] ne "0"}]
set top_report [setting FLAT_TOP_REPORT $build_dir/signoff/tracking_engine/report.json]
set partition_report [setting FLAT_PARTITION_REPORT $build_dir/signoff/tracking_partition/report.json]
set sessions {func ss func ff scan_shift ss scan_shift ff}
set signoff_helper /opt/signoff/sdc.tcl
set project_dir [file dirname [file dirname [file normalize [info script]]]]

set failures {}

proc say {text} {
    puts "flat: $text"
    flush stdout
}

proc fail {text} {
    lappend ::failures $text
    say "FAIL $text"
}

# Summary of the four sessions
if {[setting FLAT_STEP session] eq "summary"} {
    # Failures are listed once, at the end of the summary
    proc fail {text} {
        lappend ::failures $text
    }

    # A slack from the figures of a level's sign-off report, in ps (the report gives ns)
    proc level_slack {file key} {
        if {![file exists $file]} {
            return "no report"
        }
        set handle [open $file r]
        set text [read $handle]
        close $handle
        if {![regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)\\s*\[,\}\]" $text -> value]} {
            return "not in report"
        }
        return [format %.1f [expr {$value * 1000.0}]]
    }

    proc level_verdict {file} {
        if {![file exists $file]} {
            return "absent"
        }
        set handle [open $file r]
        set text [read $handle]
        close $handle
        if {![regexp {"verdict":\s*"([A-Z]+)"} $text -> verdict]} {
            return "unreadable"
        }
        return $verdict
    }

    set rows {}
    set comparison {}
    set session_results [dict create]
    set all_pass 1
    set notes {}
    set design_files {}
    set sdc_files {}
    foreach {mode corner} $sessions {
        set session_dir $flat_dir/$mode.$corner
        set label "$mode $corner"
        set result {}
        set log_lines {}

        # Exit status and log of the session
        if {![file exists $session_dir/status]} {
            fail "$label: the session did not run ($session_dir/status missing)"
            lappend rows [list $mode $corner - - - - - - "not run"]
            continue
        }
        set handle [open $session_dir/status r]
        set status [string trim [read $handle]]
        close $handle
        if {[file exists $session_dir/session.log]} {
            set handle [open $session_dir/session.log r]
            set log_lines [split [read $handle] \n]
            close $handle
        } else {
            fail "$label: no session log"
        }
        set line_number 0
        set unparsed 0
        foreach line $log_lines {
            incr line_number
            if {$line eq "" || [string match "flat: *" $line]} {
                continue
            }
            incr unparsed
            if {$unparsed <= 5} {
                fail "$label: unparsed line $line_number of session.log: [string range $line 0 160]"
            }
        }
        if {$unparsed > 5} {
            fail "$label: [expr {$unparsed - 5}] more unparsed lines in session.log"
        }

        # Figures the session wrote
        if {![file exists $session_dir/result.txt]} {
            fail "$label: no result.txt"
            lappend rows [list $mode $corner - - - - - - "no result"]
            continue
        }
        set handle [open $session_dir/result.txt r]
        foreach line [split [read $handle] \n] {
            if {[llength $line] < 2} {
                continue
            }
            set key [lindex $line 0]
            if {$key in {failure note}} {
                dict lappend result $key [lindex $line 1]
            } else {
                dict set result $key [lrange $line 1 end]
            }
        }
        close $handle
        if {![dict exists $result verdict]} {
            fail "$label: result.txt has no verdict"
            dict set result verdict fail
        }
        set verdict [lindex [dict get $result verdict] 0]
        if {$verdict ne "pass"} {
            set all_pass 0
        }
        if {($verdict eq "fail") != ($status ne "0")} {
            fail "$label: the session exited with status $status on a verdict of $verdict"
        }
        if {[dict exists $result failure]} {
            foreach text [dict get $result failure] {
                fail "$label: $text"
            }
        }
        foreach role {partition_netlist partition_spef top_netlist top_spef} {
            set key file_$role
            set seen [expr {[dict exists $result $key] ? [dict get $result $key] : [list "not read"]}]
            if {![dict exists $design_files $role]} {
                dict set design_files $role $seen
            } elseif {[dict get $design_files $role] ne $seen} {
                fail "$label: $role differs from the first session's: $seen"
            }
        }
        if {[dict exists $result file_sdc]} {
            set seen [dict get $result file_sdc]
            if {![dict exists $sdc_files $mode]} {
                dict set sdc_files $mode $seen
            } elseif {[dict get $sdc_files $mode] ne $seen} {
                fail "$label: the $mode SDC differs from the other corner's: $seen"
            }
        }
        if {[dict exists $result note]} {
            foreach text [dict get $result note] {
                lappend notes "$label: $text"
            }
        }

        dict set session_results $label $result
        set figures {}
        foreach key {setup_wns setup_tns setup_violations hold_wns hold_tns hold_violations} {
            lappend figures [expr {[dict exists $result $key] ? [lindex [dict get $result $key] 0] : "-"}]
        }
        lappend rows [list $mode $corner {*}$figures $verdict]

        # Flat worst slack by where the endpoint sits, against each level alone
        set tag [string toupper $corner]
        foreach side {setup hold} {
            set top_flat [expr {[dict exists $result ${side}_wns_top] ? [lindex [dict get $result ${side}_wns_top] 0] : "-"}]
            set partition_flat [expr {[dict exists $result ${side}_wns_partitions] ? [lindex [dict get $result ${side}_wns_partitions] 0] : "-"}]
            lappend comparison [list $mode $corner $side $top_flat \
                [level_slack $top_report ${side}_slack_${mode}_${tag}_ns] $partition_flat \
                [level_slack $partition_report ${side}_slack_${mode}_${tag}_ns]]
        }
    }

    # The comparison with each level alone is part of the result, so a level's
    # report that is absent, or lacks a figure, fails the check
    foreach {level file} [list top $top_report partition $partition_report] {
        set verdict [level_verdict $file]
        if {$verdict in {absent unreadable}} {
            fail "comparison: the $level report $file is $verdict"
        }
    }
    foreach row $comparison {
        foreach {level column} {top 4 partition 6} {
            set value [lindex $row $column]
            if {![string is double -strict $value]} {
                fail "comparison: [join [lrange $row 0 2] " "] has no $level figure ($value)"
            }
        }
    }

    # Tables
    set lines {}
    lappend lines "Flat timing of tracking_engine with every partition placed as its netlist and parasitics"
    lappend lines ""
    lappend lines "Inputs (path, bytes, modified)"
    foreach {role label} {partition_netlist "partition netlist" partition_spef "partition SPEF"
                          top_netlist "top netlist" top_spef "top SPEF"} {
        set seen [expr {[dict exists $design_files $role] ? [dict get $design_files $role] : [list "no session"]}]
        if {$role eq "top_spef" && $skip_top_spef} {
            set seen [list "skipped by FLAT_SKIP_TOP_SPEF, so no pass"]
        }
        lappend lines [format "  %-18s %s" $label [join $seen "  "]]
    }
    lappend lines "  partition SPEF read for $spef_instances"
    foreach mode {func scan_shift} {
        if {[dict exists $sdc_files $mode]} {
            lappend lines [format "  %-18s %s" "$mode SDC" [join [dict get $sdc_files $mode] "  "]]
        }
    }
    lappend lines ""
    lappend lines "Slack in ps. Violations count endpoints with negative slack."
    lappend lines ""
    set format "%-11s %-6s %10s %11s %6s %10s %11s %6s  %s"
    lappend lines [format $format Mode Corner "Setup WNS" "Setup TNS" Viol "Hold WNS" "Hold TNS" Viol Result]
    foreach row $rows {
        lappend lines [format $format {*}$row]
    }
    lappend lines ""
    lappend lines "Worst slack by endpoint location, flat against each level alone (ps)"
    lappend lines "  top report        $top_report ([level_verdict $top_report])"
    lappend lines "  partition report  $partition_report ([level_verdict $partition_report])"
    lappend lines ""
    set format "%-11s %-6s %-6s %10s %14s %16s %16s"
    lappend lines [format $format Mode Corner Check "Top flat" "Top alone" "Partitions flat" "Partition alone"]
    foreach row $comparison {
        lappend lines [format $format {*}$row]
    }

    # Clock insertion delay and the boundary paths, from the func sessions
    foreach corner {ss ff} {
        set label "func $corner"
        if {![dict exists $session_results $label]} continue
        set result [dict get $session_results $label]
        lappend lines ""
        lappend lines "Clock insertion delay of clk at the registers, func $corner (ps)"
        set format "%-14s %9s %8s %8s %8s %8s %9s"
        lappend lines [format $format Registers Count Mean Min Max Spread "Clock pin"]
        set found 0
        foreach place {top u_partition_0 u_partition_1 u_partition_2 u_partition_3 all} {
            if {![dict exists $result clock_$place]} {
                fail "$label: no clock insertion figures for $place"
                continue
            }
            lassign [dict get $result clock_$place] count mean low high
            set pin_arrival [expr {[dict exists $result clock_pin_$place] ? [dict get $result clock_pin_$place] : ""}]
            lappend lines [format $format $place $count $mean $low $high [format %.1f [expr {$high - $low}]] $pin_arrival]
            incr found
        }
        lappend lines ""
        lappend lines "Worst setup path through each boundary, func $corner (ps): the launch side runs from the"
        lappend lines "launching clock pin to the partition pin, the capture side on to the capturing data pin."
        lappend lines "Pin is the first cell pin inside the partition for an input, the last for an output."
        set format "%-14s %-6s %8s %8s %8s %8s  %s"
        lappend lines [format $format Placement Pins Slack Launch Capture Budget "Pin"]
        foreach instance {u_partition_0 u_partition_1 u_partition_2 u_partition_3} {
            foreach {group budget} {s_in {capture 640} s_out {launch 400} o_in {capture 560} o_out {launch 560}} {
                set key boundary_$instance.$group
                if {![dict exists $result $key]} {
                    fail "$label: no boundary path for $instance $group"
                    continue
                }
                if {[dict get $result $key] eq "open"} {
                    lappend lines [format $format $instance $group - - - - "open or tied at the top"]
                    continue
                }
                lassign [dict get $result $key] slack launch capture pin
                lassign $budget side limit
                set used [expr {$side eq "launch" ? $launch : $capture}]
                set mark [expr {$used > $limit ? " over its budget" : ""}]
                lappend lines [format $format $instance $group $slack $launch $capture "$side $limit" "$pin$mark"]
            }
        }
    }

    if {[llength $notes]} {
        lappend lines ""
        lappend lines "Notes"
        foreach text $notes {
            lappend lines "  $text"
        }
    }
    lappend lines ""
    if {[llength $failures]} {
        lappend lines "Failures"
        foreach text $failures {
            lappend lines "  $text"
        }
        lappend lines ""
        lappend lines "FLAT TIMING FAIL"
    } elseif {!$all_pass} {
        lappend lines "FLAT TIMING NOT A PASS: the top's parasitics were skipped"
    } else {
        lappend lines "FLAT TIMING PASS"
    }

    file mkdir $flat_dir
    set handle [open $flat_dir/summary.txt w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    exit [expr {[llength $failures] || !$all_pass ? 1 : 0}]
}

# One session: a mode at one corner
set mode [setting FLAT_MODE ""]
set corner [setting FLAT_CORNER ""]
if {$mode ni {func scan_shift} || $corner ni {ss ff}} {
    say "FAIL FLAT_MODE must be func or scan_shift and FLAT_CORNER ss or ff (got '$mode' '$corner')"
    exit 1
}
set session_dir $flat_dir/$mode.$corner
file mkdir $session_dir
set sdc_file $project_dir/constraints/tracking_engine.$mode.sdc
set results {}
set notes {}

proc result {key args} {
    lappend ::results [list $key {*}$args]
}

proc finish {} {
    global failures results skip_top_spef session_dir notes
    if {[llength $failures]} {
        set verdict fail
    } elseif {$skip_top_spef} {
        set verdict incomplete
    } else {
        set verdict pass
    }
    set handle [open $session_dir/result.txt w]
    foreach line $results {
        puts $handle $line
    }
    foreach text $notes {
        puts $handle [list note $text]
    }
    foreach text $failures {
        puts $handle [list failure $text]
    }
    puts $handle [list verdict $verdict]
    close $handle
    say "result $verdict"
    exit [expr {$verdict eq "fail" ? 1 : 0}]
}

# Run a tool step and judge every line it prints. Each pattern that a line
# may match comes with the check that makes it harmless.
proc step {name command} {
    sta::redirect_string_begin
    set code [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        say "$name: $line"
        if {![accepted $line]} {
            fail "$name: unexpected tool output: $line"
        }
    }
    if {$code} {
        fail "$name: tool error: $message"
        finish
    }
    return $message
}

proc accepted {line} {
    global instances
    # Physical-only cells have no timing view and become empty black boxes
    if {[regexp {^Warning 198: .* module (\S+) not found\. Creating black box for \S+\.$} $line -> cell]} {
        return [regexp {^(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(R|L|SL)$} $cell]
    }
    # A partition port that the top leaves open has no outside net for its parasitics
    if {[regexp {^Warning 1655: .* line \d+, (\S+) not connected to net (\S+)/(\S+)\.$} $line -> port instance inside]} {
        if {$port ne $inside || $instance ni $instances} {
            return 0
        }
        set pin [get_pins -quiet $instance/$port]
        return [expr {$pin eq "" || [$pin net] eq "NULL"}]
    }
    return 0
}

proc loads {pin} {
    set count 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr count
            }
        }
        $edges finish
    }
    return $count
}

proc find_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
        if {$pin ne ""} {
            set pin [sta::get_port_pin_error port $pin]
        }
    }
    return $pin
}

proc place_of {name} {
    if {[regexp {^(u_partition_\d+)/} $name -> instance]} {
        return $instance
    }
    return top
}

result mode $mode
result corner $corner

# Inputs
source $project_dir/flow/settings/kit.tcl
set liberty [concat [cell_libs $corner] $macro_libs]
set inputs [concat $liberty [list $partition_netlist $partition_spef $top_netlist $sdc_file $signoff_helper]]
if {$skip_top_spef} {
    lappend notes "the top SPEF was skipped (FLAT_SKIP_TOP_SPEF), so the top's own nets carry no parasitics and the result is no pass"
} else {
    lappend inputs $top_spef
}
foreach file $inputs {
    if {![file exists $file]} {
        fail "missing file $file"
    }
}
foreach instance $spef_instances {
    if {$instance ni $instances} {
        fail "FLAT_SPEF_INSTANCES names $instance, which is no partition instance"
    }
}
foreach instance $instances {
    if {$instance ni $spef_instances} {
        lappend notes "no parasitics read for $instance"
    }
}
if {[llength $failures]} {
    finish
}

# What this session reads, so that the summary can show that all four read the same
set design_files [list partition_netlist $partition_netlist partition_spef $partition_spef top_netlist $top_netlist \
    sdc $sdc_file]
if {!$skip_top_spef} {
    lappend design_files top_spef $top_spef
}
foreach {role file} $design_files {
    result file_$role $file [file size $file] [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}]
}
result spef_instances {*}$spef_instances

# The kit's SIMPLE views carry timing groups on output ports, which the timer ignores
suppress_msg 1212
set start [clock seconds]

# Libraries and netlists
step liberty {
    foreach lib $liberty {
        read_liberty $lib
    }
}
step netlist {
    read_verilog $partition_netlist
    read_verilog $top_netlist
    link_design tracking_engine
}
foreach instance $instances {
    if {[get_cells -quiet $instance] eq ""} {
        fail "the top netlist has no instance $instance"
    }
}
if {[llength $failures]} {
    finish
}
say "linked after [expr {[clock seconds] - $start}] s"

# Parasitics
# The check runs in OpenSTA rather than OpenROAD, because only OpenSTA's own
# network lets read_spef -path join a partition's share of a boundary net to
# the top's share. The top is read first, since reading it replaces the whole
# network of every net it names, partition shares included.
if {!$skip_top_spef} {
    step top_spef [list read_spef $top_spef]
}
foreach instance $spef_instances {
    step spef_$instance [list read_spef -path $instance $partition_spef]
}
say "parasitics read after [expr {[clock seconds] - $start}] s"

# Every driver with a load must be annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open $session_dir/annotation.rpt w]
puts -nonewline $handle $annotation
close $handle

# Without the top's parasitics, a net that reaches the top level cannot be
# complete, so only nets that stay inside one partition are judged.
set section ""
set listed {unannotated 0 partial 0}
set found {unannotated -1 partial -1}
set bare_drivers 0
set missing {}
set common ""
set excused 0
set driver ""
foreach line [split $annotation \n] {
    set touched {}
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section unannotated
        dict set found unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        dict set found partial $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        dict incr listed unannotated
        set pin [find_pin $name]
        if {$pin eq ""} {
            fail "annotation report names $name, which the design does not hold"
        } elseif {[loads $pin] == 0} {
            incr bare_drivers
        } elseif {$skip_top_spef && [place_of $name] eq "top"} {
            incr excused
        } else {
            lappend missing $name
            set touched [list [place_of $name]]
        }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
        dict incr listed partial
    } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
        set touched [lsort -unique [list [place_of $driver] [place_of $load]]]
        if {$skip_top_spef && ([llength $touched] > 1 || $touched eq "top")} {
            incr excused
            set touched {}
        } else {
            lappend missing "$driver to $load"
        }
    } elseif {[string trim $line] ne ""} {
        fail "unparsed line of the annotation report: $line"
    }

    # The places that every missing entry touches
    if {[llength $touched]} {
        if {[llength $missing] == 1} {
            set common $touched
        } else {
            set kept {}
            foreach place $common {
                if {$place in $touched} {
                    lappend kept $place
                }
            }
            set common $kept
        }
    }
}
foreach kind {unannotated partial} {
    if {[dict get $found $kind] != [dict get $listed $kind]} {
        fail "annotation report: $kind count [dict get $found $kind] against [dict get $listed $kind] listed"
    }
}
result unannotated_loaded [llength $missing]
result unannotated_common {*}$common
result unannotated_without_load $bare_drivers
if {$skip_top_spef} {
    result unannotated_excused $excused
}
if {[llength $missing]} {
    fail "[llength $missing] loaded drivers or loads without parasitics, first [lrange $missing 0 4] (annotation.rpt)"
    finish
}
say "annotation: $bare_drivers unannotated drivers have no load, [llength $missing] loaded ones are missing"

# Constraints of the mode, with the clock tree as built
# The parasitics are read once, ahead of the SDC. That is right only while the
# SDC sets its loads before its first at_mean_arrival, because the timer keeps
# each net's reduced model from the first arrival on.
# Note that the port budgets count from a mean over every register of the
# flat design, memories included (the helper finds macros only in OpenROAD),
# and not over the top's own registers as in the top's sign-off.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
step helper [list source $signoff_helper]
step sdc [list read_sdc $sdc_file]
step clocks {
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
}

# The top's constraints see no memory, so the partitions' 10% memory derate is
# set here as in the partition's own constraints.
step derate {
    set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late 1.10 -cell_delay $memories
}
say "constrained after [expr {[clock seconds] - $start}] s"

# Slack, totals and violating endpoints
foreach {side check} {max setup min hold} {
    set worst [step ${check}_wns [list sta::worst_slack -$side]]
    set total [step ${check}_tns [list sta::total_negative_slack -$side]]
    set violations [step ${check}_count [list sta::endpoint_violation_count $side]]
    if {abs($worst) > 1e20} {
        fail "no $check paths were found"
        continue
    }
    result ${check}_wns [format %.1f $worst]
    result ${check}_tns [format %.1f $total]
    result ${check}_violations $violations
    if {$worst < 0} {
        fail [format "%s WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $check $worst $total $violations]
    }

    # Worst slack inside the partitions and in the top's own logic
    set ends [step ${check}_ends [list sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]]
    set worst_by_place {}
    foreach end $ends {
        set place [expr {[place_of [get_full_name [$end pin]]] eq "top" ? "top" : "partitions"}]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $worst_by_place $place] || $slack < [dict get $worst_by_place $place]} {
            dict set worst_by_place $place $slack
        }
    }
    foreach place {top partitions} {
        if {[dict exists $worst_by_place $place]} {
            result ${check}_wns_$place [format %.1f [dict get $worst_by_place $place]]
        }
    }
    result ${check}_endpoints [llength $ends]

    # The report writes to its own file, so it runs outside the output capture
    if {[catch {report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $session_dir/${check}_paths.rpt} message]} {
        fail "${check}_paths: tool error: $message"
        finish
    }
    say [format "%s WNS %.1f ps, TNS %.1f ps, %d violating endpoints of %d" $check $worst $total $violations [llength $ends]]
}

# Clock insertion delay and skew over the registers of both levels together
if {$mode eq "func"} {
    set arrivals [dict create]
    set pins [step clock_pins {all_registers -clock [get_clocks clk] -clock_pins}]
    foreach pin $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
            fail "no clock arrival at [get_full_name $pin]"
            continue
        }
        dict lappend arrivals [place_of [get_full_name $pin]] [sta::time_sta_ui [$path arrival]]
    }
    # A partition's clock pin is hierarchical, so its arrival is read at the
    # first cell pin that the pin's net reaches inside
    foreach instance $instances {
        set loads [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]]
        set arrival ""
        foreach load $loads {
            if {![string match $instance/* [get_full_name $load]] || [get_property $load direction] ne "input"} continue
            set path [sta::vertex_worst_arrival_path_rf [lindex [$load vertices] 0] rise max]
            if {$path ne "NULL"} {
                set arrival [sta::time_sta_ui [$path arrival]]
                break
            }
        }
        if {$arrival eq ""} {
            fail "no clock arrival behind $instance/clk"
        } else {
            result clock_pin_$instance [format %.1f $arrival]
        }
    }
    set everything {}
    foreach place [lsort [dict keys $arrivals]] {
        set times [dict get $arrivals $place]
        lappend everything {*}$times
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        result clock_$place [llength $times] [format %.1f $mean] \
            [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [tcl::mathfunc::max {*}$times]]
    }
    if {[llength $everything]} {
        set low [tcl::mathfunc::min {*}$everything]
        set high [tcl::mathfunc::max {*}$everything]
        result clock_all [llength $everything] [format %.1f [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]] \
            [format %.1f $low] [format %.1f $high]
        say [format "clock insertion delay at %d registers: %.1f to %.1f ps, skew %.1f ps" \
            [llength $everything] $low $high [expr {$high - $low}]]
    } else {
        fail "clk reaches no register"
    }
}

# Worst setup path through each boundary of each placement, split at the
# partition pin: launch register to the pin, and the pin to the capturing
# register's data input
if {$mode eq "func"} {
    foreach instance $instances {
        foreach {group pattern direction} {s_in s_* input s_out s_* output o_in o_* input o_out o_* output} {
            set pins [get_pins -quiet -filter "direction == $direction" $instance/$pattern]
            if {![llength $pins]} {
                fail "$instance has no $direction pins $pattern"
                continue
            }
            set ends [step boundary_$group [list find_timing_paths -through $pins -path_delay max \
                -group_path_count 1 -endpoint_path_count 1]]
            if {![llength $ends]} {
                # An outer placement's outer-side pins are left open or tied at the top
                set connected 0
                foreach pin $pins {
                    set net [$pin net]
                    if {$net eq "NULL" || $net eq ""} continue
                    foreach other [get_pins -quiet -of_objects $net] {
                        if {$other eq $pin} continue
                        set other_name [get_full_name $other]
                        set cell [expr {[string first / $other_name] > 0 ? [get_cells -quiet [file dirname $other_name]] : ""}]
                        if {$cell eq "" || ![string match TIE* [get_property $cell ref_name]]} {
                            set connected 1
                        }
                    }
                }
                if {$connected} {
                    fail "no path through the $group pins of $instance"
                } else {
                    result boundary_$instance.$group open
                }
                continue
            }
            set end [lindex $ends 0]
            set points [get_property $end points]
            set last [get_property [lindex $points end] arrival]

            # Points without a pin (the clock's source) are passed over
            set pinned {}
            foreach point $points {
                set point_pin [get_property $point pin]
                if {$point_pin ne "" && $point_pin ne "NULL"} {
                    lappend pinned [list $point [get_full_name $point_pin]]
                }
            }
            # Launch at the launching register's clock pin, or at the port
            lassign [lindex $pinned 0] first_point first_name
            set launch [get_property $first_point arrival]
            foreach entry $pinned {
                lassign $entry point name
                if {[string match */CLK $name]} {
                    set launch [get_property $point arrival]
                    break
                }
            }

            # The partition pin lies between the last point on one side and
            # the first on the other: an input is timed at the first point
            # inside, an output at the last point inside
            set crossing ""
            set was_outside 0
            set was_inside 0
            foreach entry $pinned {
                lassign $entry point name
                set inside [string match $instance/* $name]
                if {$direction eq "input" && $inside && $was_outside} {
                    set crossing $name
                    set at [get_property $point arrival]
                    break
                }
                if {$direction eq "output" && !$inside && $was_inside} {
                    break
                }
                if {$direction eq "output" && $inside} {
                    set crossing $name
                    set at [get_property $point arrival]
                }
                if {$inside} {
                    set was_inside 1
                } else {
                    set was_outside 1
                }
            }
            if {$crossing eq ""} {
                fail "the worst path through the $group pins of $instance does not cross them"
                continue
            }
            result boundary_$instance.$group [format %.1f [get_property $end slack]] \
                [format %.1f [expr {$at - $launch}]] [format %.1f [expr {$last - $at}]] $crossing
        }
    }
}

say "timed after [expr {[clock seconds] - $start}] s"
result seconds [expr {[clock seconds] - $start}]
finish
