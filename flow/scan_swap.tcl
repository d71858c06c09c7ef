# Scan flops in place of the plain flops, ahead of core sizing

# Reset synchronizer stages stay plain flops, because sign-off's crossing
# check fails a synchronizer whose first stage also takes shift data.
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set synchronizers {}
foreach file [glob -nocomplain [file join $rtl_dir *.sv]] {
    set handle [open $file r]
    set text [read $handle]
    close $handle
    foreach {match name} [regexp -all -inline {\mreset_synchronizer\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
        lappend synchronizers $name
    }
}

proc in_synchronizer {name} {
    global synchronizers
    foreach prefix $synchronizers {
        if {[string first "$prefix." $name] == 0 || [string first ".$prefix." $name] >= 0} {
            return 1
        }
    }
    return 0
}

set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx\d+_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} continue
    set name [$inst getName]
    if {[in_synchronizer $name]} {
        lappend kept $name
        continue
    }
    # swapMaster refuses a master with other pins, so the flop is created
    # again under its own name on the same D, CLK and QN nets
    set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [block] $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set handle [open $report_dir/scan_swap.txt w]
puts $handle "scan flops        $swapped"
puts $handle "plain flops kept  [llength $kept] (reset synchronizers)"
foreach name $kept {
    puts $handle "  $name"
}
close $handle
puts "scan swap: $swapped flops, [llength $kept] synchronizer flops kept"
