include = ["signoff/bcjr_top.limits.toml", "signoff/bcjr_top.bumps.toml"]
design = "designs/bcjr_top.json"
patience = 6

[files]
synth = "build/bcjr_top/1_synth.v"
odb = "build/bcjr_top/6_final.odb"
gds = "build/bcjr_top/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "bcjr_part"
lef = "build/bcjr_part/views/bcjr_part.lef"
gds = "build/bcjr_part/6_final.gds"
lib = { slow = "build/bcjr_part/views/bcjr_part_SS.lib", typical = "build/bcjr_part/views/bcjr_part_TT.lib", fast = "build/bcjr_part/views/bcjr_part_FF.lib" }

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
