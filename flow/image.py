import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ("R", "L", "SL")
cell_lefs = [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in vts]
macro_lefs = [os.path.abspath(path) for path in globals().get("macro_lefs", "").split()]
width = int(globals().get("width", "1000"))

# instances and signal wires
# The power grid is not read, because its straps would cover the cells and
# the channels between the blocks.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + cell_lefs + macro_lefs
config.layer_map = pya.LayerMap()
config.create_other_layers = True
config.produce_cell_outlines = True
config.produce_special_routing = False
config.produce_pins = False
config.produce_labels = False
config.produce_blockages = False
config.produce_via_geometry = False
config.instance_property_name = "name"

design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()
die_outline = design.find_layer(pya.LayerInfo("OUTLINE"))
if die_outline is None or top.shapes(die_outline).is_empty():
    raise RuntimeError("no die area in %s" % def_file)
die = pya.Region(top.shapes(die_outline)).bbox().to_dtype(design.dbu)

# The reader leaves the masters empty, so their outlines come from the LEF
# sizes. The masters of the macro LEFs are the blocks.
outlines = {}
block_masters = set()
for path in cell_lefs + macro_lefs:
    library = pya.Layout()
    library_options = pya.LoadLayoutOptions()
    library_options.lefdef_config.produce_cell_outlines = True
    library.read(path, library_options)
    library_outline = library.find_layer(pya.LayerInfo("OUTLINE"))
    for cell in library.each_cell():
        outlines[cell.name] = cell.dbbox_per_layer(library_outline)
        if path in macro_lefs:
            block_masters.add(cell.name)

picture = pya.Layout()
picture.dbu = design.dbu
sheet = picture.create_cell(top.name)


def sheet_layer(name):
    return picture.layer(pya.LayerInfo(len(picture.layer_indexes()) + 1, 0, name))


# placed instances
# Vias are instances too but carry no DEF name.
cell_layer = sheet_layer("cells")
blocks = []
for instance in top.each_inst():
    name = instance.property("name")
    if name is None:
        continue
    master = instance.cell.name
    if master not in outlines:
        raise RuntimeError("no LEF size for %s of %s" % (master, name))
    box = instance.dcplx_trans * outlines[master]
    if master in block_masters:
        blocks.append((name, master, box))
    else:
        sheet.shapes(cell_layer).insert(box)

# signal wires, lowest layer first
metals = [design.get_info(index) for index in design.layer_indexes()]
metals = sorted((info for info in metals if info.name[:1] == "M" and info.name[1:].isdigit()), key=lambda info: int(info.name[1:]))
wire_layers = []
for info in metals:
    layer = sheet_layer(info.name)
    sheet.shapes(layer).insert(top.shapes(design.find_layer(info)))
    wire_layers.append((int(info.name[1:]), layer))

block_layers = {}
for master in sorted(set(master for name, master, box in blocks)):
    block_layers[master] = sheet_layer(master)
for name, master, box in blocks:
    sheet.shapes(block_layers[master]).insert(box)

die_layer = sheet_layer("die")
sheet.shapes(die_layer).insert(die)

# colors
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.max_hier_levels = 1
view.clear_layers()


def show(layer, fill, frame, line=1, hollow=False):
    properties = pya.LayerPropertiesNode()
    info = picture.get_info(layer)
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = line
    view.insert_layer(view.end_layers(), properties)


wire_colors = [0x8c8c8c, 0x5a78ff, 0xff5a5a, 0x5ad25a, 0xffb400, 0x40d0e0, 0xe060e0, 0xd0d040, 0xf0f0f0]
block_colors = [0xb4dc8c, 0xf4c87a, 0x9cc4e4, 0xd8b4e8]
show(cell_layer, 0x3a4456, 0x3a4456)
for number, layer in wire_layers:
    color = wire_colors[(number - 1) % len(wire_colors)]
    show(layer, color, color)
for index, master in enumerate(sorted(block_layers)):
    show(block_layers[master], block_colors[index % len(block_colors)], 0x000000, 2)
show(die_layer, 0x000000, 0xa0a0a0, 2, True)

margin = 0.02 * die.width()
scale = width / (die.width() + 2 * margin)
height = int(round((die.height() + 2 * margin) * scale))
window = pya.DBox(die.left - margin, die.center().y - height / scale / 2, die.right + margin, die.center().y + height / scale / 2)
image = view.get_image_with_options(width, height, 0, 1, 0, window, False)

# labels
# Each block carries its instance name over its master. The pair is turned
# to read upwards on a block too narrow for it and shrunk where it would
# still not fit.
def label_font(size, bold):
    font = pya.QFont("DejaVu Sans")
    font.setPixelSize(size)
    font.setBold(bold)
    return font


painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
painter.setPen(pya.QColor(16, 16, 16))
for name, master, box in blocks:
    lines = [(name, 17, True), (master, 12, False)]
    length = max(pya.QFontMetrics(label_font(size, bold)).horizontalAdvance(text) for text, size, bold in lines)
    depth = 1.3 * sum(size for text, size, bold in lines)
    along, across = box.width() * scale, box.height() * scale
    turned = length > 0.9 * along and across > along
    if turned:
        along, across = across, along
    shrink = min(1.0, 0.9 * along / length, 0.9 * across / depth)

    painter.save()
    painter.translate((box.center().x - window.left) * scale, (window.top - box.center().y) * scale)
    if turned:
        painter.rotate(-90)
    baseline = -depth * shrink / 2
    for text, size, bold in lines:
        font = label_font(max(7, int(size * shrink)), bold)
        painter.setFont(font)
        baseline += 1.3 * size * shrink
        painter.drawText(pya.QPointF(-pya.QFontMetrics(font).horizontalAdvance(text) / 2, baseline - 0.3 * size * shrink), text)
    painter.restore()
painter.end()

if not image.save(picture_file):
    raise RuntimeError("cannot write %s" % picture_file)
print("image: %s, %d x %d pixels, %d blocks, %d cells, wires on %s" % (
    picture_file, width, height, len(blocks), sheet.shapes(cell_layer).size(), " ".join(info.name for info in metals) or "no layer"))
