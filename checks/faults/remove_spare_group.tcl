# Copy of a database with one spare group removed (DB, OUT, GROUP from the environment)

read_db $::env(DB)
set block [ord::get_db_block]
# The tie net first: a dont_touch net keeps its cells
set net [$block findNet $::env(GROUP)_low]
if {$net ne "NULL"} {
    $net setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
    if {[string match $::env(GROUP)_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$net ne "NULL"} {
    odb::dbNet_destroy $net
}
if {!$removed} {
    error "no spare group $::env(GROUP) in $::env(DB)"
}
puts "removed $removed cells of $::env(GROUP)"
write_db $::env(OUT)
