# ----------------------------------------------------------------------
# picture.py                      PNG of a placed top from its DEF
# ----------------------------------------------------------------------
# klayout -zz -r picture.py -rd layout=FILE -rd png=FILE -rd lefs=A,B,...
# LEF paths must be absolute, since KLayout reads them from the DEF's folder.
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split(",")
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"
lefdef.produce_obstructions = True
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()

# Cell outlines, placement blockages and pins only
shown = ("OUTLINE", "PLACEMENT_BLK", "PIN")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = any(word in node.source for word in shown)
    view.set_layer_properties(layers, node)
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 1400, 1340)
