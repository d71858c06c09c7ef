# Content digest of one stage's database, from its DEF

source [file join [file dirname [info script]] common.tcl]

set stage $::env(DIGEST_STAGE)
read_db $level_dir/$stage.odb
set def_file [file join $::env(TMPDIR) digest.[pid].def]
write_def $def_file
set digest [lindex [exec sha256sum $def_file] 0]
file delete $def_file

set block [block]
set counts [dict create cells 0 nets [llength [$block getNets]]]
foreach inst [$block getInsts] {
    dict incr counts cells
}
puts "digest $stage $digest cells [dict get $counts cells] nets [dict get $counts nets]"
