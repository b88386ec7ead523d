import sys

import pya

# variables given with -rd
platform = globals()["platform"]
design = globals()["design"]
source = globals()["source"]
target = globals()["target"]
width = int(globals()["width"])
lef_files = globals()["lefs"].split()

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = 1

layout = pya.Layout()
layout.read(source, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"picture: {source} holds no cell {design}")

# registers by unit, in the order of the colours below
units = [
    ("branch-metric array", ["u_bm_array/"], 0x3f7fff),
    ("ACS", ["u_acs/"], 0xff3f3f),
    ("soft-output unit", ["u_sova/"], 0x3fdf3f),
    ("coefficient bank", ["u_bank/"], 0xffbf00),
    ("LMS engine", ["u_lms/"], 0xff5fff),
    ("statistics and loader", ["u_stats/", "u_loader/"], 0x00dfdf),
    ("front end, registers and ring", ["u_frontend/", "u_regs/", "u_ring/"], 0xffffff),
    ("write pass-through", ["u_wr_pipe/"], 0xff7f00),
]
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(design)
wires = picture.layer(1, 0)
memories = picture.layer(2, 0)
outline = picture.layer(3, 0)
unit_layers = [picture.layer(10 + index, 0) for index in range(len(units))]

# signal wires of the upper layers
for name in ("M4", "M5", "M6", "M7"):
    info = next((layer for layer in layout.layer_infos() if layer.name == name and layer.datatype == 0), None)
    if info is None:
        info = pya.LayerInfo({"M4": 40, "M5": 50, "M6": 60, "M7": 70}[name], 0)
    index = layout.find_layer(info)
    if index is None:
        sys.exit(f"picture: {source} has no layer {name}")
    canvas.shapes(wires).insert(pya.Region(top.begin_shapes_rec(index)))

# cell sizes from the LEF, since the cells that the reader makes of them hold no shapes
sizes = {}
for path in lef_files:
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[master] = pya.DBox(0, 0, float(words[1]), float(words[3]))
            master = None

counted = [0] * len(units)
for instance in top.each_inst():
    master = instance.cell.name
    if master not in sizes:
        continue
    box = sizes[master].transformed(instance.dcplx_trans).to_itype(picture.dbu)
    if master.startswith("fake"):
        canvas.shapes(memories).insert(box)
        continue
    name = instance.property(1)
    if name is None:
        continue
    name = str(name).replace("\\", "")
    if not (master.startswith("SDF") or master.startswith("DFF")):
        continue
    for index, (_, prefixes, _) in enumerate(units):
        if any(name.startswith(prefix) for prefix in prefixes):
            canvas.shapes(unit_layers[index]).insert(box.enlarged(1000, 400))
            counted[index] += 1
            break
if not any(counted):
    sys.exit("picture: no register matched a unit; the DEF lost its instance names")
canvas.shapes(outline).insert(top.bbox())

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()


def show(layer, color, dither, frame=None):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color if frame is None else frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


# the last layer of the list is drawn on top
show(wires, 0x484848, 0)
show(outline, 0x000000, 1, 0xa0a0a0)
show(memories, 0x606000, 0, 0xffff00)
for layer, (_, _, color) in zip(unit_layers, units):
    show(layer, color, 0)
view.max_hier()
view.zoom_fit()
box = top.bbox()
height = int(width * box.height() / box.width())
view.save_image(target, width, height)
for (label, _, color), count in zip(units, counted):
    print(f"picture: {count} registers of the {label} in #{color:06x}")
