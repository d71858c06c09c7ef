# Copy of a database with one ordinary register's clock pin cut (DB, OUT, NAME_FILE from the environment)

read_db $::env(DB)
set block [ord::get_db_block]
set cut ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    $clock_pin disconnect
    set cut [$inst getName]/CLK
    break
}
if {$cut eq ""} {
    error "no clocked register in $::env(DB)"
}
puts "cut $cut"
set handle [open $::env(NAME_FILE) w]
puts $handle $cut
close $handle
write_db $::env(OUT)
