# Equivalence of one unit's RTL with release 1.0's, at the unit's ports

yosys -import

set unit $::env(EQUIV_UNIT)
set models [list rtl/clock_gate.sv tests/scan/cell_models.v]

# Release RTL (gold) and the current RTL (gate), each flattened on its own
read_slang --top $unit $::env(EQUIV_GOLD) {*}$models
yosys proc
flatten
design -stash gold
read_slang --top $unit $::env(EQUIV_GATE) {*}$models
yosys proc
flatten
design -stash gate
design -copy-from gold -as gold $unit
design -copy-from gate -as gate $unit

# The clock gates' latches and the gated flops on one global clock, so that
# induction sees every enable
clk2fflogic
opt -fast

# Signals are paired by name. A register that now holds its value inverted
# keeps the old name on the wire that inverts it back, so it is paired too.
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
