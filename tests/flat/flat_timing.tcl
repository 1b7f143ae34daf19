# Flat timing of bcjr_top and its six partitions in one mode and corner
#   sta -exit tests/flat/flat_timing.tcl, from the checkout, with MODE, CORNER,
#   TOP_NETLIST, TOP_SPEF, PART_NETLIST, PART_SPEFS (one for each partition),
#   SDC_DIR and REPORTS set. With VIEW set to the partition's Liberty view the
#   top is timed on that view instead, through the pins in CROSSING_PINS.

set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
set view_run [info exists ::env(VIEW)]
file mkdir $reports
set failures {}

proc fail {text} {
  global failures mode corner
  lappend failures $text
  puts "FAIL $mode $corner $text"
}

proc names {objects} {
  set list {}
  foreach object $objects {
    lappend list [get_full_name $object]
  }
  return $list
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# libraries
foreach level {bcjr_top bcjr_part} {
  source flow/$level/settings.tcl
  lappend vts {*}$vt_list
  lappend sram_macros {*}$macros
}
source flow/scripts/platform.tcl
suppress_msg 1212
# The kit's clock gate gives its falling edge a second arc under
# ENA + !ENA*SE. With scan_en holding SE high in shift that condition is a
# constant one, and OpenSTA then drops the gate's unconditioned arc, the
# only one that carries the rising edge, so every register behind a gate
# went unclocked. The condition is removed from a copy of each sequential
# library, as the sign-off command does.
set gate_condition {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
file mkdir $reports/liberty
foreach file [concat [cell_liberty $corner [lsort -unique $vts]] [macro_liberty [lsort -unique $sram_macros]]] {
  if {[string match *_SEQ_* [file tail $file]]} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set gates [regexp -all {cell \(ICG} $text]
    set arcs [regsub -all $gate_condition $text {\1} text]
    if {$arcs != $gates} {
      error "[file tail $file]: $arcs clock gate arcs changed for $gates clock gates"
    }
    set file $reports/liberty/[file tail $file]
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $file
}

# netlists
# Any link warning, such as a pin that the partition lacks, fails the run.
sta::redirect_string_begin
if {$view_run} {
  read_liberty $::env(VIEW)
} else {
  read_verilog $::env(PART_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
set linked [link_design -no_black_boxes bcjr_top]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {!$linked} {
  error "bcjr_top did not link"
}
foreach line [regexp -all -inline -line {^Warning.*$} $link_log] {
  fail "link: $line"
}

# partitions
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5}
set found [lsort [names [get_cells -quiet -filter "ref_name == bcjr_part" *]]]
if {$found ne $partitions} {
  fail "link: the bcjr_part instances are {$found}, not {$partitions}"
}
set instance_counts {}
if {!$view_run} {
  foreach partition $partitions {
    set count [llength [get_cells -quiet $partition/*]]
    if {![get_property [get_cells $partition] is_hierarchical] || $count == 0} {
      fail "link: $partition is not linked to the partition's netlist"
    }
    lappend instance_counts $count
  }
}

# parasitics
sta::redirect_string_begin
set spef_failed [catch {
  read_spef $::env(TOP_SPEF)
  if {!$view_run} {
    foreach partition $partitions spef $::env(PART_SPEFS) {
      read_spef -path $partition $spef
    }
  }
} spef_error]
set spef_log [sta::redirect_string_end]
set handle [open $reports/spef_read.log w]
puts -nonewline $handle $spef_log
close $handle
if {$spef_failed} {
  error "read_spef: $spef_error"
}
set spef_warnings [regexp -all -line {^Warning} $spef_log]

# The annotation report lists every driver without parasitics. A driver
# without loads has no wire in the SPEF, so only those with loads count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open $reports/annotation.rpt w]
puts -nonewline $handle $annotation
close $handle
set section none
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
    lappend $section $driver
  } elseif {[string trim $line] ne "" && ![string match "  *" $line]} {
    fail "parasitics: unparsed annotation line '$line'"
  }
}
set loaded {}
foreach driver $unannotated {
  if {[get_pins -quiet $driver] ne ""} {
    # An open pin has the net NULL.
    set net [get_nets -quiet -of_objects [get_pins $driver]]
  } elseif {[get_ports -quiet $driver] ne ""} {
    set net [get_nets -quiet $driver]
  } else {
    fail "parasitics: unannotated driver $driver is not in the netlist"
    continue
  }
  if {$net in {"" NULL}} continue
  set connected [concat [names [get_pins -quiet -of_objects $net]] [names [get_ports -quiet -of_objects $net]]]
  if {[llength [lsearch -all -not -exact $connected $driver]]} {
    lappend loaded $driver
  }
}
if {[llength $loaded]} {
  fail "parasitics: [llength $loaded] loaded drivers have no parasitics, first [lindex $loaded 0]"
}
if {[llength $partial]} {
  fail "parasitics: [llength $partial] drivers are partly annotated, first [lindex $partial 0]"
}

# constraints
# The SDC is read with strict object queries, so that a name which matches
# nothing in the flat netlist stops the run instead of dropping a constraint.
# The wrapped query runs through eval because OpenSTA's warnings read the
# calling command back as a list, which {*} would break.
set ::clock_tree_built 1
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::loose_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [eval [linsert $args 0 ::loose_QUERY]]
    if {![llength $found] && "-quiet" ni $args} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}
sta::redirect_string_begin
set sdc_failed [catch {
  read_sdc $::env(SDC_DIR)/$mode.sdc
  read_sdc tests/flat/flat.sdc
} sdc_error]
set sdc_log [sta::redirect_string_end]
foreach query $queries {
  rename ::$query {}
  rename ::loose_$query ::$query
}
set handle [open $reports/sdc_read.log w]
puts -nonewline $handle $sdc_log
close $handle
if {$sdc_failed} {
  error "read_sdc $mode.sdc: $sdc_error"
}
set sdc_messages [regexp -all -inline -line {^(?:Error|Warning).*$} $sdc_log]
if {[llength $sdc_messages]} {
  fail "sdc: [llength $sdc_messages] messages, the first '[lindex $sdc_messages 0]'"
}

# The register file macros inside the partitions have a typical view only.
# The top's constraints expect no such instance, so the partitions' 10%
# derate on them is applied here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]

# tied spare flops
# A spare flop (spare_cNN_flopK, in the top or in a partition) whose clock
# pin a tie cell drives is no register of the design. It is listed with
# that reason in tied_spares.rpt and left out of the unclocked registers
# and unconstrained endpoints. Any other unclocked register or
# unconstrained endpoint, and a spare flop on a clock, still fails.
array set tied_spare_seen {}
proc tied_spare {pin_name} {
  global tied_spare_seen
  set inst [file dirname $pin_name]
  if {![regexp {(^|/)spare_c\d+_flop\d+$} $inst]} {
    return 0
  }
  if {[info exists tied_spare_seen($inst)]} {
    return $tied_spare_seen($inst)
  }
  set tied 0
  set clock_pin [get_pins -quiet $inst/CLK]
  if {[llength $clock_pin]} {
    set net [get_nets -quiet -of_objects $clock_pin]
    if {[llength $net]} {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
          set tied 1
        }
      }
    }
  }
  set tied_spare_seen($inst) $tied
  return $tied
}

set setup_clean [check_setup -verbose -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks > $reports/check_setup.rpt]
set handle [open $reports/check_setup.rpt]
set check_log [read $handle]
close $handle
# The report's sections, each a "Warning:" line and its indented items.
# Only the unclocked and unconstrained sections may name tied spares.
set unconstrained 0
set other_findings {}
set section ""
foreach line [split $check_log \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^\S} $line]} {
    if {[regexp {unclocked register/latch pin} $line]} {
      set section unclocked
    } elseif {[regexp {unconstrained endpoint} $line]} {
      set section unconstrained
    } else {
      set section other
      lappend other_findings $line
    }
    continue
  }
  set item [string trim $line]
  if {$section eq "other"} {
    lappend other_findings $item
  } elseif {[tied_spare $item]} {
    continue
  } elseif {$section eq "unclocked"} {
    lappend other_findings "unclocked $item"
  } elseif {$section eq "unconstrained"} {
    incr unconstrained
  } else {
    lappend other_findings $item
  }
}
set tied_spares {}
foreach {inst tied} [array get tied_spare_seen] {
  if {$tied} {
    lappend tied_spares $inst
  }
}
set tied_spares [lsort $tied_spares]
set handle [open $reports/tied_spares.rpt w]
foreach inst $tied_spares {
  puts $handle "$inst: tied spare flop (clock pin on a tie cell), not a register of the design"
}
close $handle
if {[llength $other_findings] || $unconstrained} {
  fail "constraints: check_setup reports unclocked, unconstrained or looping paths besides [llength $tied_spares] tied spare flops, see $reports/check_setup.rpt"
} elseif {!$setup_clean && ![llength $tied_spares]} {
  fail "constraints: check_setup reports a problem that the report does not name, see $reports/check_setup.rpt"
}

# registers without their launching edge
# check_setup takes a register as clocked once its clock pin lies in a clock
# network, whatever edges arrive there. Each register must also get the edge
# that it launches on, or none of its paths is timed.
set no_launch {}
foreach pin [all_registers -clock_pins] {
  if {[tied_spare [get_full_name $pin]]} continue
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} continue
  set found 0
  set paths [$vertex path_iterator $edge max]
  while {!$found && [$paths has_next]} {
    set found [regexp {\(clock (?:prop|ideal)\)} [[$paths next] tag]]
  }
  $paths finish
  if {!$found} {
    lappend no_launch [get_full_name $pin]
  }
}
set handle [open $reports/no_launch_edge.rpt w]
puts $handle [join $no_launch \n]
close $handle
if {[llength $no_launch]} {
  fail "constraints: [llength $no_launch] registers get no clock edge that launches them, first [lindex $no_launch 0]"
}

# whole design
set summary [open $reports/summary.txt w]
puts $summary "mode $mode, corner $corner[expr {$view_run ? ", partitions as Liberty views" : ""}]"
puts $summary "top netlist $::env(TOP_NETLIST)"
puts $summary "top parasitics $::env(TOP_SPEF)"
if {$view_run} {
  puts $summary "partition view $::env(VIEW)"
} else {
  puts $summary "partition netlist $::env(PART_NETLIST)"
  foreach partition $partitions spef $::env(PART_SPEFS) count $instance_counts {
    puts $summary "  $partition: $count instances, parasitics $spef"
  }
}
puts $summary "parasitics: [llength $unannotated] drivers unannotated, [llength $loaded] of them with loads,\
  [llength $partial] partly annotated, $spef_warnings reader warnings"
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  puts $summary "port delays of $clock count from $pin"
}
puts $summary "endpoints: $unconstrained unconstrained, [llength $no_launch] registers without a launching clock edge,\
  [llength $held_scan_inputs] scan inputs held by scan_en low, [llength $tied_spares] tied spare flops left out"
puts $summary ""
puts $summary [format "%-24s %9s %11s %6s %9s %11s %6s" paths setup TNS count hold THS count]

set setup [worst_slack -max]
set hold [worst_slack -min]
set line [format "%-24s %9.1f %11.1f %6d %9.1f %11.1f %6d" all $setup [total_negative_slack -max] \
  [sta::endpoint_violation_count max] $hold [total_negative_slack -min] [sta::endpoint_violation_count min]]
puts $summary $line
puts $line
foreach {check slack} [list setup $setup hold $hold] {
  if {$slack < 0} {
    set path_delay [dict get {setup max hold min} $check]
    set worst [lindex [find_timing_paths -path_delay $path_delay -sort_by_slack] 0]
    fail [format "%s: worst slack %.1f ps at %s" $check $slack [get_full_name [$worst pin]]]
  }
}

# The path searches below crashed now and then with four threads (a double
# free in a filtered search), so they run on one.
sta::set_thread_count 1

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pin net} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pin net} -digits 1 > $reports/hold_paths.rpt

# paths by part of the design
# Inside a partition means launched and captured there. Crossing paths pass
# at least one partition pin. Each class keeps its worst path's slack and
# its start and end pins.
# OpenSTA crashes in a -through search without -slack_max, so every search
# below gives a bound far above any slack (ps, the SDC's unit).
set slack_bound 1e6

proc worst_path {path_delay args} {
  global slack_bound
  set path_end [lindex [find_timing_paths -path_delay $path_delay -sort_by_slack -slack_max $slack_bound {*}$args] 0]
  if {$path_end eq ""} {
    return [list - - -]
  }
  set path [$path_end path]
  return [list [ps [$path_end slack]] [get_full_name [[$path start_path] pin]] [get_full_name [$path_end pin]]]
}

if {$view_run} {
  set partition_pins [get_pins -of_objects [get_cells $partitions]]
} else {
  set partition_pins [get_pins [lmap partition $partitions {string cat $partition/*}]]
}
set parts [list "through partition pins" [list -through $partition_pins] \
  "from inputs" [list -from [all_inputs]] "to outputs" [list -to [all_outputs]]]
if {!$view_run} {
  foreach partition $partitions {
    set cells [get_cells $partition/*]
    lappend parts "inside $partition" [list -from $cells -to $cells]
  }
}
puts $summary [format "\n%-24s %9s %9s" "worst slack of paths" setup hold]
set class_paths {}
foreach {part options} $parts {
  lassign [worst_path max {*}$options] setup setup_start setup_end
  lassign [worst_path min {*}$options] hold hold_start hold_end
  puts $summary [format "%-24s %9s %9s" $part $setup $hold]
  lappend class_paths [format "  %-24s setup %9s  %s -> %s" $part $setup $setup_start $setup_end]
  lappend class_paths [format "  %-24s hold  %9s  %s -> %s" $part $hold $hold_start $hold_end]
  foreach {check slack} [list setup $setup hold $hold] {
    if {$slack eq "-"} {
      fail "$check $part: no timed path"
    } elseif {$slack < 0} {
      fail "$check $part: worst slack $slack ps"
    }
  }
}
puts $summary "\nworst path of each class"
puts $summary [join $class_paths \n]

# crossing paths
# The worst three paths through different partition pins are listed with
# the pins that they pass. A pin lies on the top's side of the port's net.
proc scope {pin} {
  if {[regexp {^(u_part\d)/} [get_full_name $pin] -> partition]} {
    return $partition
  }
  return top
}

proc boundary_pins {path} {
  set pins [lreverse [$path pins]]
  set start [lsearch -exact $pins [[$path start_path] pin]]
  set pins [lrange $pins [expr {max($start, 0)}] end]
  set crossed {}
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set from [lindex $pins [expr {$index - 1}]]
    set to [lindex $pins $index]
    set scopes [list [scope $from] [scope $to]]
    if {[lindex $scopes 0] eq [lindex $scopes 1]} continue
    set candidates {}
    foreach pin [list $from $to] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend candidates {*}[names [get_pins -quiet -of_objects $net]]
        lappend candidates [get_full_name $net]
      }
    }
    foreach name [lsort -unique $candidates] {
      if {[regexp {^(u_part\d)/[^/]+$} $name -> partition] && $partition in $scopes
          && [get_pins -quiet $name] ne "" && [get_property [get_pins $name] is_hierarchical]} {
        lappend crossed $name
      }
    }
  }
  return [lsort -unique $crossed]
}

set pin_list [open $reports/crossing_pins.txt w]
foreach {check path_delay} {setup max hold min} {
  puts $summary "\nworst crossing paths, $check, one for each partition pin"
  set report $reports/crossing_$check.rpt
  file delete $report
  if {$view_run} {
    set flat_slacks {}
    if {[info exists ::env(CROSSING_PINS)] && [file exists $::env(CROSSING_PINS)]} {
      set handle [open $::env(CROSSING_PINS)]
      foreach line [split [read $handle] \n] {
        if {[lindex $line 0] eq $check && ![dict exists $flat_slacks [lindex $line 1]]} {
          dict set flat_slacks [lindex $line 1] [lindex $line 2]
        }
      }
      close $handle
    }
    puts $summary [format "  %-32s %8s %8s" pin flat view]
    # On the view a partition input is an endpoint, and an output lies on
    # paths from the partition's clock pin.
    dict for {pin flat_slack} $flat_slacks {
      set through [expr {[get_property [get_pins $pin] direction] eq "input" ? "-to" : "-through"}]
      set path_end [lindex [find_timing_paths -path_delay $path_delay -sort_by_slack -slack_max $slack_bound $through [get_pins $pin]] 0]
      if {$path_end eq ""} {
        puts $summary [format "  %-32s %8s %8s" $pin $flat_slack none]
        continue
      }
      puts $summary [format "  %-32s %8s %8s  %s -> %s" $pin $flat_slack [ps [$path_end slack]] \
        [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
      report_checks -path_delay $path_delay $through [get_pins $pin] -fields {slew cap input_pin} -digits 1 >> $report
    }
    continue
  }
  # A later search frees the path ends, so everything is taken from them first.
  set paths {}
  set path_ends [find_timing_paths -path_delay $path_delay -through $partition_pins \
    -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -slack_max $slack_bound]
  set seen {}
  foreach path_end $path_ends {
    if {[llength $paths] == 3} break
    set path [$path_end path]
    set crossed [boundary_pins $path]
    if {[llength $crossed] && $crossed in $seen} continue
    lappend seen $crossed
    lappend paths [list [ps [$path_end slack]] [[$path start_path] pin] [$path_end pin] $crossed]
  }
  foreach path $paths {
    lassign $path slack start end crossed
    puts $summary [format "  %8s  %s -> %s" $slack [get_full_name $start] [get_full_name $end]]
    puts $summary "            through [join $crossed {, }]"
    foreach pin $crossed {
      puts $pin_list "$check $pin $slack"
    }
    if {![llength $crossed]} {
      fail "crossing: no partition pin found on the path to [get_full_name $end]"
      set crossed [names $partition_pins]
    }
    report_checks -path_delay $path_delay -from $start -through [get_pins $crossed] -to $end \
      -fields {slew cap input_pin net} -digits 1 >> $report
  }
}
close $pin_list
close $summary
puts [exec cat $reports/summary.txt]

# verdict
if {[llength $failures]} {
  puts "FLAT TIMING FAIL $mode $corner"
  exit 1
}
puts "FLAT TIMING PASS $mode $corner"
