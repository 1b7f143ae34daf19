# Synthesis of one level to ASAP7 cells

yosys -import
source $::env(LEVEL_DIR)/settings.tcl
source [file dirname [info script]]/platform.tcl

set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set first_vt [lindex $vt_list 0]

# libraries
foreach file [macro_liberty $macros] {
  read_liberty -lib $file
}
foreach file [cell_liberty SS $vt_list] {
  read_liberty -lib $file
}

# design
foreach file $::env(RTL) {
  read_verilog -sv -defer $file
}

# hardened blocks, as black boxes with their RTL ports
if {[info exists block_rtl]} {
  foreach file $block_rtl {
    read_verilog -sv -lib $file
  }
}

foreach {name value} $parameters {
  chparam -set $name $value $design
}
hierarchy -check -top $design

# generic synthesis
# The stock full and half adder map is slow at this size, so adders become
# Kogge-Stone carry trees and ABC maps them with the rest of the logic.
synth -flatten -top $design -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# flops
# Each flop takes the name of the wire that it drives, so that registers keep
# their RTL names through mapping and equivalence checking.
splitnets
yosys rename -wire t:*DFF*
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [sequential_liberty SS $first_vt] {*}$dont_use_args
opt

# logic
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [cell_name $abc_driver $first_vt]"
puts $handle "set_load $abc_load"
close $handle

set abc_liberty {}
foreach file [cell_liberty SS $synth_vts] {
  lappend abc_liberty -liberty $file
}
setundef -zero
abc -D $clock_period {*}$abc_liberty {*}$dont_use_args -constr $constraints

# netlist cleanup
splitnets
opt_clean -purge
hilomap -singleton -hicell [cell_name TIEHIx1 $first_vt] H -locell [cell_name TIELOx1 $first_vt] L
insbuf -buf [cell_name BUFx2 $first_vt] A Y
opt_clean -purge

# reports
set stat_liberty {}
foreach file [concat [cell_liberty SS $vt_list] [macro_liberty $macros]] {
  lappend stat_liberty -liberty $file
}
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$stat_liberty

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
