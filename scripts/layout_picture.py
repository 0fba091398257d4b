# klayout -zz -r scripts/layout_picture.py -rd input=GDS_OR_DEF -rd output=PNG [-rd lefs=A.lef,B.lef]
import pya

source = input
lef_files = [path for path in globals().get("lefs", "").split(",") if path]
view = pya.LayoutView()
options = pya.LoadLayoutOptions()
if lef_files:
    lefdef = options.lefdef_config
    lefdef.macro_resolution_mode = 1
    lefdef.lef_files = lef_files
    lefdef.produce_cell_outlines = True
    lefdef.produce_placement_blockages = False
    options.lefdef_config = lefdef
view.load_layout(source, options, True)
view.max_hier()

# Only the named layers are drawn when a list is given
wanted = [name for name in globals().get("layers", "").split(",") if name]
if wanted:
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = properties.source.split("@")[0] in wanted or properties.name in wanted
        view.set_layer_properties(layer, properties)
        layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(output, 800, 800)
