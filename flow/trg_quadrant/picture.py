# ----------------------------------------------------------------------
# picture.py                        PNG of the routed partition's GDS
# ----------------------------------------------------------------------
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Routing metal and pins only, since the cells' inner layers and the fill
# turn the whole block grey at this scale
shown = {(68, 20), (69, 20), (70, 20), (71, 20), (68, 16), (69, 16), (70, 16), (71, 16)}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    view.set_layer_properties(layers, node)
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 900, 907)
