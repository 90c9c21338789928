import os
import re

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("macro", None, 0x404040),
    ("clock", r"^(clkbuf|clkload|cts|u_smp_clk_mux|u_\w+_clk_mux|u_smp_test_mux)", 0xd62728),
    ("stream", r"^u_(rx|tx)_ingress", 0x1f77b4),
    ("basis", r"^u_(basis|capture|window)", 0x2ca02c),
    ("mac", r"cmac|basis_multiplier", 0xff7f0e),
    ("reciprocal", r"recip", 0x9467bd),
    ("sequencer", r"^u_rls_seq", 0x8c564b),
    ("results", r"^u_(res_tx|rank|regs|status)", 0xe377c2),
    ("other", r".", 0xbcbd22),
    ("pin", None, 0x000000),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(UNITS)}
scale = 1.0

for line in open(os.environ["IN"]):
    words = line.split()
    if words[0] == "die":
        scale = 1000.0 / int(words[5])
        box = db.Box(*[int(int(value) * scale) for value in words[1:5]])
        corners = [box.p1, db.Point(box.right, box.bottom), box.p2, db.Point(box.left, box.top), box.p1]
        top.shapes(layers["pin"]).insert(db.Path(corners, 200))
    elif words[0] == "inst":
        box = db.Box(*[int(int(value) * scale) for value in words[3:7]])
        if words[2] == "1":
            unit = "macro"
        else:
            unit = next(name for name, pattern, _ in UNITS if pattern and re.search(pattern, words[1]))
        top.shapes(layers[unit]).insert(box)
    elif words[0] == "pin":
        box = db.Box(*[int(int(value) * scale) for value in words[2:6]])
        top.shapes(layers["pin"]).insert(box.enlarged(300, 300))

gds = os.environ["OUT"] + ".gds"
layout.write(gds)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for name, _, colour in UNITS:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["OUT"], int(os.environ.get("WIDTH", "1400")), int(os.environ.get("HEIGHT", "720")))
os.remove(gds)
