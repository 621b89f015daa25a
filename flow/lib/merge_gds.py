# GDS merge

import sys

import pya

# Metal layers of the kit's layer map, whose pin shapes the deck reads only as drawn metal
METAL_LAYERS = [19, 20, 30, 40, 50, 60, 70, 80, 90]
DRAWN, PIN = 0, 251

# Take the file names that klayout -rd gives
settings = {}
for name in ("def_file", "out_file", "tech_file", "lef_files", "gds_files"):
    if name not in globals():
        print(f"Error: klayout needs -rd {name}=...")
        sys.exit(2)
    settings[name] = globals()[name]
# Cells that the kit gives as an abstract alone (its SRAMs) may stay without a layout
abstract_cells = globals().get("abstract_cells", "").split()
def_file = settings["def_file"]
out_file = settings["out_file"]
lef_files = settings["lef_files"].split()
gds_files = settings["gds_files"].split()

# Read the DEF with the technology's layer map, taking each cell's layout from the kit's GDS
# The LEF paths are given whole, because the technology's own count from the DEF's folder.
technology = pya.Technology()
technology.load(settings["tech_file"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.macro_layout_files = gds_files
config.macro_resolution_mode = 0
config.paths_relative_to_cwd = True
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"GDS: read {def_file}, top cell {top.name}, {top.child_instances()} instances")

# Stop where a placed cell came without its layout
nwell = layout.find_layer(1, 0)
masters = [layout.cell(index) for index in top.each_child_cell()]
masters = [cell for cell in masters if not cell.name.startswith(config.via_cellname_prefix)]
missing = [cell.name for cell in masters if nwell is None or cell.bbox_per_layer(nwell).empty()]
abstract = [name for name in missing if name in abstract_cells]
missing = [name for name in missing if name not in abstract_cells]
if abstract:
    print(f"GDS: {len(abstract)} cells keep their LEF abstract, as the kit has no layout: {' '.join(sorted(abstract))}")
if missing:
    print(f"Error: {len(missing)} cells have no layout in the kit's GDS: {' '.join(sorted(missing)[:8])}")
    sys.exit(1)
print(f"GDS: each of the {len(masters)} cell masters has its layout")

# Copy the ports' pin shapes onto drawn metal
copied = 0
for number in METAL_LAYERS:
    pins = layout.find_layer(number, PIN)
    if pins is None or top.shapes(pins).is_empty():
        continue
    drawn = layout.layer(number, DRAWN)
    for shape in top.shapes(pins).each():
        top.shapes(drawn).insert(shape)
        copied += 1
print(f"GDS: copied {copied} pin shapes onto drawn metal")

# Write without time stamps, so that the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print(f"GDS: wrote {out_file}")
