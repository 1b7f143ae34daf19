# ECO stage: repair on extracted parasitics in one sign-off mode a session,
# routed afterwards by eco_route.tcl

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/corners.tcl

set mode $::env(ECO_MODE)
read_db $out_dir/$::env(ECO_INPUT).odb
set corners {SS FF}
read_corner_views $corners
set ::clock_tree_built 1
read_constraints [file join [file dirname $::env(SDC)] $mode.sdc]

source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
apply_dont_use

# parasitics
# The kit has one extraction rule set, which serves both corners. Nets
# that an earlier session of the ECO made or changed have no wires yet and
# are timed without wire parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco_$mode.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/eco_$mode.spef
}
set timing_report $reports/eco_${mode}_timing.rpt
file delete $timing_report
report_corner_timing $timing_report "$mode mode, extracted, before the ECO" $corners
report_check_types -max_slew -max_capacitance -violators > $reports/eco_${mode}_electrical_before.rpt

# snapshot
# Cells that the ECO leaves alone keep their place, and only nets whose
# pins were changed or moved lose their wires.
set block [ord::get_db_block]
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# A cell's nets lose their wires before the cell is moved or taken out,
# so that no stale wire is left on a moved pin.
proc release_wires {insts} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}

remove_fillers

# level's own edits
set hook $::env(LEVEL_DIR)/eco/$mode.tcl
if {[file exists $hook]} {
  source $hook
}

# repair
# Sign-off reads the same extraction, but the whole database is routed
# again after the ECO, so hold keeps 10 ps of margin (with 6 ps, two scan
# paths in the collector came out at -0.5 ps in top-route-06) and slew and
# capacitance 20% for wires that come out longer the second time. Setup
# keeps 25 ps, since the new route moved it by up to 25 ps (top-route-06:
# llr_ready into u_port_out.data2, from +15 to -9.5 ps at SS).
set hold_margin 10
set setup_margin 25
set electrical_margin 20
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
if {$mode ne "shift"} {
  repair_timing -setup -setup_margin $setup_margin -verbose
}
set hold_repair ok
if {[catch {repair_timing -hold -hold_margin $hold_margin -verbose} message]} {
  set hold_repair "stopped: $message"
  puts "hold repair $hold_repair"
}

# wires of the changed nets
proc changed_nets {} {
  global block before_insts before_nets
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set same 0
    if {[dict exists $before_insts $name]} {
      lassign [dict get $before_insts $name] master location orient
      set same [expr {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location && [$inst getOrient] eq $orient}]
    }
    if {$same} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  return $changed
}

proc destroy_wires {nets} {
  set count 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

set changed [changed_nets]
set destroyed [destroy_wires $changed]

# legalization of the new and resized cells
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} continue
  lassign [dict get $before_insts $name] master location orient status
  if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
    if {$status ni {FIRM LOCKED COVER}} {
      $inst setPlacementStatus LOCKED
      lappend held $inst $status
    }
  }
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose

set changed [changed_nets]
incr destroyed [destroy_wires $changed]
puts "eco: [dict size $changed] nets changed, $destroyed wires removed"

# reports
# The changed nets are left without wires for the routing session at the
# end of the ECO, so the next mode's session reads them without
# parasitics.
set handle [open $reports/eco_${mode}_summary.rpt w]
puts $handle "mode $mode"
puts $handle "nets changed [dict size $changed]"
puts $handle "hold repair $hold_repair"
close $handle
if {[catch {report_hold_buffers $reports/eco_${mode}_hold_buffers.rpt 0.08} message]} {
  puts "hold buffers: $message"
}
report_design_area
report_cells $reports/eco_${mode}_cells.rpt

write_db $out_dir/$::env(ECO_OUTPUT).odb
