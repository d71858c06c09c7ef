# Verdict lines shared by the layout, bus plan, floorplan and scan chain checks

set failures 0

proc pass {item text} {
    puts "PASS $item: $text"
}

proc fail {item text} {
    global failures
    puts "FAIL $item: $text"
    incr failures
}

proc expect {item condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $item $text
    } else {
        fail $item $text
    }
}

# An item that could not be judged fails the check
proc not_judged {item text} {
    fail $item "not judged, $text"
}

# The first few of a list, for the end of a message
proc listed {items} {
    if {[llength $items] == 0} {
        return ""
    }
    set shown [lrange $items 0 5]
    if {[llength $items] > 6} {
        lappend shown "[expr {[llength $items] - 6}] more"
    }
    return ": [join $shown {, }]"
}

proc finish {check} {
    global failures
    if {$failures} {
        puts "$check: $failures failed"
        exit 1
    }
    puts "$check: all passed"
    exit 0
}
