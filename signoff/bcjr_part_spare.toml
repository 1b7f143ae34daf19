include = "signoff/bcjr_part.limits.toml"
design = "designs/bcjr_part.json"
patience = 3

# The spare base's results and the released partition that it starts
# from. make spare-part-signoff sets them from the stage's variables.
[vars]
spare = "build/bcjr_part_spare"
start = "build/bcjr_part"

[files]
synth = "$spare/1_synth.v"
odb = "$spare/6_final.odb"
gds = "$spare/6_final.gds"

# outline: the released rectangle
[[goal]]
figure = "die_width_um"
min = 165.451
max = 165.461

[[goal]]
figure = "die_height_um"
min = 84.775
max = 84.785

# Spares are placed on sites that fillers held, and nothing else moves.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The spare flops are new flops of the clock tree check, with their clock pins tied low and on no clock net. The spare stage places every spare on sites that its fillers held and moves no other cell. Sign-off's placement item does not count fillers, so the fillers that the stage removed are listed in its reports/spare_fillers_removed.txt and not here, since an except name that matches no change fails. make spare-except writes the list from the stage's report."
except = ["spare_c00_flop0", "spare_c00_flop1", "spare_c01_flop0", "spare_c01_flop1", "spare_c02_flop0", "spare_c02_flop1", "spare_c03_flop0", "spare_c03_flop1", "spare_c04_flop0", "spare_c04_flop1", "spare_c05_flop0", "spare_c05_flop1", "spare_c06_flop0", "spare_c06_flop1", "spare_c07_flop0", "spare_c07_flop1", "spare_c08_flop0", "spare_c08_flop1", "spare_c09_flop0", "spare_c09_flop1", "spare_c10_flop0", "spare_c10_flop1", "spare_c11_flop0", "spare_c11_flop1", "spare_c12_flop0", "spare_c12_flop1", "spare_c13_flop0", "spare_c13_flop1"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/bcjr_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcjr_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bcjr_part/capture.sdc"]

# partition port budgets: every port is registered on both sides
[[timing.port]]
name = "*"
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are substituted after the floorplan and stitched into chains after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition keeps the test_mode pin of the partition port list, but nothing in it depends on test mode: scan_en alone holds the SRAM enables off and forces the clock gate on in shift"
