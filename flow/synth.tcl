# Flat synthesis of one level to the ASAP7 cells

yosys -import

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/$::env(LEVEL).tcl

set out_dir $::env(LEVEL_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set period $::env(CLOCK_PERIOD)

# Cell and memory views as black boxes
set liberty_args {}
foreach lib [concat [cell_libs ss] $macro_libs] {
    lappend liberty_args -liberty $lib
}
read_liberty -lib -ignore_miss_dir -setattr liberty_cell {*}[cell_libs ss]
read_liberty -lib -ignore_miss_dir -setattr liberty_cell {*}$macro_libs

# RTL, with the flow's own clock gate in place of the behavioural one
set rtl_dir $::env(RTL_DIR)
set sources {}
foreach file [lsort [glob $rtl_dir/*.sv]] {
    if {[file tail $file] ne "clock_gate.sv"} {
        lappend sources $file
    }
}
lappend sources $flow_dir/clock_gate.v

set slang_args [list --top $design_name -D SYNTHESIS --ignore-assertions]
foreach {name value} $parameters {
    lappend slang_args -G $name=$value
}
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $design_name

# Station registers stay apart even where synthesis finds them equal, because
# each copy is placed at its own end of a bus
foreach pattern $kept_registers {
    setattr -set keep 1 w:$pattern {%ci1:+$dff,$sdff,$dffe,$sdffe,$sdffce[Q]} {t:$*dff*} %i
}

# Generic synthesis without ABC, with the level's carry network: Yosys's
# Brent-Kung by default, or the map that the level's settings name.
# Kogge-Stone on every adder cost the partition about 1,000 cells for no
# placed slack.
set adder_args {}
if {$adder_map ne ""} {
    set adder_args [list -extra-map $adder_map]
}
synth -top $design_name -flatten -noabc {*}$adder_args
opt -purge

# Full adders as the kit's full adder cell, where the level's settings name
# it, in place of three gates each (flow/full_adders.cc)
if {$full_adder_cell ne ""} {
    plugin -i $::env(BUILD_DIR)/kit/flow_passes.so
    extract_fa -fa
    yosys map_full_adders -cell $full_adder_cell
    techmap
    opt -purge
}

# Registers keep the RTL name of the signal they drive, for readable paths
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops: only those with a scan twin
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $kit_lib_dir/asap7sc7p5t_SEQ_${flop_vt}VT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# Gates: delay-driven mapping over the three flavours at the slow corner
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.9"
close $handle

# Yosys's own script for a delay target, with a second round of structural
# choices and mapping on the mapped network, which saves about 360 cells
set abc_script $out_dir/abc.script
set handle [open $abc_script w]
puts $handle [join [list strash "&get -n" "&fraig -x" "&put" scorr dc2 dretime strash "&get -n" \
    "&dch -f" "&nf -D $period" "&st" "&dch -f" "&nf -D $period" "&put" \
    buffer "upsize -D $period" "dnsize -D $period" "stime -p"] "; "]
close $handle
abc -D $period -constr $constraints -script $abc_script {*}$liberty_args {*}$dont_use_args

# ABC buffers fanout and sizes with the buffers in place. Global placement
# strips every buffer and repairs from the placement, so they go here already
# and are not counted as logic.
chtype -set {$_BUF_} t:BUF*_ASAP7_75t_*
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y

# Reports
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

# Flavour mix: SLVT must stay within the specification's share
set counts {}
foreach vt $vt_flavors {
    dict set counts $vt [llength [tee -q -s result.string select -list t:*_ASAP7_75t_$vt]]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set handle [open $report_dir/synth_vt.txt w]
foreach vt $vt_flavors {
    puts $handle [format "%-3s %7d %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
}
close $handle
if {$total > 0 && [dict get $counts SL] > $slvt_share_limit * $total} {
    error "SLVT cells are [dict get $counts SL] of $total, over [expr {100 * $slvt_share_limit}]%"
}

# Netlist. The black-box front end copies the block's parameters (and even its
# genvars) onto each instance, which the timer cannot read; the top uses the
# blocks' defaults, so the defparam lines are dropped.
write_verilog -noattr -noexpr -nohex -nodec -defparam $out_dir/synth.draft.v
set input [open $out_dir/synth.draft.v r]
set output [open $out_dir/synth.v w]
while {[gets $input line] >= 0} {
    if {![regexp {^\s*defparam\s} $line]} {
        puts $output $line
    }
}
close $input
close $output
file delete $out_dir/synth.draft.v
