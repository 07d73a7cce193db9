# ============================================================================
# image.py: picture of a placed rqs database, from its DEF
# ============================================================================
# Run as: klayout -zz -r flow/rqs/image.py -rd layout=DEF -rd out=PNG -rd lefs="LEF ..."

import os

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell and macro outlines, the top metal and the pins; the lower metals
# only clutter a die-wide picture.
shown = ("OUTLINE", "M9", "M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name if properties.source_name else properties.name
    properties.visible = any(name.startswith(prefix) for prefix in shown)
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(out, 1600, 1100)
