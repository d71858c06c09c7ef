# Scan chains of a placed level, traced in the database
#
#   LEVEL=partition DB=build/partition/place.odb openroad -no_init -exit checks/scan_chains.tcl

source [file join [file dirname [info script]] verdicts.tcl]

set level $::env(LEVEL)
array set wanted_chains {partition 4 top 8}


read_db $::env(DB)
set block [ord::get_db_block]

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV)\w*_ASAP7_75t_} [master_of $inst]]
}

# Clock port behind a clock pin, through clock gates and the tree's buffers
proc clock_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [master_of $inst]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst getFirstInput] getNet]
        } else {
            break
        }
    }
    return "?"
}

# Scan inputs and outputs reached from a net through buffers and inverters:
# a scan flop's SI, a lockup latch's D, a partition's scan_in or a scan_out port
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set visited {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $visited [$net getId]]} continue
        dict set visited [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_buffer $inst]} {
                set next [[$inst getFirstOutput] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            } elseif {[string match SDFH* [master_of $inst]] && $pin eq "SI"} {
                lappend found [list flop $iterm]
            } elseif {[string match DLL* [master_of $inst]] && $pin eq "D"} {
                lappend found [list lockup $iterm]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list partition $iterm]
            }
        }
    }
    return $found
}

# A few names behind a message, when there are any
proc some {names} {
    if {[llength $names] == 0} {
        return ""
    }
    return " ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}])"
}

proc count_ports {prefix} {
    global block
    set count 0
    while {[$block findBTerm "$prefix\[$count\]"] ne "NULL"} {
        incr count
    }
    return $count
}

# Number of chains
set chain_count [count_ports scan_in]
set out_count [count_ports scan_out]
expect chains {$chain_count == $wanted_chains($level) && $out_count == $chain_count} \
    "$chain_count scan_in and $out_count scan_out ports, $wanted_chains($level) chains wanted"

# Trace each chain from scan_in[i]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [master_of $inst]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set chain_of {}
set shared {}
set lengths {}
set ends_ok 1
set end_problems {}
set clocks_ok 1
set clock_problems {}
set limit [expr {[llength [$block getInsts]] + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    set problem ""
    set done 0
    while {!$done && [llength $elements] < $limit} {
        if {$net eq "NULL"} {
            set problem "open output after [llength $elements] elements"
            break
        }
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set problem "[llength $loads] scan loads on net [$net getName] after [llength $elements] elements"
            break
        }
        lassign [lindex $loads 0] kind object
        switch $kind {
            port {
                if {[$object getName] ne "scan_out\[$chain\]"} {
                    set problem "reaches [$object getName]"
                }
                set done 1
            }
            flop {
                set inst [$object getInst]
                set name [$inst getName]
                if {[dict exists $chain_of $name]} {
                    lappend shared $name
                    set problem "flop $name is already in chain [dict get $chain_of $name]"
                    break
                }
                dict set chain_of $name $chain
                lappend elements [list flop $inst [clock_of [$inst findITerm CLK]]]
                set net [[$inst findITerm QN] getNet]
            }
            lockup {
                set inst [$object getInst]
                lappend elements [list lockup $inst [clock_of [$inst findITerm CLK]]]
                set net [[$inst findITerm Q] getNet]
            }
            partition {
                set inst [$object getInst]
                regexp {\[(\d+)\]} [[$object getMTerm] getName] -> bit
                if {$bit != $chain % 4} {
                    set problem "enters [$inst getName] at scan_in\[$bit\]"
                    break
                }
                lappend elements [list partition $inst [clock_of [$inst findITerm clk]]]
                set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
            }
        }
    }
    if {!$done && $problem eq ""} {
        set problem "no end within $limit elements"
    }
    set flops [llength [lsearch -all -index 0 $elements flop]]
    set lockups [llength [lsearch -all -index 0 $elements lockup]]
    set partitions [llength [lsearch -all -index 0 $elements partition]]
    set text "scan_in\[$chain\] to scan_out\[$chain\]: $flops flops, $lockups lockup latches, $partitions partitions"
    if {$problem ne ""} {
        append text ", $problem"
    }
    expect chain_$chain {$problem eq ""} $text
    lappend lengths $flops

    # The last element is a lockup latch; every latch takes the clock of the
    # element before it, and a clock changes only behind a latch
    if {[lindex $elements end 0] ne "lockup"} {
        set ends_ok 0
        lappend end_problems $chain
    }
    set previous {}
    foreach element $elements {
        lassign $element kind inst clock
        if {[llength $previous]} {
            lassign $previous previous_kind previous_inst previous_clock
            if {$kind eq "lockup" && $clock ne $previous_clock} {
                set clocks_ok 0
                lappend clock_problems "[$inst getName] on $clock after $previous_clock"
            }
            if {$kind ne "lockup" && $previous_kind ni {lockup partition} && $clock ne $previous_clock} {
                set clocks_ok 0
                lappend clock_problems "[$inst getName] on $clock right after $previous_clock"
            }
        }
        set previous $element
    }
}

expect shared_flops {[llength $shared] == 0} "no flop in two chains[some $shared]"
set unchained {}
foreach name [dict keys $scan_flops] {
    if {![dict exists $chain_of $name]} {
        lappend unchained $name
    }
}
expect unchained_flops {[llength $unchained] == 0} \
    "[dict size $chain_of] of [dict size $scan_flops] scan flops in a chain[some $unchained]"

# Flops that are not scan flops: the top's reset synchronizers, and the spare
# flops (doc/plan.rst, Spare cells), which are off every chain by design
set spare_flops 0
set other_flops {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match SDFH* [master_of $inst]]} continue
    if {[regexp {^(DLL|ICG)} [master_of $inst]] || [[$inst getMaster] isBlock]} continue
    if {[regexp {^spare_g\d{3}_flop_\d+$} [$inst getName]]} {
        incr spare_flops
    } else {
        lappend other_flops [$inst getName]
    }
}
pass spare_flops "$spare_flops spare flops, not scan flops and on no chain"
expect other_flops {[llength $other_flops] == ($level eq "top" ? 4 : 0)} \
    "[llength $other_flops] other flops outside the chains, the top's four reset synchronizer stages only[some $other_flops]"
if {$level eq "partition" && [llength $lengths]} {
    set sorted [lsort -integer $lengths]
    set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    expect balance {$spread <= 1} "chain lengths $lengths (spread $spread, at most 1)"
}
expect end_lockups {$ends_ok} "every chain ends on a lockup latch[some $end_problems]"
expect lockup_clocks {$clocks_ok} "clocks change only behind a lockup latch on the clock before it[some $clock_problems]"

finish "scan chains"
