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

picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(design)
wires = picture.layer(1, 0)
cells = picture.layer(2, 0)
cone = picture.layer(3, 0)
flops = picture.layer(4, 0)
llr = picture.layer(5, 0)

# signal wires
for name, number in (("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70)):
    info = next((layer for layer in layout.layer_infos() if layer.name == name and layer.datatype == 0), None)
    index = layout.find_layer(info if info is not None else pya.LayerInfo(number, 0))
    if index is None:
        sys.exit(f"picture: {source} has no layer {name}")
    canvas.shapes(wires).insert(pya.Region(top.begin_shapes_rec(index)))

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

# the ECO's gates, its flops and the LLR output registers that they feed, over the other cells
region = pya.Box()
counts = {"gates": 0, "flops": 0}
for instance in top.each_inst():
    master = instance.cell.name
    if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
        continue
    box = sizes[master].transformed(instance.dcplx_trans).to_itype(picture.dbu)
    name = str(instance.property(1) or "").replace("\\", "")
    if name.startswith("u_llr_limit/"):
        canvas.shapes(flops).insert(box)
        counts["flops"] += 1
        region += box
    elif name.startswith("eco_llr_limit_"):
        canvas.shapes(cone).insert(box)
        counts["gates"] += 1
        region += box
    elif name.startswith("u_sova/llr_data"):
        canvas.shapes(llr).insert(box)
    else:
        canvas.shapes(cells).insert(box)
if not counts["flops"] or not counts["gates"]:
    sys.exit("picture: no cell of the ECO found")

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()


def show(layer, color, dither):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


show(wires, 0x303030, 0)
show(cells, 0x505050, 1)
show(llr, 0x3fdf3f, 0)
show(cone, 0xff5f1f, 0)
show(flops, 0xffff00, 0)
view.max_hier()
area = region.enlarged(int(8 / picture.dbu), int(8 / picture.dbu)) & top.bbox()
view.zoom_box(pya.DBox(area.left * picture.dbu, area.bottom * picture.dbu, area.right * picture.dbu, area.top * picture.dbu))
height = int(width * area.height() / area.width())
view.save_image(target, width, height)
print(f"picture: {counts['gates']} ECO gates and {counts['flops']} flops in a window of "
      f"{area.width() * picture.dbu:.1f} by {area.height() * picture.dbu:.1f} um")
