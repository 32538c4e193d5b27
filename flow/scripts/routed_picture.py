import pya

# GDS layer, colour, dither pattern (0 solid, 1 hollow). The supply straps on M5 and M6 are
# drawn first and hollow, so that the signal layers show over them.
LAYERS = [
    ("M6", 60, 0xc9b8e0, 1), ("M5", 50, 0xf0b0b0, 1), ("M1", 19, 0x9a9a9a, 0),
    ("M2", 20, 0x2a6fdb, 0), ("M3", 30, 0x2a9d3f, 0), ("M4", 40, 0xe07a00, 0),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for name, layer, colour, pattern in LAYERS:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    props.name = name
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
# Small enough to commit with a run record
view.save_image(png, 800, 430)
print(f"picture: {png}")
