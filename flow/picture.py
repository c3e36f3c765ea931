import klayout.db as db
import klayout.lay as lay

colours = {"die": "#404040", "macro": "#8c8c8c", "cell": "#7aa6d6", "flop": "#d98c3f", "pin": "#c0392b"}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours, 1)}
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        x1, y1, x2, y2 = map(int, corners)
        if kind == "pin":
            x1, y1, x2, y2 = x1 - 100, y1 - 100, x2 + 100, y2 + 100
        shape = db.Box(x1, y1, x2, y2)
        top.shapes(layers[kind]).insert(db.Path([db.Point(x1, y1), db.Point(x2, y1), db.Point(x2, y2), db.Point(x1, y2), db.Point(x1, y1)], 200) if kind == "die" else shape)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.active_cellview().cell = top
for kind, colour in colours.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layers[kind] + 1}/0@1"
    node.source_layer_index = layers[kind]
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0 if kind != "macro" else 5
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = layout.top_cell().bbox()
width = 800
height = max(200, int(width * box.height() / max(1, box.width())))
view.save_image(picture, width, height)
