import pya

# Colour and klayout dither pattern: 0 solid, 1 hollow, 5 hatched
COLOURS = {
    "die": (0x000000, 1), "tile": (0xc8ccd0, 0), "sram": (0x6a4c93, 0), "fence": (0xe07a00, 5),
    "tap": (0xd0d0d0, 0), "logic": (0x8fb8de, 0), "port_buffer": (0x2a9d3f, 0),
    "history": (0x1f5fa8, 0), "ring": (0xd62828, 0), "axi": (0xf4a300, 0), "regs": (0x8a5a00, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        if kind not in layers:
            layers[kind] = (len(layers) + 1, layout.layer(len(layers) + 1, 0, kind))
        top.shapes(layers[kind][1]).insert(pya.Box(*map(int, corners)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
# Drawn in this order, so that cells show over the die and fences over everything.
order = ["die", "tile", "sram", "tap", "logic", "port_buffer", "history", "ring", "axi", "regs", "fence"]
view.clear_layers()
for kind in order:
    if kind not in layers:
        continue
    colour, pattern = COLOURS[kind]
    props = pya.LayerPropertiesNode()
    props.source = f"{layers[kind][0]}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    props.transparent = kind == "fence"
    props.name = kind
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 660)
