# Scan chains stitched by location after global placement

set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster $port_buffer]
# Ten rows a strip makes the hops between neighbours shortest at the
# partition's flop density (about 0.4 per um2)
set strip_pitch [dbu 2.7]
set new_nets 0

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV)\w*_ASAP7_75t_} [[$inst getMaster] getName]]
}

proc new_net {} {
    global new_nets
    incr new_nets
    return [odb::dbNet_create [block] scan_net_$new_nets]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net]
    }
    return [$iterm getNet]
}

# Put a new cell at a point, pulled inside the core; legalization follows in the place stage
proc place_near {inst x y} {
    set core [[block] getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_of {net} {
    global clock_cache
    set start [$net getName]
    if {[info exists clock_cache($start)]} {
        return $clock_cache($start)
    }
    set clock ""
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set clock [$bterm getName]
            }
        }
        if {$clock ne ""} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst getFirstInput] getNet]
        } else {
            break
        }
    }
    if {$clock eq ""} {
        error "no clock port found behind net $start"
    }
    set clock_cache($start) $clock
    return $clock
}

# Loads reached from a net through buffers and inverters
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set next [[$inst getFirstOutput] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Split a list into parts whose sizes differ by one at most
proc split_even {items parts} {
    set result {}
    set count [llength $items]
    set first 0
    for {set part 0} {$part < $parts} {incr part} {
        set last [expr {($part + 1) * $count / $parts}]
        lappend result [lrange $items $first [expr {$last - 1}]]
        set first $last
    }
    return $result
}

# Order flops {inst x y} in horizontal strips, alternating direction, from
# the corner nearest the entry. An even number of strips brings the chain
# back to the side it entered from.
proc serpentine {flops entry_x entry_y} {
    global strip_pitch
    if {[llength $flops] < 2} {
        return $flops
    }
    set by_y [lsort -integer -index 2 $flops]
    set low [lindex $by_y 0 2]
    set high [lindex $by_y end 2]
    set strips [expr {max(2, 2 * int(round(($high - $low) / (2.0 * $strip_pitch))))}]
    set strips [expr {min($strips, [llength $flops])}]
    set groups [split_even $by_y $strips]
    if {$entry_y > ($low + $high) / 2} {
        set groups [lreverse $groups]
    }
    set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set westward [expr {$entry_x > [lindex $xs [expr {[llength $xs] / 2}]]}]
    set ordered {}
    foreach group $groups {
        set row [lsort -integer -index 1 $group]
        if {$westward} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
        set westward [expr {!$westward}]
    }
    return $ordered
}

# Chains and their inputs
set chain_count 0
while {[[block] findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0} {
    error "the level has no scan_in ports"
}

# Partitions already on a chain, in shift order, and the net that leaves the last one
array set chain_partitions {}
array set chain_outputs {}
set hop_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set hop_buffers {}
array set chain_source {}
array set chain_entry {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [[block] findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set chain_partitions($chain) {}
    set chain_outputs($chain) {}
    set chain_entry($chain) [center [lindex [$bterm getBPins] 0]]
    while {1} {
        set next ""
        foreach iterm [loads_through_buffers $net] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
                set next [list $inst $bit]
            }
        }
        if {$next eq ""} break
        lassign $next inst bit
        lappend chain_partitions($chain) $inst
        set out [$inst findITerm "scan_out\[$bit\]"]
        lappend chain_outputs($chain) $out
        set chain_entry($chain) [center $out]
        set net [$out getNet]
        if {$net eq "NULL"} {
            set net [new_net]
            $out connect $net
        }
    }
    # The hop from one partition to the next crosses the inner partition,
    # where the top can place no buffer: drive it from the channel with a
    # strong buffer beside the chain end
    foreach out [lrange $chain_outputs($chain) 0 end-1] {
        set hop_net [$out getNet]
        set buffer [odb::dbInst_create [block] $hop_master scan_hop_buffer_[llength $hop_buffers]]
        lappend hop_buffers $buffer
        set driven [new_net]
        $out disconnect
        $out connect $driven
        [$buffer getFirstInput] connect $driven
        [$buffer findITerm Y] connect $hop_net
        place_near $buffer {*}[center $out]
    }
    if {[llength $chain_partitions($chain)] == 0} {
        # A plain input: buffer it, as every switching port is
        set buffer [odb::dbInst_create [block] $buffer_master scan_in_buffer_$chain]
        [$buffer getFirstInput] connect $net
        set net [output_net $buffer Y]
        place_near $buffer {*}$chain_entry($chain)
    }
    set chain_source($chain) $net
}

# Scan flops by clock. At the top, a chain takes the top's own flops after
# its partitions, one clock after the other.
set flops_by_clock {}
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_of [[$inst findITerm CLK] getNet]]
    dict lappend flops_by_clock $clock [list $inst {*}[center $inst]]
}

set partition_clock ""
foreach chain [array names chain_partitions] {
    foreach inst $chain_partitions($chain) {
        set partition_clock [clock_of [[$inst findITerm clk] getNet]]
    }
}
set clocks [lsort [dict keys $flops_by_clock]]
if {$partition_clock in $clocks} {
    set clocks [concat [list $partition_clock] [lsearch -all -inline -not -exact $clocks $partition_clock]]
}

# Bands from south to north, one for each chain, in the order of the chains' entries
set chains_by_entry [lsort -real -index 1 [lmap chain [lsort -integer [array names chain_entry]] {
    list $chain [lindex $chain_entry($chain) 1]
}]]
array set chain_flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set chain_flops($chain) {}
}
foreach clock $clocks {
    set bands [split_even [lsort -integer -index 2 [dict get $flops_by_clock $clock]] $chain_count]
    foreach band $bands entry $chains_by_entry {
        lappend chain_flops([lindex $entry 0]) [list $clock $band]
    }
}

# Stitch, with a lockup latch wherever the clock changes and at the end.
# A partition's chain already ends on a latch of its own.
set lockups 0
proc add_lockup {chain net clock x y} {
    global lockup_master lockups
    set lockup [odb::dbInst_create [block] $lockup_master scan_lockup_${chain}_$lockups]
    incr lockups
    [$lockup findITerm D] connect $net
    [$lockup findITerm CLK] connect [[[block] findBTerm $clock] getNet]
    place_near $lockup $x $y
    return $lockup
}

array set chain_elements {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set elements {}
    set net $chain_source($chain)
    lassign $chain_entry($chain) x y
    set previous_clock ""
    foreach inst $chain_partitions($chain) {
        lappend elements [list partition $inst $partition_clock]
        set previous_clock $partition_clock
    }
    set after_partition [expr {[llength $elements] > 0}]
    foreach group $chain_flops($chain) {
        lassign $group clock band
        foreach flop [serpentine $band $x $y] {
            lassign $flop inst flop_x flop_y
            if {$previous_clock ne "" && $clock ne $previous_clock && !$after_partition} {
                set lockup [add_lockup $chain $net $previous_clock [expr {($x + $flop_x) / 2}] [expr {($y + $flop_y) / 2}]]
                lappend elements [list lockup $lockup $previous_clock]
                set net [output_net $lockup Q]
            }
            [$inst findITerm SI] connect $net
            set net [output_net $inst QN]
            lappend elements [list flop $inst $clock]
            set previous_clock $clock
            set after_partition 0
            set x $flop_x
            set y $flop_y
        }
    }

    # Lockup latch and port buffer at scan_out, in place of its tie cell
    set bterm [[block] findBTerm "scan_out\[$chain\]"]
    lassign [center [lindex [$bterm getBPins] 0]] port_x port_y
    set lockup [add_lockup $chain $net $previous_clock $port_x $port_y]
    lappend elements [list lockup $lockup $previous_clock]
    set port_net [$bterm getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL"} {
        set driver_inst [$driver getInst]
        if {![string match TIE* [[$driver_inst getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$driver_inst getName], not a tie cell"
        }
        odb::dbInst_destroy $driver_inst
    }
    set buffer [odb::dbInst_create [block] $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm Y] connect $port_net
    [$buffer getFirstInput] connect [output_net $lockup Q]
    place_near $buffer $port_x $port_y
    set chain_elements($chain) $elements
}

# Chain list for the shift simulation, with names as the Verilog netlist spells them
set handle [open $level_dir/scan_chains.tsv w]
puts $handle [join {chain position instance master clock} \t]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach element $chain_elements($chain) {
        lassign $element kind inst clock
        set name [string map {\\ {}} [$inst getName]]
        puts $handle [join [list $chain $position $name [[$inst getMaster] getName] $clock] \t]
        incr position
    }
}
close $handle

# Summary
set handle [open $report_dir/scan_chains.txt w]
puts $handle [format "%-6s %8s %8s %11s" chain flops lockups partitions]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set counts [dict create flop 0 lockup 0 partition 0]
    foreach element $chain_elements($chain) {
        dict incr counts [lindex $element 0]
    }
    puts $handle [format "%-6d %8d %8d %11d" $chain [dict get $counts flop] [dict get $counts lockup] [dict get $counts partition]]
    lappend lengths [dict get $counts flop]
}
set lengths [lsort -integer $lengths]
puts $handle [format "own flops per chain: %d to %d (spread %d)" [lindex $lengths 0] [lindex $lengths end] \
    [expr {[lindex $lengths end] - [lindex $lengths 0]}]]
close $handle
puts "scan stitch: $chain_count chains, [tcl::mathop::+ {*}$lengths] flops, $lockups lockup latches"
