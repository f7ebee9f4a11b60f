# ============================================================================
# routed_picture.py    KLayout picture of a level's GDS
# ============================================================================

import pya

# Values come from klayout -rd: gds_file, layer_file, picture, width.
width = int(width)

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(layer_file)
view.max_hier()
view.zoom_fit()

# Cells, fill and the lowest metals hide the routing at this size, so only
# M3 and above and the die outline are drawn.
shown = {(30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (80, 0), (90, 0), (235, 0)}
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    layer.visible = (layer.source_layer, layer.source_datatype) in shown
    iterator.next()

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(picture, width, height)
print(f"routed_picture: {picture} {width} x {height}")
