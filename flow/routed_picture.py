# ============================================================================
# routed_picture.py  Small picture of the routed GDS
# ============================================================================

import pya

view = pya.LayoutView()
view.load_layout(input, True)
view.max_hier()

# Memories, pads and the top two metals only, so that the picture stays
# small and readable at this size
wanted = {(126, 0), (134, 0), (8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (39, 0)}
layout = view.cellview(0).layout()
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    node.visible = info is not None and (info.layer, info.datatype) in wanted
    properties.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(output, 700, 700)
