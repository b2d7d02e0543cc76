import pya

# Spare groups in red and decap in green over the cell outlines, from a DEF
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/5)"
config.macro_resolution_mode = 1
config.instance_property_name = "name"

layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()
spare_layer = layout.layer(pya.LayerInfo(250, 1, "SPARE"))
decap_layer = layout.layer(pya.LayerInfo(250, 2, "DECAP"))
spares = 0
decaps = 0
for instance in top.each_inst():
    name = instance.property("name") or ""
    cell = layout.cell(instance.cell_index).name
    if str(name).startswith("spare_g"):
        top.shapes(spare_layer).insert(instance.bbox().enlarged(2000, 2000))
        spares += 1
    elif cell.startswith("sg13g2_decap_"):
        top.shapes(decap_layer).insert(instance.bbox())
        decaps += 1
if spares == 0 or decaps == 0:
    raise RuntimeError(f"base picture: {spares} spare cells and {decaps} decap cells in {source}")

view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
colours = {"OUTLINE": 0xc0c0c0, "DECAP": 0x30a040, "SPARE": 0xd00000}
for layer in view.each_layer():
    name = layer.source.split(" ")[0]
    layer.visible = name in colours
    if name in colours:
        layer.fill_color = colours[name]
        layer.frame_color = colours[name]
        layer.dither_pattern = 0 if name != "OUTLINE" else 1
view.update_content()
view.save_image(out, 1600, 1000)
print(f"base picture: {spares} spare cells, {decaps} decap cells")
