# Small picture of a routed level for the README: cells and signal wires,
# with the supply grid left out and each hardened block drawn as its outline
#   klayout -zz -r flow/handoff/picture.py -rd def_file=DEF -rd png=PNG -rd lefs="LEF ..." -rd blocks="NAME ..."
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.produce_obstructions = False
config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# block outlines on a layer of their own
frames = layout.layer(pya.LayerInfo(1000, 0, "BLOCKS"))
for instance in top.each_inst():
    if instance.cell.name in blocks.split():
        top.shapes(frames).insert(instance.bbox())
view.add_missing_layers()

for layer in view.each_layer():
    name = layout.get_info(layer.layer_index()).name
    if name.split(".")[0] in ("M8", "M9", "V8"):
        layer.visible = False
    elif "OUTLINE" in name.upper():
        layer.frame_color = 0x505050
        layer.dither_pattern = 1
    elif name == "BLOCKS":
        layer.frame_color = 0xffff00
        layer.fill_color = 0xffff00
        layer.dither_pattern = 1
        layer.width = 3
view.zoom_fit()
view.save_image(png, 1600, 700)
