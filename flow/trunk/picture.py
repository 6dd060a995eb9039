import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
# read every macro from its LEF
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)

# one box for each placed cell and tile, drawn in place of the cells'
# contents; tap cells and the grid's vias are left out
top = layout.top_cell()
cells = layout.layer(pya.LayerInfo(1000, 0, "CELLS"))
tiles = layout.layer(pya.LayerInfo(1001, 0, "TILES"))
for inst in top.each_inst():
    if inst.cell.name.startswith(("TAPCELL", "VIA_", "via")):
        continue
    target = tiles if inst.cell.name == "npu_tile" else cells
    top.shapes(target).insert(inst.bbox())
top.flatten(True)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()

# cells, tiles, the M7 supply straps and the pins
shown = {"CELLS": 0xff1b5e20, "TILES": 0xffcfd8dc, "M7": 0xff90a4ae, "M4.PIN": 0xffd50000, "M5.PIN": 0xffd50000}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    name = props.source_name
    props.visible = name in shown
    if name in shown:
        props.fill_color = shown[name]
        props.frame_color = shown[name]
        props.dither_pattern = 0
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
view.save_image(png, int(width), int(height))
