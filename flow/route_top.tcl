# Top's detailed routing stage: flow/route.tcl, with the outer partitions'
# clock branches guided over the inner partitions (flow/clock_crossings_top.tcl)

source [file join [file dirname [info script]] clock_crossings_top.tcl]
source [file join [file dirname [info script]] route.tcl]
