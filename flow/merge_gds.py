# GDS merge of a routed DEF

import re
import sys
import time

import pya

started = time.time()


def progress(text):
    print(f"[{int(time.time() - started)} s] {text}", flush=True)


# Read the list of views
lefs = []
cell_files = []
tech_file = None
empty_pattern = None
with open(views) as listing:
    for line in listing:
        kind, value = line.split(None, 1)
        value = value.strip()
        if kind == "lef":
            lefs.append(value)
        elif kind == "gds":
            cell_files.append(value)
        elif kind == "tech":
            tech_file = value
        elif kind == "empty":
            empty_pattern = re.compile(value)

# Read the DEF with the platform's layer map and the LEFs by their full path
# The technology file names its LEFs relative to the DEF's folder, which
# loses the vias of a DEF written elsewhere, so the list is given here.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {def_file}")
progress(f"read {def_file}, {layout.cells()} cells")

# Empty the cells that the DEF drew from their LEFs
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Read the cell layouts
for name in cell_files:
    layout.read(name)
    progress(f"read {name}")

# Keep only the tree of the top cell
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

# Check that every cell but the macros has a layout
missing = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.is_empty() and not (empty_pattern and empty_pattern.fullmatch(cell.name)):
        missing.append(cell.name)
if missing:
    print(f"ERROR {len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# Write the merged GDS
merged.write(out_file)
progress(f"wrote {out_file}, {merged.cells()} cells")
