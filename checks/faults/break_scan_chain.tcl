# Deliberate test fault: one scan chain cut between two flops
#
#   openroad -no_init -exit checks/faults/break_scan_chain.tcl   with DB and OUT

read_db $::env(DB)
set block [ord::get_db_block]

# The first scan flop whose SI comes straight from another scan flop loses its SI
set cut ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
        set cut $inst
        break
    }
}
if {$cut eq ""} {
    error "no scan flop fed straight by another one"
}
[$cut findITerm SI] disconnect
puts "cut the chain at [$cut getName]/SI"

write_db $::env(OUT)
