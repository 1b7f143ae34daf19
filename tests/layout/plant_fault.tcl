# A copy of a level's database with one planted layout fault

read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set fault $::env(FAULT)

# standard cells
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  lappend cells $inst
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

switch $fault {
  slvt {
    # Cells with an SLVT twin are swapped in turn until 30% are SLVT.
    set wanted [expr {int(ceil(0.30 * [llength $cells]))}]
    set swapped 0
    foreach inst $cells {
      if {$swapped >= $wanted} break
      set name [[$inst getMaster] getName]
      if {![regsub {_(L|R)$} $name _SL twin_name]} continue
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr swapped
    }
    if {$swapped < $wanted} {
      error "only $swapped of $wanted cells have an SLVT twin"
    }
    puts "swapped $swapped of [llength $cells] cells to SLVT"
  }
  hold {
    # Dummy hold buffers of 10% of the cell area are added. They stand
    # unconnected on the core's origin, since only their area is counted.
    set buffer [$db findMaster BUFx2_ASAP7_75t_R]
    set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / $dbu / $dbu}]
    set count [expr {int(ceil(0.10 * $cell_area / $buffer_area))}]
    set core [$block getCoreArea]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $buffer hold_planted_$i]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
    }
    puts "added $count hold buffers of [format %.1f [expr {$count * $buffer_area}]] um2"
  }
  utilization {
    # Unconnected buffers of two points of the core area are added, which
    # takes any utilization within the half-point band out of it.
    set buffer [$db findMaster BUFx2_ASAP7_75t_R]
    set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / $dbu / $dbu}]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
    set count [expr {int(ceil(0.02 * $core_area / $buffer_area))}]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $buffer planted_$i]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
    }
    puts "added $count buffers of [format %.1f [expr {$count * $buffer_area}]] um2"
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(OUT)
