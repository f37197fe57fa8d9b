# ============================================================================
# placement_picture.py  --  PNG of a placed level, coloured by unit
# ============================================================================

# Run as: klayout -zz -r scripts/placement_picture.py -rd boxes=DUMP -rd out=PNG
#         [-rd width=800]
# DUMP is written by placement_dump.py: one box a line, unit first.
import pya

width = int(globals().get("width", "800"))

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placement")
layers = {}

with open(boxes) as dump:  # noqa: F821 (set by -rd)
    for line in dump:
        group, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        if group not in layers:
            layers[group] = picture.layer(pya.LayerInfo(len(layers) + 1, 0, group))
        if group == "die":
            frame = pya.DBox(x0, y0, x1, y1)
            border = pya.Region(frame.enlarged(1.0, 1.0).to_itype(picture.dbu)) - \
                pya.Region(frame.to_itype(picture.dbu))
            canvas.shapes(layers[group]).insert(border)
        else:
            canvas.shapes(layers[group]).insert(pya.DBox(x0, y0, x1, y1))

# Drawing: die as a frame, units filled
PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x7f7f7f,
           0xbcbd22, 0x17becf, 0x393b79, 0x637939, 0x8c6d31, 0x843c39]
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = "placement"
view.add_missing_layers()
for number, layer in enumerate(view.each_layer()):
    colour = 0x000000 if layer.name == "die" else PALETTE[number % len(PALETTE)]
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 0
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
bounds = canvas.dbbox()
height = int(width * bounds.height() / max(bounds.width(), 1e-3))
view.save_image(out, width, height)  # noqa: F821
print(f"wrote {out} ({width} x {height}): {', '.join(sorted(layers))}")  # noqa: F821
