# bcjr_top power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# strap sizes
# At the workload each partition draws 44.85 mW on 14,030 um2, 3.2 W/mm2,
# so over a partition a rail carries 4.6 uA/um2 at 0.7 V and a bump that
# feeds 5,000 um2 about 23 mA. M8 and M9 count 0.40 ohm a square at
# sign-off. A strap may be 2 um wide at most (M8.W.5), and straps of 1 um
# or more stand 1 um apart (M8.S.8), so straps of 2 um every 6 um for each
# net make a mesh of 0.40 x 6 / 2 = 1.2 ohm a square in each direction. A
# bump that feeds over its 16 um pad a cell of 40 um radius then drops
# about
#   23 mA x 1.2 / (2 pi) x (ln(40 / 8) - 1/2) = 4.9 mV
# or 0.7% of the supply, where straps of 1.6 um every 10 um (2.5 ohm a
# square) dropped 10 mV. That leaves most of the top's 2.0% for M7 and the
# vias down to the partitions' M6 pins and the top's own M5 and M6 straps.
# M7 straps of 0.544 um every 10.24 um cross the partitions' M6 pins, which
# repeat every 5.4 um, so every partition takes current at about 250
# crossings for each net, 0.25 mA each through 28 cuts of V6.

# top grid
# The M5 and M6 straps and the rails stop at the partitions' halo, while M7,
# M8 and M9 run over the whole die. The M9 straps are the top's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing $m7_strap_spacing -pitch $m7_strap_pitch -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing rules, so they get
# wider cut pitches.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# The top's M7 straps pass over every partition and drop onto its M6 pins.
# The partition grid has no halo. With the placement halo there, the core
# grid left out its M5 straps over the spine's first row, whose VSS rail
# then had no via across most of the die.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells bcjr_part -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# V6 arrays onto the partitions
# The partition's supply pins come in pieces, one for each V5 landing, and
# pdngen fits each array into one piece. Where a cut between two pieces
# runs under an M7 strap, the array loses columns, so each such array is
# replaced by the full array of the crossing. The M6 strap under it is
# whole in the partition's layout.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}

proc over_partition {x y} {
  foreach box $::partitions {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set v6_arrays {}
set full_via ""
set full_cuts 0
foreach net_name {VDD VSS} {
  set m7_straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M7"} {
          lappend m7_straps($net_name) [list [$box xMin] [$box xMax]]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} continue
      lassign [$box getViaXY] x y
      if {![over_partition $x $y]} continue
      set params [$via getViaParams]
      set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
      lappend v6_arrays [list $net_name $swire $box $x $y $cuts]
      if {$cuts > $full_cuts} {
        set full_cuts $cuts
        set full_via $via
      }
    }
  }
}

set widened 0
set total_cuts 0
foreach array $v6_arrays {
  lassign $array net_name swire box x y cuts
  if {$cuts < $full_cuts} {
    set strap ""
    foreach span $m7_straps($net_name) {
      if {[lindex $span 0] <= $x && [lindex $span 1] >= $x} {
        set strap $span
      }
    }
    if {$strap eq ""} {
      error "no $net_name M7 strap over the V6 array at $x $y"
    }
    set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $full_via $centre $y STRIPE
    incr widened
  }
  incr total_cuts $full_cuts
}
puts "V6 onto the partitions: [llength $v6_arrays] arrays, $total_cuts cuts, $widened widened to [$full_via getName]"

# bumps
# The feed points go to a [power] table for the sign-off configuration.
source $::env(LEVEL_DIR)/bumps.tcl
write_bump_sources $out_dir/bumps.toml
