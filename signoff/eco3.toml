include = ["signoff/bcjr_top.limits.toml", "signoff/bcjr_top.bumps.toml"]
design = "$eco/bcjr_top.json"
patience = 6

# ECO 3's results, release 2.1's top (ECO 2) that it starts from, the
# spare partition's views and its release run of sign-off, which the levels
# check reads. make eco3-signoff sets them from the stage's variables.
[vars]
eco = "build/eco3"
start = "build/eco2"
views = "build/bcjr_part_spare/views"
part_report = "build/signoff/release_part_spare/report.json"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# outline: the released rectangle
[[goal]]
figure = "die_width_um"
min = 522.283
max = 522.293

[[goal]]
figure = "die_height_um"
min = 213.835
max = 213.845

# A metal-only change: release 2.1's cells in their places, fill too.
[frozen]
start = "$start/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Nets rerouted
# New nets, one on each spare's output: the filter's 45 gates (eight XOR2
# compares and their inverters, four NOR2, two NAND2 and a NOR2 in the AND
# tree, two inverters and four buffers for equal and differ, eight AO22
# and eight XOR2 inverters), its sixteen flops, and a spare inverter as a
# high tie for at most four pins, one for each of at most eleven high pins
# (three of the pass filter, eight XOR2 inputs): at most 72. Nets of the
# start that gain or lose a pin: the eight synchronizer outputs of FRAMES,
# the fabric reset nets whose pins are tied (at most 10), the eight scan
# paths that are cut, the leaf clock and scan enable nets of the new flops
# (at most 16 each) and the tie nets of the clusters whose cells are taken
# or that tie a pin low (at most 31). reports/eco3_rewire.rpt lists them:
# on release 2.1's top the stage gave 115 (65 new, 50 of the start, with
# nine leaf clock nets, four scan enable nets and 18 tie nets). Every
# other net is held out of the router, except a net that a routing round
# finds in the way or within 0.1 um of an ECO wire, and the keep stage
# writes the start's wire back on it unless it lies within 2 um of an ECO
# wire. The bound of 160 leaves 48 for those; ECO 2 had 17.
[[goal]]
figure = "nets_rerouted"
max = 160

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "bcjr_part"
lef = "$views/bcjr_part.lef"
gds = "$views/bcjr_part.gds"
lib = { slow = "$views/bcjr_part_SS.lib", typical = "$views/bcjr_part_TT.lib", fast = "$views/bcjr_part_FF.lib" }
report = "$part_report"

[[mode]]
name = "func"
sdc = ["constraints/bcjr_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcjr_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bcjr_top/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are substituted after the floorplan and stitched into chains after placement"

# configuration crossing
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge", "need"]
reason = "The configuration request, its acknowledge and the core's need flag are registered levels of a four-phase handshake. Each enters a two-flop synchronizer on the receiving clock and holds its level until the other side has answered (siena-bcjr specification, section Configuration sets)."

[[crossing]]
scheme = "qualified"
from = ["held_scale", "held_taps"]
to = ["cfg_scale", "cfg_taps"]
reason = "The held set is written only while the request is low or already acknowledged, so it does not change from the fabric edge that raises the request until the core has acknowledged it. The core takes it only when the request has passed its two-flop synchronizer on clk_core, at least two core cycles after that edge, and the data path is bounded to 1 ns (siena-bcjr specification, section Configuration sets, and siena-bcjr interface, section Where requests meet)."

# status to the register file
[[crossing]]
scheme = "synchroniser"
from = ["overflow"]
reason = "STATUS.overflow is a registered level on clk_core, the OR of the partitions' sticky queue overflow flags, which hold until a core reset. It passes a two-flop synchronizer on clk_fabric (siena-bcjr interface, section Registers)."

[[crossing]]
scheme = "synchroniser"
from = ["core_idle", "u_reset_sync_core.stable"]
reason = "STATUS.idle and STATUS.core_reset are single registered levels, each read through a two-flop synchronizer on clk_fabric (siena-bcjr interface, section Registers)."

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.gen_sync_pass[*].u_sync.d"]
reason = "The pass number changes only at the first beat of a frame, at least eight core cycles apart. Each bit passes a two-flop synchronizer, and the register file takes a value only after it has read the same in two fabric cycles running, so bits that resolve in different cycles are never mixed (siena-bcjr interface, section Registers)."

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.gen_sync_frames[*].u_sync.d"]
reason = "The frame count crosses as a registered Gray code, which changes by one bit for each frame that leaves, but a core reset clears every bit on one core edge, and the bits reach their synchronizers at different times. Each bit passes a two-flop synchronizer, and the register file takes a value only after it has read the same in two fabric cycles running, so a mix of the old and the cleared count is never taken (siena-bcjr interface, section Registers)."

[[crossing]]
scheme = "synchroniser"
from = ["error_toggle"]
reason = "A misplaced tag toggles a registered level in the distributor. It passes a two-flop synchronizer on clk_fabric, and the register file sets STATUS.format_error on each change that it sees after two more flops (siena-bcjr interface, sections Sample beat and Registers)."

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "Each reset pin asserts asynchronously at the clear pins of its own reset synchronizer and is released through its two flops on its own clock (siena-bcjr specification, section Resets, and siena-bcjr interface, section Resets)."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift", "capture"]
reason = "The reset synchronizers are not scan flops, so test mode bypasses them and each reset pin drives the synchronous resets of its clock's logic directly. In test the reset pins are inputs of the pattern, set before the capture pulse and held through it, and the path from each pin is bounded to 1 ns (siena-bcjr specification, sections Scan and Resets)."

# scan inputs
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "A partition's scan inputs reach only the scan input of its first scan flop in each chain, through buffers. Outside shift scan_en is low, so that flop takes its functional input and the scan input is never captured. In shift it is timed against its chain's own shift clock (siena-bcjr specification, section Scan, and siena-bcjr interface, section Top-level ports)."

# register map
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[10]", "ahb_hrdata[11]", "ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[14]", "ahb_hrdata[15]", "ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "No register is wider than 10 bits (STATUS.overflow at bit 9 is the highest), so read data bits 31 to 10 always read 0 (siena-bcjr interface, section Registers)."

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "The highest writable bit is STATUS.format_error at bit 8. SCALE and the taps take bits 7 to 0 and CTRL.commit bit 0, so write data bits 31 to 9 are never stored (siena-bcjr interface, section Registers)."

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "The slave has zero wait states and treats NONSEQ and SEQ alike, so a transfer is selected by ahb_htrans[1] alone and IDLE and BUSY are both ignored (siena-bcjr interface, section Registers)."

# sample tags
[[allow]]
what = "unread_input"
names = ["smp_data[46]"]
reason = "Tag bit 4 (lane 2, bit 14) is reserved and ignored. The distributor writes the window's configuration generation in its place on in_data (siena-bcjr interface, sections Sample beat and Partition ports)."
