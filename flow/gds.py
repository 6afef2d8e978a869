import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ("R", "L", "SL")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# The technology's LEF paths count from the folder of the DEF, so every LEF
# is named here by its full path to keep the vias.
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in vts
] + [os.path.abspath(path) for path in globals().get("macro_lefs", "").split()]

# cells from the kit's GDS and hardened blocks from their own, kept as
# instances
cell_gds = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in vts]
block_gds = globals().get("block_gds", "").split()
abstract_cells = set(globals().get("abstract_cells", "").split())
config.macro_resolution_mode = 0
config.macro_layout_files = cell_gds

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The reader leaves a hardened block's cell empty, so each block's own GDS
# is read over it. Its copies of the kit's cells replace the equal ones.
for path in block_gds:
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(path, block_options)

# Every cell but the vias must come from a GDS. A cell that the reader
# could not find there keeps only its LEF view or an empty outline, which
# only the macros named as abstract may do.
known_cells = set(abstract_cells)
for path in cell_gds + block_gds:
    source = pya.Layout()
    source.read(path)
    known_cells.update(cell.name for cell in source.each_cell())
missing = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if not layout.cell(index).name.startswith("VIA_") and layout.cell(index).name not in known_cells
)
if missing:
    raise RuntimeError("cells without layout in a GDS: " + " ".join(missing))

# The macros without layout in the kit stay as empty cells, so that their
# LEF shapes do not enter the stream as drawn layers.
for name in abstract_cells:
    cell = layout.cell(name)
    if cell is not None:
        cell.clear()

# no time stamps, so that the same DEF always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print("gds: %s, %d cells under %s" % (gds_file, len(top.called_cells()), top.name))
