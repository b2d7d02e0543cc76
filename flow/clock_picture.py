import pya

# Depths of the clock network in turn, from the pin to the leaf buffers; the registers are left out
COLOURS = [0xd00000, 0xe06000, 0xc0a000, 0x40a000, 0x00a080, 0x0070d0, 0x4040d0, 0x8040c0, 0xb060b0, 0xa0a0a0,
           0xb0b0b0, 0xc0c0c0]

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("CLOCK")
outline = layout.layer(1, 0)
macros = layout.layer(2, 0)
levels = {}


def box(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    return pya.DBox(x0, y0, x1, y1)


with open(segments) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "die":
            top.shapes(outline).insert(pya.DPath([pya.DPoint(*p) for p in
                                                  [(float(fields[1]), float(fields[2])), (float(fields[3]), float(fields[2])),
                                                   (float(fields[3]), float(fields[4])), (float(fields[1]), float(fields[4])),
                                                   (float(fields[1]), float(fields[2]))]], 2.0))
        elif fields[0] == "macro":
            top.shapes(macros).insert(box(fields[1:5]))
        elif fields[0] == "segment":
            depth = min(int(fields[1]), len(COLOURS) - 1)
            if depth not in levels:
                levels[depth] = layout.layer(10 + depth, 0)
            if fields[2] == "sink":
                continue
            x0, y0, x1, y1 = (float(value) for value in fields[3:7])
            width = 8.0 if depth <= 3 else 4.0 if depth <= 5 else 1.5
            top.shapes(levels[depth]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], width))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "CLOCK"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
for info, colour in [((1, 0), 0x303030), ((2, 0), 0xd0d0e0)] + [((10 + depth, 0), COLOURS[depth]) for depth in levels]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info[0]}/{info[1]}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.update_content()
view.save_image(out, 1600, 800)
