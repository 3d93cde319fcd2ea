import klayout.lay as lay

# Routed layout in the platform's layer colours, with M8 and up hidden so that cells and
# signal wires show
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_props)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    if properties.source_layer >= 80:
        properties.visible = False
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_fit()
view.save_image(image, 1200, 1200)
