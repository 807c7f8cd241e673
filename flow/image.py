import pya

colors = {
    "macro": 0x808080, "other": 0x404040, "blockage": 0x602020,
    "u_acc": 0xff4040, "u_ingest": 0xffa040, "u_readout": 0xffff40, "u_ring_sort": 0x40ff40,
    "u_density": 0x40ffff, "u_correction": 0x4080ff, "u_cluster_buffer": 0xc040ff,
    "u_register_port": 0xff40c0, "u_event_control": 0xffffff, "u_status_counters": 0xa0a060,
    "spare": 0xffffff, "spare_used": 0xff40ff, "eco_wire": 0xff2020,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("puc")
layers = {}
die = None
for line in open(boxes_file):
    fields = line.split()
    name = fields[0]
    box = pya.DBox(*[float(value) for value in fields[1:5]])
    if name == "die":
        die = box
        continue
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    top.shapes(layers[name]).insert(box)
outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(die)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
order = ["blockage", "other", "macro"] + [name for name in colors if name.startswith("u_")] + \
    ["spare", "spare_used", "eco_wire", "die"]
for name in sorted(layers, key=lambda key: order.index(key) if key in order else 1):
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@1"
    color = colors.get(name, 0xc0c0c0)
    node.fill_color = color
    node.frame_color = color
    # the spare cells are drawn as thick outlines, so that they stand out from the units
    node.dither_pattern = 0 if name not in ("macro", "blockage", "spare", "spare_used") else 5
    if name in ("spare", "spare_used"):
        node.dither_pattern = 1
    node.width = 3 if name in ("spare", "spare_used") else 1
    node.name = name
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "100/0@1"
node.frame_color = 0xffffff
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1500, 1020)
