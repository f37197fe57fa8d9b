# ============================================================================
# layout_picture.py  --  small PNG of a level's GDS
# ============================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd lyp=FILE
#         -rd out=FILE.png -rd width=PIXELS

import pya

gds_path = gds
layer_properties = lyp
out_path = out
width = int(globals().get("width", "720"))

view = pya.LayoutView()
view.load_layout(gds_path, 0)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# Cell layers and M1 hide the routing at this size, so only the drawn
# metals from M2 up are shown. The properties name a layer as
# "19 / 0 M1 drawing".
colours = {
    "M2": 0x3060c0,
    "M3": 0xc03030,
    "M4": 0x30a040,
    "M5": 0xd08020,
    "M6": 0x8040b0,
    "M7": 0x20a0b0,
    "M8": 0x808080,
    "M9": 0xb0b0b0,
}
view.set_config("background-color", "#ffffff")
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    words = node.name.split()
    layer = words[3] if len(words) >= 5 and words[4] == "drawing" else ""
    node.visible = layer in colours
    if node.visible:
        node.fill_color = colours[layer]
        node.frame_color = colours[layer]
        node.dither_pattern = 0
        node.width = 0
    view.set_layer_properties(iterator, node)
    iterator.next()

box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(out_path, width, height)
print(f"layout_picture: wrote {out_path} ({width} x {height})")
