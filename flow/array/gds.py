import re
import sys

import pya


def fail(message):
    # klayout -zz ends with status 0 after sys.exit with a message, so print and exit 1
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology's LEF paths count from the DEF's folder, so a DEF anywhere else would stream
# without its vias. The LEFs are given by full path instead. Blocks are left as empty cells,
# which their own GDS fills below.
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design_def, options)
design = layout.top_cell()
used = {layout.cell(index).name for index in design.each_child_cell()}

# cell layouts, then the blocks
for library in cells.split():
    layout.read(library)
# A block's GDS repeats the kit's cells that it uses. Those are skipped, and only the empty
# block cell takes the block's content.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for block in blocks.split():
    layout.read(block, block_options)

empty = sorted(name for name in used if layout.cell(name).is_empty())
if empty:
    fail(f"{len(empty)} cells have no layout, for example {', '.join(empty[:5])}")

# A via that the reader does not know is dropped with a warning alone, so every via named in
# the DEF's wiring must have come in as a cell.
with open(design_def) as source:
    wiring = " ".join(re.findall(r"^(?:SPECIAL)?NETS .*?^END (?:SPECIAL)?NETS", source.read(), re.M | re.S))
named = set(re.findall(r"\)\s+([A-Za-z]\w*)", wiring)) - {"NEW", "MASK", "RECT", "VIRTUAL", "TAPER"}
missing = sorted(name for name in named if layout.cell(lefdef.via_cellname_prefix + name) is None)
if missing:
    fail(f"{len(missing)} vias of the DEF did not stream, for example {', '.join(missing[:5])}")

# wires, cuts and pins of the top cell
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = design.shapes(index).size()
    if shapes:
        counts[(info.layer, info.datatype)] = shapes
stray = sorted(key for key in counts if key[1] not in (0, 2, 251) and key != (235, 0))
pins = sum(count for (layer, datatype), count in counts.items() if datatype == 251)
vias = sum(1 for instance in design.each_inst() if instance.cell.name.startswith(lefdef.via_cellname_prefix))
if not vias or not pins or stray:
    fail(f"{vias} vias, {pins} pin shapes, shapes on unexpected datatypes {stray}")

save = pya.SaveLayoutOptions()
save.select_cell(design.cell_index())
layout.write(out, save)
print(f"gds: {design.name} with {len(used)} masters, {vias} vias and {pins} pin shapes in the top cell")
