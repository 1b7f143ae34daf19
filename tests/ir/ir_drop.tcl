# Static IR drop of a routed level in one mode at TT, vectorless or from a sign-off power table

source flow/scripts/session.tcl

# A speed grade's level folder, such as flow/bcjr_part_1000, names its own
# run settings, constraints and limits, and its reports keep the design's name.
set level [file tail $::env(LEVEL_DIR)]
source [file dirname [info script]]/$level.tcl

set mode $::env(MODE)
set report $::env(REPORT)
set fault ""
if {[info exists ::env(FAULT)]} {
  set fault $::env(FAULT)
}
set title "IR [string toupper $mode] $design"
set lines {}
if {$fault ni {"" sources}} {
  error "unknown fault $fault"
}
set instance_power ""
if {[info exists ::env(INSTANCE_POWER)]} {
  set instance_power $::env(INSTANCE_POWER)
}

proc note {key value} {
  global lines
  lappend lines [format "%-12s %s" $key $value]
}

proc write_report {verdict} {
  global report lines
  set handle [open $report w]
  puts $handle [join $lines \n]
  puts $handle $verdict
  close $handle
  puts [join $lines \n]
  puts $verdict
}

# A run that cannot finish writes its reason and fails.
proc give_up {text} {
  global title
  write_report "$title FAIL: $text"
  exit 1
}

proc read_text {file} {
  if {![file exists $file]} {
    give_up "$file is missing"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# limits
set limits [read_text $limits_file]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct]} {
  give_up "$limits_file has no ir_drop_pct"
}
set sram_mw {}
foreach {match name value} [regexp -all -inline -line {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $limits] {
  dict set sram_mw $name $value
}

# database and parasitics
# SPEF=none times a placed database on estimated wires, for work before
# routing. The make targets always give the extracted SPEF.
set odb $::env(ODB)
set spef $::env(SPEF)
foreach file [list $odb $spef] {
  if {$file ne "none" && ![file exists $file]} {
    give_up "$file is missing"
  }
}
note level $design
note mode $mode
note database $odb
note parasitics $spef

# A sign-off power table holds the workload's figures in func, and a
# partition's own power is no instance of the top's table.
if {$instance_power ne ""} {
  if {![file exists $instance_power]} {
    give_up "$instance_power is missing"
  }
  if {$mode ne "func"} {
    give_up "instance power from $instance_power is a functional figure, not one for $mode"
  }
  if {[info exists blocks]} {
    give_up "instance power from a table is taken at a level without partitions"
  }
}

read_liberty_views TT
read_db $odb
source $platform_dir/setRC.tcl
if {$spef eq "none"} {
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_spef $spef
}
read_constraints constraints/$level/$mode.sdc

# wire and via resistance
# The kit's LEF has no resistance, so the solver takes the platform's layer
# values. M8 and M9 have none there (PSM-0021) and get 0.01 kohm/um, which
# is 0.4 ohm a square at their 40 nm width, as sign-off counts them. The
# extraction rules' 8.4e-3 and 8.9e-3 would read about 15% lower.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# TT supply
set supply 0.7
note corner [format "TT, %.2f V" $supply]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# activity
# Every flop output and every input port toggles at 0.5 a cycle of the
# mode's reference clock, and the tool propagates that through the logic.
# Clock nets toggle with their clocks. With INSTANCE_POWER each instance
# takes its figure from that sign-off power table instead.
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set overrides {}
set override_notes {}
if {$instance_power eq ""} {
  set toggle 0.5
  # A generated clock has no period until the tool derives its waveform.
  sta::update_generated_clks
  set clock [get_clocks [dict get $activity_clocks $mode]]
  set_power_activity -input -activity $toggle -clock $clock
  if {[llength $quiet_ports]} {
    set_power_activity -input_ports [get_ports $quiet_ports] -activity 0 -duty 1
  }

  # Ports that the mode's case analysis holds (test_mode, scan_en) stay at
  # their value, as the tester holds them.
  set held {}
  foreach port [get_ports -filter "direction == input"] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      set_power_activity -input_ports $port -activity 0 -duty $value
      lappend held "[get_full_name $port]=$value"
    }
  }
  set flops {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend flops $cell
    }
  }
  if {![llength $flops]} {
    give_up "no flops found"
  }
  set flop_outputs [get_pins -of_objects $flops -filter "direction == output"]
  set_power_activity -pins $flop_outputs -activity $toggle -duty 0.5 -clock $clock
  set period [get_property $clock period]
  note activity [format "%d flop outputs and the inputs at %.2f a cycle of %s (%.0f ps), propagated" \
    [llength $flop_outputs] $toggle [get_name $clock] $period]
  note held [join [concat $held [lmap port $quiet_ports {string cat $port =1}]] ", "]
} else {
  # The table names an instance without the escapes of the database, as
  # sign-off writes it.
  set rows [split [string trimright [read_text $instance_power] \n] \n]
  set header [split [lindex $rows 0] \t]
  set name_column [lsearch -exact $header instance]
  set power_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $power_column < 0} {
    give_up "$instance_power has no instance and total_w columns"
  }
  set table {}
  foreach row [lrange $rows 1 end] {
    set fields [split $row \t]
    set name [lindex $fields $name_column]
    set watts [lindex $fields $power_column]
    if {$name eq "" || ![string is double -strict $watts] || $watts < 0} {
      give_up "unreadable line in $instance_power: $row"
    }
    if {[dict exists $table $name]} {
      give_up "$name is listed twice in $instance_power"
    }
    dict set table $name $watts
  }

  # Physical-only cells may be left out of the table and then draw nothing.
  # Every other instance must have a figure. An SRAM also gets the
  # specification's figure, which sign-off adds to the table's for its drop.
  set missing {}
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    set physical_only [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}}]
    incr physical $physical_only
    if {![dict exists $table $name]} {
      if {$physical_only} {
        dict set overrides [$inst getName] 0.0
      } else {
        lappend missing $name
      }
      continue
    }
    set watts [dict get $table $name]
    dict unset table $name
    if {[$master isBlock]} {
      set master_name [$master getName]
      if {![dict exists $sram_mw $master_name]} {
        give_up "$limits_file gives no power for $master_name"
      }
      set watts [expr {$watts + [dict get $sram_mw $master_name] * 1e-3}]
      dict set override_notes $master_name "the table's figure and [dict get $sram_mw $master_name] mW each, the specification's figure"
    }
    dict set overrides [$inst getName] $watts
  }
  if {[llength $missing]} {
    give_up "[llength $missing] instances have no figure in $instance_power, among them [lindex $missing 0]"
  }
  if {[dict size $table]} {
    give_up "[dict size $table] instances of $instance_power are not in the design, among them [lindex [dict keys $table] 0]"
  }
  note activity "each instance at its figure in $instance_power, [dict size $overrides] instances ($physical physical-only)"
}

# macro and partition power
# An SRAM's clock pins take the partition clock in every mode, and Liberty
# charges each clock edge whatever the enables do, so an SRAM counts its
# Liberty power at the mode's activity. In func it also counts the
# specification's figure for its accesses, which sign-off adds in the same
# way. In shift scan_en holds the enables off, and the run fails if they
# still toggle. A partition counts the power of its own run in the same mode.
if {$instance_power eq ""} {
  set sram_watts {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[info exists blocks] && $master in $blocks} {
      set block_report $::env(BLOCK_REPORTS)/$master/ir_$mode.rpt
      if {![regexp -line {^power_mw\s+([0-9.]+)} [read_text $block_report] -> milliwatts]} {
        give_up "$block_report has no power_mw"
      }
      dict set overrides $name [expr {$milliwatts * 1e-3}]
      dict set override_notes $master "$milliwatts mW each, from $block_report"
      continue
    }
    set watts [lindex [sta::instance_power [get_cells $name] $scene] 3]
    if {$mode eq "shift"} {
      foreach pin_name $sram_enables {
        set pin [get_pins $name/$pin_name]
        if {[lindex [get_property $pin activity] 0] != 0} {
          give_up "$name/$pin_name toggles in shift"
        }
      }
      set text "Liberty at the shift activity, enables held off"
    } else {
      if {![dict exists $sram_mw $master]} {
        give_up "$limits_file gives no power for $master"
      }
      set watts [expr {$watts + [dict get $sram_mw $master] * 1e-3}]
      dict set overrides $name $watts
      set text "Liberty at the activity and [dict get $sram_mw $master] mW, the specification's figure"
    }
    dict lappend sram_watts $master $watts
    set each [expr {[tcl::mathop::+ {*}[dict get $sram_watts $master]] / [llength [dict get $sram_watts $master]] * 1e3}]
    dict set override_notes $master [format "%.3f mW each, %s" $each $text]
  }
}
dict for {master text} $override_notes {
  note macros "$master: $text"
}

# Liberty power of each instance given its own figure
set liberty_power {}
foreach cell [get_cells *] {
  set name [[sta::sta_to_db_inst $cell] getName]
  if {[dict exists $overrides $name]} {
    dict set liberty_power $name [lindex [sta::instance_power $cell $scene] 3]
  }
}
if {$instance_power eq ""} {
  set total [lindex [sta::design_power $scene] 3]
  dict for {name watts} $overrides {
    set total [expr {$total - [dict get $liberty_power $name] + $watts}]
  }
} else {
  set total [tcl::mathop::+ {*}[dict values $overrides]]
}
note power_mw [format "%.2f" [expr {$total * 1e3}]]

# power by kind
# Logic holds the sequential and combinational cells, the clock tree the
# cells of the clock network (flop clock pins count as logic), and the rest
# is the macros, SRAMs or partitions.
if {$instance_power eq ""} {
  set groups [sta::design_power $scene]
  set logic [expr {[lindex $groups 7] + [lindex $groups 11] + [lindex $groups 23]}]
  set clock_tree [lindex $groups 15]
  note logic_mw [format "%.2f" [expr {$logic * 1e3}]]
  note clock_mw [format "%.2f" [expr {$clock_tree * 1e3}]]
  note macros_mw [format "%.2f" [expr {($total - $logic - $clock_tree) * 1e3}]]
}

# partition current
# The solver ties a hardened block's current to the centre of each of its
# pin shapes, so a partition's whole current would enter the top's grid
# along the middle column of its M6 straps (33.9 mV on the floorplan grid
# of top-route-03, against 14.6 mV with the current spread). The
# partition's cells tap its straps evenly, so each partition is taken off
# the supply nets here and replaced by sinks, one on the M6 landing of
# every top via onto its pins, each with an equal share of its power. The
# partition's own drop below its pins is judged in its own run.
proc via_landings {net_name} {
  set block [ord::get_db_block]
  set landings {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getName] eq "M6"} {
          lappend landings [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
      }
    }
  }
  return $landings
}

# The solver adds a power set here to the one that it finds from Liberty
# itself, so an instance is given the difference to reach its figure. The
# total power in the solver's log then counts the differences alone.
set spread {}
dict for {name watts} $overrides {
  if {[info exists blocks] && [[[$block findInst $name] getMaster] getName] in $blocks} {
    dict set spread $name $watts
  } else {
    set liberty 0.0
    if {[dict exists $liberty_power $name]} {
      set liberty [dict get $liberty_power $name]
    }
    set_pdnsim_inst_power -inst $name -power [expr {$watts - $liberty}]
  }
}
if {[dict size $spread]} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set landings {}
  foreach net_name {VDD VSS} {
    dict set landings $net_name [via_landings $net_name]
    if {![llength [dict get $landings $net_name]]} {
      give_up "no via lands on M6 of $net_name"
    }
  }

  # Each sink is a cell of the landing's size with one supply pin, read
  # from a LEF and a Liberty view written here.
  set lef [open [file rootname $report].sinks.lef w]
  set lib [open [file rootname $report].sinks.lib w]
  puts $lef "VERSION 5.8 ;\nUNITS\n  DATABASE MICRONS [expr {int($dbu)}] ;\nEND UNITS\n"
  puts $lib "library(ir_sinks) {\n  voltage_map(VDD, $supply);\n  voltage_map(VSS, 0.0);"
  foreach net_name {VDD VSS} {
    lassign [lindex [dict get $landings $net_name] 0] x1 y1 x2 y2
    set width [expr {($x2 - $x1) / $dbu}]
    set height [expr {($y2 - $y1) / $dbu}]
    set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    set pg_type [expr {$net_name eq "VDD" ? "primary_power" : "primary_ground"}]
    puts $lef "MACRO ${net_name}_SINK\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $width BY $height ;"
    puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 $width $height ;\n    END\n  END $net_name\nEND ${net_name}_SINK\n"
    puts $lib "  cell(${net_name}_SINK) {\n    area : 0;\n    pg_pin($net_name) {\n      voltage_name : $net_name;\n      pg_type : $pg_type;\n    }\n  }"
  }
  puts $lef "END LIBRARY"
  puts $lib "}"
  close $lef
  close $lib
  read_lef [file rootname $report].sinks.lef
  read_liberty [file rootname $report].sinks.lib

  set counts {}
  dict for {name watts} $spread {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
      set master [[ord::get_db] findMaster ${net_name}_SINK]
      set mine {}
      foreach landing [dict get $landings $net_name] {
        lassign $landing x1 y1 x2 y2
        if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} {
          lappend mine $landing
        }
      }
      if {![llength $mine]} {
        give_up "no via lands on $name's $net_name pins"
      }
      set index 0
      foreach landing $mine {
        set sink [odb::dbInst_create $block $master sink_${net_name}_${name}_$index]
        $sink setLocation [lindex $landing 0] [lindex $landing 1]
        $sink setPlacementStatus FIRM
        [$sink findITerm $net_name] connect [$block findNet $net_name]
        set_pdnsim_inst_power -inst [$sink getName] -power [expr {$watts / [llength $mine]}]
        incr index
      }
      [$inst findITerm $net_name] disconnect
      dict lappend counts $net_name [llength $mine]
    }
  }
  dict for {net_name values} $counts {
    note sinks "$net_name: [tcl::mathop::+ {*}$values] sinks on [dict size $spread] partitions, [tcl::mathfunc::min {*}$values] to [tcl::mathfunc::max {*}$values] each"
  }
}

# sources
# pins: the net's block pins. bumps: each feed point of the sign-off table
# becomes a square of one feed step on its M9 strap, so the squares of a
# bump cover the straps under its pad.
proc on_net_wire {net_name layer_name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

set source_files {}
if {$source_model eq "pins"} {
  foreach net_name {VDD VSS} {
    set bterm [lindex [[$block findNet $net_name] getBTerms] 0]
    if {$bterm eq ""} {
      give_up "$net_name has no block pins"
    }
    set boxes {}
    foreach pin [$bterm getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
    set layers {}
    foreach box $boxes {
      lappend layers [[$box getTechLayer] getName]
    }
    note sources "$net_name: [llength $boxes] block pin shapes on [lsort -unique $layers] over their whole length"

    # planted fault: the middle pin shape alone
    if {$fault eq "sources"} {
      set kept [lindex $boxes [expr {[llength $boxes] / 2}]]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$kept getTechLayer] [$kept xMin] [$kept yMin] [$kept xMax] [$kept yMax]
      $pin setPlacementStatus FIRM
      foreach old [$bterm getBPins] {
        if {$old ne $pin} {
          odb::dbBPin_destroy $old
        }
      }
      note fault "sources: one of the [llength $boxes] $net_name pin shapes kept"
    }
    dict set source_files $net_name {}
  }
} else {
  set table [read_text $bumps_file]
  foreach net_name {VDD VSS} {
    if {![regexp "sources\\.$net_name = \\\[(\[^\n\]*)\\\]" $table -> list]} {
      give_up "$bumps_file has no sources for $net_name"
    }
    set points [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $list]
    set feeds {}
    set missed 0
    foreach {match layer x y} $points {
      if {![on_net_wire $net_name $layer $x $y]} {
        incr missed
      }
      lappend feeds [list $x $y]
    }
    if {![llength $feeds]} {
      give_up "$bumps_file has no feed points for $net_name"
    }
    if {$missed} {
      give_up "$missed of the [llength $feeds] $net_name feed points in $bumps_file miss the net's M9 straps"
    }
    set count [llength $feeds]
    # planted fault: the first bump alone
    if {$fault eq "sources"} {
      lassign [lindex $feeds 0] first_x first_y
      set kept {}
      foreach feed $feeds {
        lassign $feed x y
        if {abs($x - $first_x) <= $bump_pad && abs($y - $first_y) <= $bump_pad} {
          lappend kept $feed
        }
      }
      set feeds $kept
      note fault "sources: the first bump's [llength $feeds] of $count $net_name feed points kept"
    }
    set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set file [file rootname $report].$net_name.vsrc
    set handle [open $file w]
    foreach feed $feeds {
      lassign $feed x y
      puts $handle "$x, $y, $feed_step, $volts"
    }
    close $handle
    note sources [format "%s: %d feed points of %s on M9, each a %.1f um square, %.0f um pads" \
      $net_name [llength $feeds] $bumps_file $feed_step $bump_pad]
    dict set source_files $net_name $file
  }
}
# drop
set drops {}
foreach net_name {VDD VSS} {
  set csv [file rootname $report].$net_name.voltage.csv
  file delete $csv
  set options [list -net $net_name -voltage_file $csv]
  if {[dict get $source_files $net_name] ne ""} {
    lappend options -vsrc [dict get $source_files $net_name]
  }
  analyze_power_grid {*}$options

  set worst ""
  set worst_at ""
  set handle [open $csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    set volts [lindex [split $line ,] end]
    if {![string is double -strict $volts]} {
      close $handle
      give_up "unreadable line in $csv: $line"
    }
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      set worst_at [lrange [split $line ,] 2 4]
    }
  }
  close $handle
  if {$worst eq ""} {
    give_up "$csv holds no node voltages"
  }
  set percent [expr {100.0 * $worst / $supply}]
  dict set drops $net_name $percent
  lassign $worst_at layer x y
  note $net_name [format "worst drop %.2f mV, %.3f%% of the supply, at (%.2f, %.2f) um on %s" \
    [expr {$worst * 1e3}] $percent $x $y $layer]
}
note limit [format "%.2f%% (%.2f mV) on each rail" $limit_pct [expr {$limit_pct / 100.0 * $supply * 1e3}]]

# verdict
# Sign-off judges the partition's functional drop on the workload. At the
# top its solver takes each partition's current at the centres of the
# partition's pin shapes, so there this run's functional figure, vectorless
# and with every partition at the power of its own vectorless run, is judged
# in its place. Elsewhere the functional figures are for comparison.
set figures [format "VDD %.3f%%, VSS %.3f%%, %.2f mW" [dict get $drops VDD] [dict get $drops VSS] [expr {$total * 1e3}]]
if {$mode ni $judged_modes} {
  write_report "$title (comparison, not judged): $figures"
  exit 0
}
set over {}
dict for {net_name percent} $drops {
  if {$percent > $limit_pct} {
    lappend over [format "%s %.3f%% over %.2f%%" $net_name $percent $limit_pct]
  }
}
if {[llength $over]} {
  write_report "$title FAIL: [join $over {, }] ($figures)"
  exit 1
}
write_report "$title PASS: $figures, limit $limit_pct%"
