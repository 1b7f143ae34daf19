# Picture of a level's spare cells over its dimmed layout
#   LEVEL_DIR=flow/LEVEL ODB=DATABASE PNG=PICTURE [WORK_DIR=FOLDER] openroad -no_init -no_splash -exit -threads 4 flow/spare/picture.tcl

source $::env(LEVEL_DIR)/settings.tcl
source [file dirname [info script]]/../scripts/platform.tcl

set script flow/spare/picture.tcl
set odb $::env(ODB)
set png $::env(PNG)
if {![file exists $odb]} {
  puts "SPARE PICTURE FAIL: $odb is missing"
  exit 1
}
set work [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "[file rootname $odb]_spare_picture"}]
file mkdir $work [file dirname $png]
file delete $png
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# spare boxes
set boxes_file $work/spares.txt
set handle [open $boxes_file w]
set count 0
set clusters {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set cluster [expr {[regexp {^spare_(c\d+)_} [$inst getName] -> number] ? $number : [$inst getName]}]
  puts $handle [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] $cluster \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  dict set clusters $cluster 1
  incr count
}
close $handle
if {!$count} {
  puts "SPARE PICTURE FAIL: $odb holds no spare_* instance"
  exit 1
}

# KLayout draws the picture from the DEF in batch, as for the flow's own
# pictures, because the OpenROAD GUI can't write images without a display.
set def $work/[file rootname [file tail $odb]].def
write_def $def
set title "[$block getName] spare cells: $count in [dict size $clusters] clusters (red, clusters framed)"
set subtitle "from $odb by $script"
set klayout_script $work/picture.py
set handle [open $klayout_script w]
puts $handle {import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.lef_files = lefs.split("\n")
config.produce_cell_outlines = True
config.produce_obstructions = False
config.produce_special_routing = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(def_file, options, True)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell
die = top.dbbox()

# macro and block outlines, spares and their cluster frames
spares = layout.layer(pya.LayerInfo(1001, 0, "SPARES"))
frames = layout.layer(pya.LayerInfo(1002, 0, "SPARE_CLUSTERS"))
labels = layout.layer(pya.LayerInfo(1003, 0, "TITLE"))
outlines = layout.layer(pya.LayerInfo(1004, 0, "MACROS"))
for instance in top.each_inst():
    if instance.cell.name in macros.split():
        top.shapes(outlines).insert(instance.bbox())
cluster_boxes = {}
with open(boxes) as handle:
    for line in handle:
        name, cluster, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(spares).insert(box)
        cluster_boxes[cluster] = cluster_boxes.get(cluster, pya.DBox()) + box
# A frame wider than the cluster keeps small clusters visible on the top.
pad = 0.008 * max(die.width(), die.height())
for box in cluster_boxes.values():
    top.shapes(frames).insert(box.enlarged(pad, pad))

# two title lines above the die, each scaled to fit its width
generator = pya.TextGenerator.default_generator()
height = 0.03 * die.height()
y = die.top + height
for text in (subtitle, title):
    region = generator.text(text, layout.dbu, 1.0)
    box = region.bbox()
    scale = min(height / (box.height() * layout.dbu), 0.98 * die.width() / (box.width() * layout.dbu))
    region = generator.text(text, layout.dbu, scale)
    region.move(int(round(die.left / layout.dbu)) - region.bbox().left, int(round(y / layout.dbu)) - region.bbox().bottom)
    top.shapes(labels).insert(region)
    y += 1.5 * height

for node in view.each_layer():
    info = layout.get_info(node.layer_index())
    if info.name.split(".")[0] in ("M8", "M9", "V8"):
        node.visible = False
    else:
        node.fill_color = 0xe4e4e4
        node.frame_color = 0xc8c8c8
        node.dither_pattern = 2
        node.width = 0

# Our layers come last in the list, so they are drawn over the layout.
for layer, color, pattern, width in ((outlines, 0x808080, 1, 1), (frames, 0xe00000, 1, 3), (spares, 0xe00000, 0, 1), (labels, 0x000000, 0, 1)):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % layout.get_info(layer).layer
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 1600, int(1600 * (die.height() + 4.5 * height) / die.width()) + 60)
}
close $handle

# KLayout takes a relative LEF path from the DEF's folder.
set lefs [lmap file [lef_files $vt_list $macros] {file normalize $file}]
set outlined [concat $macros [expr {[info exists blocks] ? $blocks : {}}]]
if {[catch {exec klayout -zz -r $klayout_script -rd def_file=$def -rd png=$png -rd boxes=$boxes_file \
      -rd lefs=[join $lefs \n] -rd macros=[join $outlined] -rd title=$title -rd subtitle=$subtitle 2>@1} message] || ![file exists $png]} {
  puts "SPARE PICTURE FAIL: KLayout wrote no picture: $message"
  exit 1
}
puts "spare picture $png written by $script from $odb: $count cells in [dict size $clusters] clusters"
