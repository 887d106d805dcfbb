# ============================================================================
# layout_image.py : picture of a placed or routed DEF with KLayout
# ============================================================================
#
# klayout -zz -r scripts/layout_image.py -rd def_file=DEF -rd png=PNG -rd lefs="A.lef B.lef"

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Hide the top metals so that cells and macros show
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    if "TopMetal" in str(props.source) or "Metal5" in str(props.source):
        props.visible = False
        view.set_layer_properties(layer, props)
    layer.next()

view.save_image(png, 1200, 820)
