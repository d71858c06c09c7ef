# Parasitics of the routed database for the ECO stage, in a session of its
# own: extraction rewrites the wires' encoding in memory (it drops the
# router's patches), so the database that is repaired and routed again must
# come straight from the file, never from a session that has extracted.

source [file join [file dirname [info script]] common.tcl]

read_db $level_dir/route.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/route.spef
