import sys

import pya

# variables given with -rd
platform = globals()["platform"]
design = globals()["design"]
source = globals()["source"]
start = globals()["start"]
target = globals()["target"]
width = int(globals()["width"])
lef_files = globals()["lefs"].split()

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = 1


def read(path):
    layout = pya.Layout()
    layout.read(path, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"picture: {path} holds no cell {design}")
    return layout, top


layout, top = read(source)

# thresholds of the 1.1 start, by instance
start_layout, start_top = read(start)
before = {}
for instance in start_top.each_inst():
    before[str(instance.property(1) or "").replace("\\", "")] = instance.cell.name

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

picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(design)
kinds = ["macro", "RVT", "LVT", "SLVT", "LVT from SLVT", "RVT from LVT", "gate"]
layers = {kind: picture.layer(number + 1, 0) for number, kind in enumerate(kinds)}


def threshold(master):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith(suffix):
            return name
    return None


counts = {kind: 0 for kind in kinds}
for instance in top.each_inst():
    master = instance.cell.name
    if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
        continue
    box = sizes[master].transformed(instance.dcplx_trans).to_itype(picture.dbu)
    name = str(instance.property(1) or "").replace("\\", "")
    now = threshold(master)
    old = threshold(before.get(name, ""))
    if now is None:
        kind = "macro"
    elif name.endswith("u_clock_gate/u_gate"):
        kind = "gate"
    elif old and old != now:
        kind = f"{now} from {old}"
    else:
        kind = now
    if kind not in layers:
        sys.exit(f"picture: {name} went from {old} to {now}")
    canvas.shapes(layers[kind]).insert(box)
    counts[kind] += 1
if not counts["gate"] or not counts["LVT from SLVT"]:
    sys.exit("picture: no gate or swapped cell found")

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()

colors = {"macro": 0x404040, "RVT": 0x2f4f8f, "LVT": 0x3fbf3f, "SLVT": 0xff3f3f,
          "LVT from SLVT": 0xffbf00, "RVT from LVT": 0x5fdfff, "gate": 0xffffff}
for kind in kinds:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[kind]).layer}/0@1"
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(top.dbbox())
height = int(width * top.bbox().height() / top.bbox().width())
view.save_image(target, width, height)
print("picture: " + ", ".join(f"{counts[kind]} {kind}" for kind in kinds))
