# Layout picture from a list of boxes
import os
import pya

boxes = os.environ["PICTURE_BOXES"]
picture = os.environ["PICTURE_PNG"]

# Put each kind of box on a layer of its own
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = {
    "die": (0, 0xffffff, 0x000000, 1),
    "part": (1, 0xdde6f0, 0x33506e, 0),
    "cell": (2, 0x6f95c2, 0x6f95c2, 0),
    "sram": (3, 0x8a5a2b, 0x4d3015, 0),
    "pin": (4, 0xc03030, 0xc03030, 0),
}
layers = {kind: layout.layer(number, 0) for kind, (number, *_) in styles.items()}
with open(boxes) as stream:
    for line in stream:
        kind, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

# Draw the partitions under their cells, SRAMs and pins
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, True)
view.cellview(index).cell = top
for kind, (number, fill, frame, hollow) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 600, 400)
print(f"wrote {picture}")
