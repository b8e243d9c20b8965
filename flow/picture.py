# =============================================================================
# picture.py : PNG of a level's final GDS
# =============================================================================

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Only the named layers, without text
view.set_config("text-visible", "false")
view.set_config("background-color", "#000000")
shown = [int(layer) for layer in layers_shown.split()]
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = node.source_layer in shown and node.source_datatype == 0
    view.set_layer_properties(iterator, node)
    iterator.next()

view.zoom_fit()
view.save_image(png, int(width), int(height))
print(f"picture: {png}")
