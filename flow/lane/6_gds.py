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

# The technology's LEF paths count from the DEF's folder, and a DEF in any other folder
# would stream without its vias, so the LEFs are given here by full path.
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design_def, options)
design = layout.top_cell()
used = {layout.cell(index).name for index in design.each_child_cell()}

# cell layouts
for library in gds.split():
    layout.read(library)


empty = sorted(name for name in used if layout.cell(name).is_empty())
if empty:
    fail(f"{len(empty)} cells have no layout, for example {', '.join(empty[:5])}")

# A via that the reader does not know is dropped with a warning alone, so every via named
# in the DEF's wiring must have come in as a cell.
with open(design_def) as source:
    wiring = " ".join(re.findall(r"^(?:SPECIAL)?NETS .*?^END (?:SPECIAL)?NETS", source.read(), re.M | re.S))
named = set(re.findall(r"\)\s+([A-Za-z]\w*)", wiring)) - {"NEW", "MASK", "RECT", "VIRTUAL"}
missing = sorted(name for name in named if layout.cell(lefdef.via_cellname_prefix + name) is None)
if missing:
    fail(f"{len(missing)} vias of the DEF did not stream, for example {', '.join(missing[:5])}")

# vias and pins on the platform's layers
# The cells hold no cuts above V1, so the V2 to V5 cuts counted here are the router's.
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = sum(1 for _ in design.begin_shapes_rec(index).each()) if info.layer in (25, 35, 45, 55) else design.shapes(index).size()
    if shapes:
        counts[(info.layer, info.datatype)] = shapes
vias = sum(count for (layer, datatype), count in counts.items() if layer in (25, 35, 45, 55) and datatype == 0)
pins = sum(count for (layer, datatype), count in counts.items() if datatype == 251)
stray = sorted(key for key in counts if key[1] not in (0, 2, 251) and key != (235, 0))
if not vias or not pins or stray:
    fail(f"{vias} vias, {pins} pin shapes, shapes on unexpected datatypes {stray}")

save = pya.SaveLayoutOptions()
save.select_cell(design.cell_index())
layout.write(out, save)
print(f"gds: {design.name} with {len(used)} cell masters, {vias} vias and {pins} pin shapes in the top cell")
