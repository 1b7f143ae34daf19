# bcjr_part power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 rails and M2 followpins carry the rows, M5 and M6 straps cross the
# whole partition, and the supply pins are the M6 straps, which the top
# reaches with vias from M7. The M5 straps stand 2.7 um apart: at 5.4 um
# the rails ran up to 4 um past their last via at the ends of the rows
# beside the SRAMs, where the SRAM inputs' hold buffers crowd, and dropped
# 0.44% on VSS at the workload and 0.62% in shift there.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The macros' supply pins are horizontal M4 bars across their full width, so
# an M5 grid of wide straps at four times the core's density picks them up
# and joins the M6 straps. Each macro draws about 7 mA in sign-off's power,
# and with half the density and narrow straps the drop at its pins was
# 3.8 mV, 0.55%. M6 straps of the macro grid would cut the core's M6 over
# the macros and leave them unconnected.
# The grid has no halo. With the placement halo there, the core grid left
# out its M5 straps over the first row above each macro, whose rails then
# ran 20 um between vias and dropped 9 mV on VSS.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# SRAM pin landings
# The M4 landing of each M4-M5 via takes the height of the SRAM's 96 nm pin
# bar, an even multiple of the 24 nm minimum width, which M4.W.3 forbids.
# Grown to 120 nm it stood out of the bar and bent the M4 outline
# (M4.AUX.3), since sign-off draws the black-box SRAMs' LEF pins. So each
# landing shrinks to 72 nm inside the bar, over one row of cuts.
set min_width [ord::microns_to_dbu 0.024]
foreach via [[ord::get_db_block] getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  if {[[$params getBottomLayer] getName] ne "M4"} {
    continue
  }
  set rows [$params getNumCutRows]
  set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] + 2 * [$params getYBottomEnclosure]}]
  if {$height % (2 * $min_width) == 0} {
    $params setNumCutRows 1
    $params setYBottomEnclosure [expr {($height - $min_width - [$params getYCutSize]) / 2}]
    $via setViaParams $params
  }
}
