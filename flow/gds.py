# Run by KLayout: klayout -zz -r flow/gds.py -rd inputs=LIST -rd def_file=DEF -rd gds_file=GDS
import os

import pya

# INPUTS
files = {"map": [], "lef": [], "gds": []}
with open(inputs) as listing:
    for line in listing:
        kind, path = line.split()
        files[kind].append(path)
if len(files["map"]) != 1 or not files["lef"] or not files["gds"]:
    raise SystemExit(f"gds: {inputs} needs one map and some LEF and GDS files")
for path in [def_file] + files["map"] + files["lef"] + files["gds"]:
    if not os.path.isfile(path):
        raise SystemExit(f"gds: {path} is missing")

# DEF
# The LEF files are named here with their full paths. Left to the DEF's folder, the reader would
# miss them and write the wires without their vias, with a warning only.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = files["map"][0]
config.lef_files = files["lef"]
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    raise SystemExit(f"gds: the DEF gave {len(tops)} top cells")
top = tops[0]
design_cells = {layout.cell(index).name for index in top.called_cells()}

# CELLS
# Each cell's abstract is replaced by its layout from the kit, and the kit's unused cells go.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
found = set()
for path in files["gds"]:
    library = pya.Layout()
    library.read(path)
    found |= {cell.name for cell in library.each_cell()}
    layout.read(path, options)
macros = set()
for path in files["lef"]:
    with open(path) as lef:
        macros |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
missing = sorted(name for name in design_cells & macros if name not in found)
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# CHECKS
instances = sum(1 for _ in top.each_inst())
print(f"gds: {top.name}, {instances} instances, {len(design_cells)} cells below the top")
if missing:
    raise SystemExit(f"gds: no layout for {len(missing)} cells, such as {missing[:5]}")
layout.write(gds_file)
print(f"gds: wrote {gds_file}")
