import klayout.db as db
import klayout.lay as lay

# Rectangles from the placed database, one "kind x1 y1 x2 y2" line each, in um
colors = {"link0": 0xd62728, "link1": 0x2ca02c, "link2": 0x1f77b4, "common": 0xff7f0e,
          "other": 0x7f7f7f, "macro": 0x9467bd, "region": 0x000000, "die": 0x000000}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cae")
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(colors)}
with open(boxes) as listing:
    for line in listing:
        kind, *numbers = line.split()
        box = db.DBox(*(float(number) for number in numbers))
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.show_layout(layout, False)
view.add_missing_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    kind = layout.get_info(properties.layer_index()).name
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 1 if kind in ("region", "die") else 0
    properties.width = 2 if kind in ("region", "die") else 0
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_fit()
view.save_image(image, 1600, 1600)
