# Layout picture of a level from its DEF: standard cells, macros with their halos, pins and, for a routed
# level, its signal wires by layer. Run by klayout -zz with -rd layout_def, lefs (space separated), halo
# (um), png and optionally pixels (width) and routing=1.
import re

import klayout.db as db
import klayout.lay as lay

# block macros and their sizes, from the LEF files
blocks = {}
for path in lefs.split():
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        if re.search(r"CLASS\s+BLOCK", body):
            width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups()
            blocks[name] = (float(width), float(height))

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_pins = True
config.pins_suffix = ".PIN"
routed = globals().get("routing", "0") == "1"
config.produce_routing = routed
config.produce_special_routing = False
config.produce_obstructions = False
config.produce_blockages = False

source = db.Layout()
source.read(layout_def, options)
top = source.top_cell()

picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
layers = {name: picture.layer(db.LayerInfo(number, 0, name))
          for number, name in enumerate(["CELL", "HALO", "MACRO", "PIN", "DIE"])}
spread = int(round(float(halo) / source.dbu))
for instance in top.each_inst():
    box = instance.bbox()
    if instance.cell.name in blocks:
        width, height = blocks[instance.cell.name]
        box = instance.trans * db.Box(0, 0, int(round(width / source.dbu)), int(round(height / source.dbu)))
        canvas.shapes(layers["MACRO"]).insert(box)
        canvas.shapes(layers["HALO"]).insert(db.Region(box.enlarged(spread, spread)) - db.Region(box))
    elif not instance.cell.name.startswith("TAPCELL"):
        # taps stand in every row and would hide where the logic sits
        canvas.shapes(layers["CELL"]).insert(box)
for index in source.layer_indexes():
    if source.get_info(index).name.endswith(".PIN"):
        for shape in top.shapes(index).each():
            box = shape.bbox()
            # supply pins are long straps, signal pins short stubs
            if max(box.width(), box.height()) < 2 * spread:
                canvas.shapes(layers["PIN"]).insert(box.enlarged(spread // 2, spread // 2))
canvas.shapes(layers["DIE"]).insert(top.bbox())

# signal wires, one colour a layer
wire_colors = {"M2": "#9ccc65", "M3": "#4db6ac", "M4": "#ba68c8", "M5": "#ffb74d", "M6": "#e57373", "M7": "#7986cb"}
if routed:
    for index in source.layer_indexes():
        info = source.get_info(index)
        name = info.name.split(".")[0] if info.name else ""
        if name in wire_colors and not info.name.endswith(".PIN"):
            target = layers.setdefault(name, picture.layer(db.LayerInfo(10 + len(layers), 0, name)))
            canvas.shapes(target).insert(db.Region(top.begin_shapes_rec(index)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("no-stipple", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
styles = [("DIE", "#000000", 1), ("CELL", "#8fa3b8", 0), ("HALO", "#ff9900", 0), ("MACRO", "#2f55a4", 0)]
styles += [(name, color, 0) for name, color in wire_colors.items() if name in layers]
styles += [("PIN", "#d01010", 0)]
for name, color, pattern in styles:
    node = lay.LayerProperties()
    node.source = f"{picture.get_info(layers[name]).layer}/0"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
box = top.bbox()
width = int(globals().get("pixels", 1200))
view.save_image(png, width, int(width * box.height() / box.width()))
print(f"picture: {png}")
