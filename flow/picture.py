import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/5)"
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(source, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Cell outlines, the upper supply layers and the ports
colours = {"OUTLINE": 0x606060, "Metal5": 0x3070d0, "TopMetal1": 0xe09000, "TopMetal2": 0x30a040,
           "Metal2.PIN": 0xd00000, "Metal3.PIN": 0xd00000, "Metal4.PIN": 0xd00000}
for layer in view.each_layer():
    name = layer.source.split(" ")[0]
    layer.visible = name in colours
    if name in colours:
        layer.fill_color = colours[name]
        layer.frame_color = colours[name]
        layer.dither_pattern = 1 if name == "OUTLINE" else 0
view.update_content()
view.save_image(out, 1600, 1000)
