# ECO 1: the start database's wiring back on every net that the ECO did not change
#
# The detailed router writes back every net that it loaded near a change,
# and it rewrites the M2 pieces of clock nets with the non-default rule
# where it reads a spacing marker against the rails, though sign-off's DRC
# passed them in the release. On release 1.0 that was 70 nets whose shapes
# it did not move. This stage copies the start's wire, item by item, onto
# each such net: same cells, same pins, different wire. The ECO's own nets
# and any net within KEEP_CLEARANCE of their wires keep the new route.
#
# Each copy is decoded again and compared with the start's, item by item;
# a difference fails the stage. KEEP_FAULT=1 shifts one point of the first
# copy, to show that the comparison fails.

source [file dirname [info script]]/../scripts/session.tcl

set clearance_um 2.0
if {[info exists ::env(KEEP_CLEARANCE)]} {
  set clearance_um $::env(KEEP_CLEARANCE)
}
set fault [expr {[info exists ::env(KEEP_FAULT)] && $::env(KEEP_FAULT)}]

# ECO_ROUTED and ECO_NETS name the routed database and the ECO's net list
# when they lie elsewhere (the planted-fault run)
set routed $out_dir/5_eco.odb
if {[info exists ::env(ECO_ROUTED)]} {
  set routed $::env(ECO_ROUTED)
}
set net_file $out_dir/eco1_route_nets.txt
if {[info exists ::env(ECO_NETS)]} {
  set net_file $::env(ECO_NETS)
}
read_db $routed
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($clearance_um * $dbu)}]

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start_block [[$start_db getChip] getBlock]

set handle [open $net_file]
set eco_nets {}
foreach name [split [string trim [read $handle]] \n] {
  dict set eco_nets $name 1
}
close $handle

# items of a wire
# Each item is the opcode's name and its values by name: layers, vias,
# rules and pins, so that two databases can be compared. A junction
# reference is the index of the item that it names.
set op_names {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set op_names [set ::odb::dbWireDecoder_$name] $name
}

proc rule_key {rule} {
  if {$rule eq "NULL" || $rule eq ""} {
    return -
  }
  return "[[$rule getNonDefaultRule] getName]/[[$rule getLayer] getName]"
}

# one decoder and one encoder serve every wire
set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]

proc wire_items {wire} {
  global op_names decoder
  $decoder begin $wire
  set items {}
  set index_of {}
  while {1} {
    set op [dict get $op_names [$decoder next]]
    if {$op eq "END_DECODE"} break
    dict set index_of [$decoder getJunctionId] [llength $items]
    switch $op {
      PATH {
        # A path's non-default rule comes as a RULE item after it. getRule
        # on the path itself reads an unset value where there is none.
        set item [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      JUNCTION - SHORT - VWIRE {
        # getRule crashes on these, so a branch's rule is not read. No
        # start wire of the releases has them, and the stage copies none.
        set item [list $op J[$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType] ?]
      }
      POINT {
        set item [concat POINT [$decoder getPoint]]
      }
      POINT_EXT {
        set item [concat POINT_EXT [$decoder getPoint_ext]]
      }
      VIA {
        set item [list VIA [[$decoder getVia] getName]]
      }
      TECH_VIA {
        set item [list TECH_VIA [[$decoder getTechVia] getName]]
      }
      RECT {
        # the decoder's getRect has no Tcl binding: its four values are the
        # raw data at the item's index
        set at [$decoder getJunctionId]
        set item [list RECT [$wire getData $at] [$wire getData [expr {$at + 1}]] \
          [$wire getData [expr {$at + 2}]] [$wire getData [expr {$at + 3}]]]
      }
      ITERM {
        set iterm [$decoder getITerm]
        set item [list ITERM "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      BTERM {
        set item [list BTERM [[$decoder getBTerm] getName]]
      }
      RULE {
        set item [list RULE [rule_key [$decoder getRule]]]
      }
      default {
        error "keep: opcode $op is not handled"
      }
    }
    lappend items $item
  }
  # junction references as item indices
  set result {}
  foreach item $items {
    if {[lindex $item 0] in {JUNCTION SHORT VWIRE}} {
      set junction [string range [lindex $item 1] 1 end]
      if {![dict exists $index_of $junction]} {
        error "keep: junction $junction names no item"
      }
      lset item 1 [dict get $index_of $junction]
    }
    lappend result $item
  }
  return $result
}

proc find_rule {key} {
  global block tech
  if {$key eq "-"} {
    return ""
  }
  lassign [split $key /] rule_name layer_name
  set rule [$block findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} {
    set rule [$tech findNonDefaultRule $rule_name]
  }
  if {$rule eq "NULL"} {
    error "keep: no non-default rule $rule_name"
  }
  set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
  if {$layer_rule eq "NULL"} {
    error "keep: rule $rule_name has no layer $layer_name"
  }
  return $layer_rule
}

# raw opcodes and data of a wire
proc wire_raw {wire} {
  set raw {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend raw [$wire getOpcode $i]/[$wire getData $i]
  }
  return $raw
}

# writes the items as the net's new wire
proc write_wire {net items} {
  global block tech encoder
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  set new_id {}
  set path_rule -
  set index 0
  foreach item $items {
    set op [lindex $item 0]
    set id ""
    switch $op {
      PATH {
        # with the rule of the RULE item that follows it, if one does
        lassign $item - layer type
        set next [lindex $items [expr {$index + 1}]]
        if {[lindex $next 0] eq "RULE"} {
          set path_rule [lindex $next 1]
          $encoder newPath [$tech findLayer $layer] $type [find_rule $path_rule]
        } else {
          set path_rule -
          $encoder newPath [$tech findLayer $layer] $type
        }
      }
      JUNCTION - SHORT - VWIRE {
        error "keep: [$net getName] has a branch ($op), which the stage does not copy"
      }
      POINT {
        set id [$encoder addPoint [lindex $item 1] [lindex $item 2]]
      }
      POINT_EXT {
        set id [$encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3]]
      }
      VIA {
        set via [$block findVia [lindex $item 1]]
        if {$via eq "NULL"} {
          error "keep: no via [lindex $item 1] in the ECO's database"
        }
        set id [$encoder addVia $via]
      }
      TECH_VIA {
        set id [$encoder addTechVia [$tech findVia [lindex $item 1]]]
      }
      RECT {
        $encoder addRect {*}[lrange $item 1 4]
      }
      ITERM {
        lassign [split [lindex $item 1] /] inst_name pin_name
        $encoder addITerm [[$block findInst $inst_name] findITerm $pin_name]
      }
      BTERM {
        $encoder addBTerm [$block findBTerm [lindex $item 1]]
      }
      RULE {
        if {[lindex $item 1] ne $path_rule || [lindex $items [expr {$index - 1}] 0] ne "PATH"} {
          error "keep: a rule that does not follow its path ([lindex $item 1])"
        }
      }
    }
    if {$id ne ""} {
      dict set new_id $index $id
    }
    incr index
  }
  $encoder end
}

# pins of a net, by name
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# box of a wire's points
proc items_box {items} {
  set xs {}
  set ys {}
  foreach item $items {
    if {[lindex $item 0] in {POINT POINT_EXT}} {
      lappend xs [lindex $item 1]
      lappend ys [lindex $item 2]
    }
  }
  if {![llength $xs]} {
    error "keep: a wire without points"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# the points that only one of two wires has; none if the two have the same
# points in another order
proc changed_points {items other} {
  set points {}
  foreach item [concat $items $other] {
    if {[lindex $item 0] in {POINT POINT_EXT}} {
      dict incr points "[lindex $item 1] [lindex $item 2]"
    }
  }
  set seen_once {}
  foreach list [list $items $other] {
    set own {}
    foreach item $list {
      if {[lindex $item 0] in {POINT POINT_EXT}} {
        dict set own "[lindex $item 1] [lindex $item 2]" 1
      }
    }
    lappend seen_once $own
  }
  set changed {}
  foreach point [dict keys $points] {
    if {!([dict exists [lindex $seen_once 0] $point] && [dict exists [lindex $seen_once 1] $point])} {
      lappend changed [concat POINT $point]
    }
  }
  return $changed
}

# area that the ECO's wires take, grown by the clearance
set eco_boxes {}
foreach name [dict keys $eco_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  lassign [items_box [wire_items [$net getWire]]] x0 y0 x1 y1
  lappend eco_boxes [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
    [expr {$x1 + $clearance}] [expr {$y1 + $clearance}] $name]
}

proc near_eco {items} {
  global eco_boxes
  if {![llength $items]} {
    return ""
  }
  lassign [items_box $items] x0 y0 x1 y1
  foreach eco $eco_boxes {
    lassign $eco ex0 ey0 ex1 ey1 name
    if {$x1 >= $ex0 && $x0 <= $ex1 && $y1 >= $ey0 && $y0 <= $ey1} {
      return $name
    }
  }
  return ""
}

# nets to restore
set same 0
set restored {}
set kept_new {}
set changed_pins {}
set removed {}
set compared 0
foreach start_net [$start_block getNets] {
  if {[$start_net isSpecial] || [$start_net getSigType] in {POWER GROUND}} continue
  set name [$start_net getName]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend removed $name
    continue
  }
  if {[dict exists $eco_nets $name]} continue
  set start_wire [$start_net getWire]
  set wire [$net getWire]
  if {$start_wire eq "NULL" && $wire eq "NULL"} continue
  incr compared
  if {[net_pins $start_net] ne [net_pins $net]} {
    lappend changed_pins $name
    continue
  }
  if {$start_wire eq "NULL" || $wire eq "NULL"} {
    error "keep: net $name is routed in only one of the two databases"
  }
  set start_items [wire_items $start_wire]
  set items [wire_items $wire]
  if {$start_items eq $items} {
    incr same
    continue
  }
  set near [near_eco [changed_points $items $start_items]]
  if {$near ne ""} {
    lappend kept_new "$name (within $clearance_um um of $near)"
    continue
  }
  if {$fault && ![llength $restored]} {
    # planted fault: one point of the copy moves by one unit
    for {set i 0} {$i < [llength $start_items]} {incr i} {
      if {[lindex $start_items $i 0] eq "POINT"} {
        set written [lreplace $start_items $i $i [list POINT [expr {[lindex $start_items $i 1] + 1}] [lindex $start_items $i 2]]]
        break
      }
    }
  } else {
    set written $start_items
  }
  write_wire $net $written
  set copy [wire_items [$net getWire]]
  if {$copy ne $start_items} {
    for {set i 0} {$i < [llength $copy] && [lindex $copy $i] eq [lindex $start_items $i]} {incr i} {}
    error "keep: the copy of $name differs from the start at item $i: [lindex $copy $i] against [lindex $start_items $i]"
  }
  # The raw words hold layer, via and pin numbers, which are the start's
  # for every cell that the ECO did not add.
  set copy_raw [wire_raw [$net getWire]]
  set start_raw [wire_raw $start_wire]
  if {$copy_raw ne $start_raw} {
    for {set i 0} {$i < [llength $copy_raw] && [lindex $copy_raw $i] eq [lindex $start_raw $i]} {incr i} {}
    error "keep: the raw copy of $name differs from the start at word $i: [lindex $copy_raw $i] against [lindex $start_raw $i]"
  }
  lappend restored $name
}

if {[llength $changed_pins]} {
  error "keep: nets outside the ECO's list whose pins changed: [join $changed_pins {, }]"
}

set handle [open $reports/eco1_keep.rpt w]
puts $handle "start database $::env(ECO_START)"
puts $handle "nets of the ECO (routed anew) [dict size $eco_nets]"
puts $handle "nets of the start that the ECO removed [llength $removed]: [join $removed {, }]"
puts $handle "other routed nets compared with the start $compared"
puts $handle "  wire equal to the start $same"
puts $handle "  start wire copied back [llength $restored]"
puts $handle "  new wire kept, within $clearance_um um of an ECO net [llength $kept_new]"
foreach name $restored {
  puts $handle "copied back: $name"
}
foreach entry $kept_new {
  puts $handle "kept new: $entry"
}
close $handle
puts [exec head -6 $reports/eco1_keep.rpt]

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $out_dir/5_3_keep.odb
