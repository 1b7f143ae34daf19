# ECO 1 patch: the changed cones carried into the start database, placed and globally routed

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/../scripts/corners.tcl
source [file dirname [info script]]/signatures.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set corners {SS FF}
read_corner_views $corners
# The AHB inputs, which the change feeds, have their least hold slack in
# shift, so the session times shift mode.
set ::clock_tree_built 1
read_constraints [file join [file dirname $::env(SDC)] shift.sdc]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

# cone tables
proc read_cones {file} {
  set nets {}
  set ends {}
  set handle [open $file]
  while {[gets $handle row] >= 0} {
    switch [lindex $row 0] {
      net { dict set nets [lindex $row 1] $row }
      end { dict set ends [lrange $row 1 2] [lrange $row 3 4] }
    }
  }
  close $handle
  return [list $nets $ends]
}
lassign [read_cones $::env(CONES_RELEASED)] released_nets released_ends
lassign [read_cones $::env(CONES_PATCHED)] patched_nets patched_ends

set changed {}
dict for {end value} $patched_ends {
  if {![dict exists $released_ends $end] || [lindex [dict get $released_ends $end] 1] ne [lindex $value 1]} {
    lappend changed $end
  }
}
dict for {end value} $released_ends {
  if {![dict exists $patched_ends $end]} {
    error "patch: $end of the released netlist is not in the patched one, which this script does not handle"
  }
}
puts "patch: [llength $changed] of [dict size $patched_ends] endpoints have a new cone: [join $changed {, }]"

# start database against the released netlist
# Every endpoint of the released netlist must have the same logic in the
# start database, or the cones would be carried into the wrong design.
proc end_net {end} {
  global block
  lassign $end kind name
  if {$kind eq "port"} {
    return [[$block findBTerm $name] getNet]
  }
  regexp {^(.*)/([^/]+)$} $name -> inst pin
  return [[[$block findInst $inst] findITerm $pin] getNet]
}

# The chains are stitched after synthesis, so the scan outputs are left out.
proc compare_ends {ends label} {
  set differ {}
  dict for {end value} $ends {
    if {[lindex $end 0] eq "port" && [string match scan_out* [lindex $end 1]]} continue
    if {[hex [net_signature [end_net $end]]] ne [lindex $value 1]} {
      lappend differ [lindex $end 1]
    }
  }
  if {[llength $differ]} {
    error "patch: [llength $differ] endpoints of the database differ from the $label netlist: [lrange $differ 0 9]"
  }
  puts "patch: the database's [dict size $ends] endpoints have the logic of the $label netlist"
}
compare_ends $released_ends released

# snapshot
set before_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}

set timing_report $reports/eco1_patch_timing.rpt
file delete $timing_report
report_corner_timing $timing_report "start, extracted" $corners

set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental

# netlist edit
proc is_buffer {inst} {
  return [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc function_of {master} {
  regexp {^[^x]+} $master function
  return $function
}

# The patched netlist's net behind its synthesis buffers
proc patched_driver {name} {
  global patched_nets
  while {1} {
    set row [dict get $patched_nets $name]
    if {[lindex $row 3] ne "gate" || ![regexp {^(BUF|HB[0-9])$} [function_of [lindex $row 5]]]} {
      return $row
    }
    set name [lindex $row 7 1]
  }
}

# Nets of the endpoint's present cone by signature, nearest first, for
# reuse. The nearest keeps the hold buffers that the flow gave each input.
proc present_cone {net} {
  set nearest {}
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set key [hex [net_signature $net]]
    if {![dict exists $nearest $key]} {
      dict set nearest $key [$net getName]
    }
    if {[source_key $net] ne ""} continue
    foreach iterm [[[$net getFirstOutput] getInst] getITerms] {
      set input [$iterm getNet]
      if {![$iterm isInputSignal] || $input eq "NULL" || [dict exists $seen [$input getName]]} continue
      dict set seen [$input getName] 1
      lappend queue $input
    }
  }
  return $nearest
}

# A signature that is nearly constant under the patterns could stand for
# another function, so such a net is never reused.
proc reusable {key} {
  global signature_bits
  set ones [regexp -all 1 [format %llb 0x$key]]
  return [expr {$ones > 0.02 * $signature_bits && $ones < 0.98 * $signature_bits}]
}

set added {}
set removed {}
set rewired {}
set attached {}

proc new_name {kind} {
  global block
  for {set index 1} {1} {incr index} {
    set name eco1_$kind$index
    if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} {
      return $name
    }
  }
}

# The database net that carries a net of the patched netlist: reused from
# the present cone, a source of the database, or a new gate.
proc build {name} {
  global block db cone built added
  set row [patched_driver $name]
  set name [lindex $row 1]
  if {[dict exists $built $name]} {
    return [dict get $built $name]
  }
  lassign $row - - key kind
  set reused NULL
  if {[dict exists $cone $key] && ($kind eq "source" || [reusable $key])} {
    set reused [$block findNet [dict get $cone $key]]
  }
  if {$reused ne "NULL"} {
    set net $reused
  } elseif {$kind eq "source"} {
    regexp {^(\S+) (.*)$} [lindex $row 4] -> source_kind source
    switch $source_kind {
      port {
        set net [[$block findBTerm $source] getNet]
      }
      pin {
        regexp {^(.*)/([^/]+)$} $source -> inst_name pin
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
          error "patch: the database has no $source"
        }
        set net [[$inst findITerm $pin] getNet]
      }
      default {
        error "patch: no database net for [lindex $row 4]"
      }
    }
  } else {
    lassign [lrange $row 4 end] - master pin inputs
    set inst [odb::dbInst_create $block [$db findMaster $master] [new_name gate]]
    set net [odb::dbNet_create $block [new_name net]]
    [$inst findITerm $pin] connect $net
    dict set built $name $net
    foreach {input_pin input} $inputs {
      [$inst findITerm $input_pin] connect [build $input]
    }
    lappend added $inst
  }
  dict set built $name $net
  return $net
}

# Removes the gates that drive nothing any more, back to the registers
proc sweep {net} {
  global removed
  if {[loads $net]} return
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {[is_source [$inst getMaster]] || [source_key $net] ne ""} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    sweep $input
  }
}

# Makes a pin carry the patched netlist's net. Buffers that serve this pin
# alone stay, so that its hold and slew repair does too. A gate of the same
# function that serves only this pin keeps its place and gets its inputs
# patched in turn. Anything else is built new and the old logic swept.
proc patch_pin {iterm name} {
  global block rewired attached
  set row [patched_driver $name]
  if {[hex [net_signature [$iterm getNet]]] eq [lindex $row 2]} return
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {[loads $net] != 1 || $driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set iterm [[$driver getInst] findITerm A]
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {[lindex $row 3] eq "gate" && [loads $net] == 1 && $driver ne "NULL" && [source_key $net] eq ""
      && [function_of [[[$driver getInst] getMaster] getName]] eq [function_of [lindex $row 5]]} {
    set gate [$driver getInst]
    lappend rewired [$gate getName]
    foreach {pin input} [lindex $row 7] {
      patch_pin [$gate findITerm $pin] $input
    }
    return
  }
  set new_net [build [lindex $row 1]]
  $iterm disconnect
  $iterm connect $new_net
  lappend attached $iterm
  sweep $net
}

set places {}
set attach_pins {}
foreach end $changed {
  lassign $end kind name
  if {$kind eq "port"} {
    error "patch: an output port's cone ($name) is not handled"
  }
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin
  set register [$block findInst $inst_name]
  set end_pin [$register findITerm $pin]
  set cone [present_cone [$end_pin getNet]]
  set built {}
  set attached {}
  set first [llength $added]
  patch_pin $end_pin [lindex [dict get $patched_ends $end] 0]
  foreach inst [lrange $added $first end] {
    dict set places [$inst getName] [$register getLocation]
  }
  foreach iterm $attached {
    lappend attach_pins $iterm [$register getName]/$pin [$register getLocation]
  }
}

array unset signatures
compare_ends $patched_ends patched

# port buffers
# Every input port must meet a buffer before any logic (sign-off's
# electrical check). The release left ahb_haddr[11:6] unread, so each input
# port that had no load before and has some now gets a buffer of its own,
# placed at its pin; the release's AHB inputs meet a BUFx2 there too.
set port_cell [cell_name BUFx2 RVT]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
  if {[dict get $before_nets [$net getName]] ne [list [$bterm getName]]} continue
  set load_pins {}
  foreach iterm [$net getITerms] {
    lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  if {![llength $load_pins]} continue
  set buffer [insert_buffer -buffer_cell $port_cell -load_pins $load_pins -buffer_name eco1_port -net_name eco1_port_net]
  set output [[$block findBTerm [$bterm getName]] getNet]
  foreach iterm [$output getITerms] {
    set buffer_inst [$iterm getInst]
  }
  $buffer_inst rename [new_name port]
  [[$buffer_inst findITerm Y] getNet] rename [new_name port_net]
  lappend added $buffer_inst
  set box [$bterm getBBox]
  dict set places [$buffer_inst getName] [list [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr port_buffers
}
puts "patch: $port_buffers port buffers"

# hold
# The new inputs reach the register without the hold buffers that the flow
# gave the old ones. They are timed as the flow's ECO timed every group A
# input in shift: from the earlier of the top's and the partitions' mean
# clock arrival, less 20 ps for a new route, with 10 ps of hold margin.
# Buffers go in front of the pin that the new logic drives, where they
# delay every path into the register alike.
source flow/bcjr_top/eco/ports.tcl
input_hold_margin shift_clk_a {u_part0 u_part3} [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}] 20
set hold_margin 10
set hold_cell [cell_name BUFx2 RVT]

proc hold_slack {pin} {
  set worst inf
  foreach corner {SS FF} {
    foreach path_end [find_timing_paths -to $pin -path_delay min -scenes $corner -group_path_count 1] {
      set worst [expr {min($worst, [$path_end slack] * 1e12)}]
    }
  }
  return $worst
}

set hold_report $reports/eco1_patch_hold.rpt
set handle [open $hold_report w]
foreach {iterm end_name place} $attach_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set end_pin [get_pins $end_name]
  for {set count 0} {1} {incr count} {
    set slack [hold_slack $end_pin]
    puts $handle [format "%s: %.1f ps with %d buffers" [get_full_name $end_pin] $slack $count]
    if {$slack >= $hold_margin} break
    if {$count == 8} {
      error "patch: [get_full_name $end_pin] misses hold by [format %.1f [expr {$hold_margin - $slack}]] ps after $count buffers"
    }
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco1_hold -net_name eco1_hold_net
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    $buffer rename [new_name hold]
    [$iterm getNet] rename [new_name hold_net]
    lappend added $buffer
    dict set places [$buffer getName] $place
  }
}
close $handle
puts [exec cat $hold_report]

# placement
# New cells start on the register that they feed. Fillers around it go,
# every other cell is locked, and the detailed placer puts the new cells on
# the nearest free sites. The other cells are set back to their own status.
set dbu [$block getDbUnitsPerMicron]
set window [expr {5 * $dbu}]
foreach inst $added {
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}
set centres [lsort -unique [dict values $places]]
set fillers_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  foreach centre $centres {
    if {abs($x - [lindex $centre 0]) < $window && abs($y - [lindex $centre 1]) < $window} {
      odb::dbInst_destroy $inst
      incr fillers_removed
      break
    }
  }
}
puts "patch: $fillers_removed fillers removed around the new cells"

set held {}
foreach inst [$block getInsts] {
  if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set fillers {}
foreach vt $vt_list {
  foreach base {FILLER FILLERxp5} {
    lappend fillers [cell_name $base $vt]
  }
}
filler_placement -prefix ECO1_FILLER_ $fillers
check_placement -verbose
global_connect
check_supplies $reports/eco1_patch_supplies.rpt

# changed nets
# Every net whose pins changed or whose cells moved loses its wires and is
# routed again.
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} continue
  lassign [dict get $before_insts $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $inst
  }
  if {[$inst getLocation] ne $location && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend moved $inst
  }
}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
foreach inst [concat $moved $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_report_file $reports/eco1_patch_congestion.rpt
set unguided {}
dict for {name net} $changed_nets {
  if {![llength [$net getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "patch: the global router left [llength $unguided] changed nets without guides: [lrange $unguided 0 9]"
}

# reports
report_corner_timing $timing_report "patched, changed nets without parasitics" $corners
set handle [open $reports/eco1_patch.rpt w]
puts $handle "endpoints with a new cone: [llength $changed]"
foreach end $changed {
  puts $handle "  [lindex $end 1]"
}
puts $handle "cells added: [llength $added]"
foreach inst $added {
  puts $handle [format "  %-20s %-24s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] {*}[lmap value [$inst getLocation] {expr {double($value) / $dbu}}]]
}
puts $handle "cells removed: [llength $removed]"
foreach cell $removed {
  lassign $cell name master location
  puts $handle [format "  %-20s %-24s %.3f %.3f" $name $master {*}[lmap value $location {expr {double($value) / $dbu}}]]
}
puts $handle "cells rewired in place: [llength $rewired]"
foreach name $rewired {
  puts $handle "  $name"
}
puts $handle "cells resized: [llength $resized]"
foreach inst $resized {
  puts $handle "  [$inst getName] [lindex [dict get $before_insts [$inst getName]] 0] -> [[$inst getMaster] getName]"
}
puts $handle "cells moved: [llength $moved]"
foreach inst $moved {
  puts $handle "  [$inst getName]"
}
puts $handle "nets to route: [dict size $changed_nets]"
foreach name [lsort [dict keys $changed_nets]] {
  puts $handle "  $name"
}
close $handle
puts [exec cat $reports/eco1_patch.rpt]

write_db $out_dir/5_1_patch.odb
