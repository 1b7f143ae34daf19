# Hand-off views of a level read back and linked, with their pin lists compared

source $::env(LEVEL_DIR)/settings.tcl
source flow/scripts/platform.tcl

set handoff $::env(HANDOFF_DIR)
set work $::env(WORK_DIR)
file mkdir $work
set fault ""
if {[info exists ::env(FAULT)]} {
  set fault $::env(FAULT)
}
if {$fault ni {"" pin}} {
  error "unknown fault $fault"
}
set corners {SS FF TT}
set faults {}

proc fail {text} {
  global faults
  lappend faults $text
  puts "FAIL $text"
}

proc finish {} {
  global faults design
  if {[llength $faults]} {
    puts "VIEW CHECK $design FAIL: [llength $faults] faults"
    exit 1
  }
  puts "VIEW CHECK $design PASS"
  exit 0
}

# A name list in one line, for the messages
proc names {list} {
  if {[llength $list] > 6} {
    return "[join [lrange $list 0 5] {, }] and [expr {[llength $list] - 6}] more"
  }
  return [join $list {, }]
}

proc compare {what reference found} {
  set missing {}
  foreach name $reference {
    if {$name ni $found} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $found {
    if {$name ni $reference} {
      lappend extra $name
    }
  }
  if {[llength $missing]} {
    fail "$what lacks [llength $missing] pins of the abstract: [names $missing]"
  }
  if {[llength $extra]} {
    fail "$what has [llength $extra] pins that the abstract lacks: [names $extra]"
  }
  if {![llength $missing] && ![llength $extra]} {
    puts "$what: [llength $found] pins, as the abstract"
  }
}

# view files
# The top reads the partition's hand-off views as its macro.
set levels [list $design]
if {[info exists blocks]} {
  set levels [concat $blocks $design]
}
foreach level $levels {
  set files [list $handoff/$level/$level.lef $handoff/$level/$level.v $handoff/$level/${level}_physical.v]
  foreach corner $corners {
    lappend files $handoff/$level/${level}_$corner.lib
  }
  foreach file $files {
    if {![file exists $file]} {
      fail "$file is missing"
    }
  }
}
if {[llength $faults]} {
  finish
}

# planted fault
# A copy of the abstract without its last signal pin
set lef $handoff/$design/$design.lef
if {$fault eq "pin"} {
  set handle [open $lef]
  set lines [split [read $handle] \n]
  close $handle
  set start -1
  set first -1
  set last -1
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set start $index
    } elseif {[string match "*USE SIGNAL*" $line]} {
      set first $start
      set removed $name
    } elseif {$first >= 0 && $first == $start && $line eq "  END $removed"} {
      set last $index
    }
  }
  if {$last < 0} {
    error "$lef has no signal pin to leave out"
  }
  set lef $work/${design}_fault_pin.lef
  set handle [open $lef w]
  puts -nonewline $handle [join [lreplace $lines $first $last] \n]
  close $handle
  puts "fault pin: $removed left out of $lef"
}

# abstracts
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  foreach file [glob $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_*.lef] {
    read_lef $file
  }
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}
foreach level [lrange $levels 0 end-1] {
  read_lef $handoff/$level/$level.lef
}
if {[catch {read_lef $lef} message]} {
  fail "$lef does not read: $message"
  finish
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$lef has no macro $design"
  finish
}
set lef_pins {}
set lef_signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend lef_pins $name
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [$mterm getSigType]
  } else {
    lappend lef_signals $name
  }
}
set lef_pins [lsort $lef_pins]
set lef_signals [lsort $lef_signals]
foreach {net type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $net] || [dict get $supplies $net] ne $type} {
    fail "$lef has no $type pin $net"
  }
}
set obstructions {}
foreach box [$master getObstructions] {
  lappend obstructions [[$box getTechLayer] getName]
}
if {![llength $obstructions]} {
  fail "$lef has no obstructions"
}
puts "abstract $lef: [llength $lef_signals] signal pins, supplies [dict keys $supplies], obstructions on [lsort -unique $obstructions]"

# timing models
# The partition's cells and SRAMs link against the kit's slow views, the
# top's partitions against the partition's hand-off models.
set libraries {}
foreach file [concat [cell_liberty SS $vt_list] [macro_liberty $macros]] {
  read_liberty $file
}
foreach level $levels {
  foreach corner $corners {
    set file $handoff/$level/${level}_$corner.lib
    if {[catch {read_liberty $file} message]} {
      fail "$file does not read: $message"
      continue
    }
    if {$level eq $design} {
      lappend libraries ${level}_$corner $file
    }
  }
}
foreach {library file} $libraries {
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} {
    fail "$file has no cell $design"
    continue
  }
  set lib_pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend lib_pins [get_name [$members next]]
      }
      $members finish
    } else {
      lappend lib_pins [get_name $port]
    }
  }
  $ports finish
  compare "timing model $file" $lef_pins [lsort $lib_pins]
}

# netlists
# A cell that no view knows becomes a black box in OpenSTA and has no LEF
# master, so both are faults.
set netlist $handoff/$design/$design.v
set black_boxes 0
rename ::sta::report_warn ::sta::report_warn_kept
proc ::sta::report_warn {id message} {
  if {$id == 198} {
    incr ::black_boxes
  }
  ::sta::report_warn_kept $id $message
}
read_verilog $netlist
if {[catch {link_design $design} message]} {
  fail "$netlist does not link: $message"
  finish
}
if {$black_boxes} {
  fail "$netlist has $black_boxes cells that no view knows"
}
set netlist_ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
compare "netlist $netlist" $lef_signals $netlist_ports
set blocks_linked 0
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] in [lrange $levels 0 end-1]} {
    incr blocks_linked
  }
}
if {[llength $levels] > 1} {
  puts "netlist $netlist: $blocks_linked partitions linked to their hand-off views"
}

# The physical netlist is not linked, because fill and tap cells have no
# timing view. Its port declarations are read from the text.
set physical $handoff/$design/${design}_physical.v
set handle [open $physical]
set physical_ports {}
set in_module 0
while {[gets $handle line] >= 0} {
  if {[regexp "^module $design\\M" $line]} {
    set in_module 1
    continue
  }
  if {!$in_module} continue
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction range high low name]} {
    if {$range eq ""} {
      lappend physical_ports $name
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend physical_ports "$name\[$bit\]"
      }
    }
  } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+[\\\w])} $line] && ![regexp {^\s*(input|output|inout)} $line]} {
    break
  }
}
close $handle
compare "netlist $physical" $lef_pins [lsort $physical_ports]

finish
