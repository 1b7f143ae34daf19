# ECO 3's timing session: one sign-off mode at one corner on a database and
# its extracted parasitics, read in sign-off's order, as ECO 2's
#
# The parasitics are read before the constraints and once more after them,
# since the port budgets count from the register nearest the mean clock
# arrival when the constraints are read, and sign-off takes that mean with
# the wires in (run eco2-rc-01). One corner a session, as sign-off times.
# Writes reports/eco3_timing_MODE_CORNER.rpt (worst slack of the whole mode
# and of the paths that ECO 3 changed, and the fabric clock at the new flops)
# and reports/eco3_endpoints_MODE_CORNER.tsv (every register data pin and
# output port with its setup and hold slack in ps).

source [file dirname [info script]]/../scripts/session.tcl

if {[info exists ::env(REPORTS_DIR)]} {
  set reports $::env(REPORTS_DIR)
}
set mode $::env(MODE)
set corner $::env(CORNER)
read_db $::env(TIMING_DB)
set block [ord::get_db_block]
read_liberty_views $corner
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
read_spef $::env(TIMING_SPEF)
read_constraints [file join [file dirname $::env(SDC)] $mode.sdc]
read_spef $::env(TIMING_SPEF)

# the sixteen flops and their clock nets, and the chain ends, from the
# rewire stage's report
set rewire [open $::env(REWIRE_REPORT)]
set flops {}
set in_flops 0
foreach line [split [read $rewire] \n] {
  if {$line eq "flops:"} {
    set in_flops 1
    continue
  }
  if {$in_flops && [regexp {^\s+(\S+)\s+(\S+)\s+clock (\S+),} $line -> role inst clock_net]} {
    lappend flops [list $role $inst $clock_net]
  } elseif {$in_flops} {
    set in_flops 0
  }
}
close $rewire
if {[llength $flops] != 16} {
  error "eco3 timing: $::env(REWIRE_REPORT) lists [llength $flops] flops, not sixteen"
}
set rewire [open $::env(REWIRE_REPORT)]
set tail_ports {}
foreach line [split [read $rewire] \n] {
  if {[regexp {^\s+scan_out\[(\d+)\] } $line -> bit]} {
    lappend tail_ports [get_ports "scan_out\[$bit\]"]
  }
}
close $rewire
if {[llength $tail_ports] != 16} {
  error "eco3 timing: $::env(REWIRE_REPORT) lists [llength $tail_ports] chain end flops, not sixteen"
}

proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return -
  }
  return [format %.1f $value]
}

# Worst slack in ps of the paths that the arguments select, or - for none
proc worst {delay args} {
  set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack -slack_max 1e30]
  if {![llength $ends]} {
    return -
  }
  return [ps [expr {[[lindex $ends 0] slack] * 1e12}]]
}

set d_pins {}
set clk_pins {}
foreach entry $flops {
  lassign $entry role inst
  lappend d_pins [get_pins $inst/D]
  lappend clk_pins [get_pins $inst/CLK]
}
set si_pins {}
foreach entry $flops {
  lassign $entry role inst
  lappend si_pins [get_pins $inst/SI]
}
set status_pins [get_pins -quiet {u_regfile.u_sync_*.meta$*/D u_regfile.*_sync$*/D u_regfile.gen_sync_*.u_sync.meta$*/D u_regfile.gen_sync_*.u_sync.q$*/D u_regfile.pass_*/D}]
set rows [list \
  "every endpoint" {} \
  "into the sixteen flops (D)" [list -to $d_pins] \
  "into the sixteen flops (SI)" [list -to $si_pins] \
  "from the sixteen flops" [list -from $clk_pins] \
  "into the status flops (D)" [list -to $status_pins] \
  "into ahb_hrdata" [list -to [get_ports ahb_hrdata*]] \
  "into the eight chain ends" [list -to $tail_ports]]

set report $reports/eco3_timing_${mode}_$corner.rpt
set handle [open $report w]
puts $handle "ECO 3 timing, $mode mode at $corner, $::env(TIMING_DB), slack in ps"
puts $handle "parasitics $::env(TIMING_SPEF), read before and after the constraints"
puts $handle [format "%-30s %9s %9s" paths setup hold]
foreach {label selection} $rows {
  puts $handle [format "%-30s %9s %9s" $label [worst max {*}$selection] [worst min {*}$selection]]
}

# The fabric clock at the new flops and at every register on their leaf nets
puts $handle "clock arrival (ps, rise, late and early) and slew (ps, rise, late) at the new flops, and on their leaf nets"
set leaf_nets {}
foreach entry $flops {
  lassign $entry role inst clock_net
  set pin [get_pins $inst/CLK]
  set on_net [[[$block findInst $inst] findITerm CLK] getNet]
  if {$on_net eq "NULL" || [$on_net getName] ne $clock_net} {
    # on the start the flop's clock is still tied
    puts $handle [format "  %-14s %-18s %9s %9s  %s" $role $inst - - "tied, not on $clock_net"]
  } else {
    puts $handle [format "  %-14s %-18s %9s %9s %7s  %s" $role $inst [ps [get_property $pin arrival_max_rise]] \
      [ps [get_property $pin arrival_min_rise]] [ps [get_property $pin slew_max_rise]] $clock_net]
  }
  if {$clock_net ni $leaf_nets} {
    lappend leaf_nets $clock_net
  }
}
foreach name $leaf_nets {
  set net [$block findNet $name]
  set late {}
  set early {}
  set slews {}
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set pin [get_pins [[$iterm getInst] getName]/CLK]
    set value [get_property $pin arrival_max_rise]
    if {$value eq ""} continue
    lappend late $value
    lappend early [get_property $pin arrival_min_rise]
    lappend slews [get_property $pin slew_max_rise]
    incr count
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  puts $handle [format "  leaf %s: %d registers, late %s to %s, early %s to %s, spread %s, worst slew %s" $name $count \
    [ps [lindex $late 0]] [ps [lindex $late end]] [ps [lindex $early 0]] [ps [lindex $early end]] \
    [ps [expr {[lindex $late end] - [lindex $late 0]}]] [ps [tcl::mathfunc::max {*}$slews]]]
}
close $handle
puts [exec cat $report]

# every endpoint's slack, for a comparison with sign-off's
set handle [open $reports/eco3_endpoints_${mode}_$corner.tsv w]
puts $handle "endpoint\tsetup\thold"
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  puts $handle "[get_full_name $pin]\t[ps [get_property $pin slack_max]]\t[ps [get_property $pin slack_min]]"
}
close $handle
