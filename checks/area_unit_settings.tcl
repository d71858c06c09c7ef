# Settings of one unit for the area report: the partition's, with the unit as the top

source [file join [file dirname [file normalize [info script]]] .. flow settings partition.tcl]

set design_name $::env(AREA_UNIT_MODULE)
set parameters $::env(AREA_UNIT_PARAMS)
set blackboxes $macro_names

# Kept registers: the partition's patterns name them under their instance
# (*.o_cfg_req_*); inside the unit they sit at its top, without the prefix
set unit_kept {}
foreach pattern $kept_registers {
    lappend unit_kept $pattern [regsub {^\*\.} $pattern {}]
}
set kept_registers [lsort -unique $unit_kept]

# The SLVT share is judged on the whole partition, never on one unit
set slvt_share_limit 1.0
