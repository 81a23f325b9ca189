# =============================================================================
# gds_merge.py : final DEF and cell layouts into one GDS
# =============================================================================

# Run by KLayout: klayout -zz -r flow/gds_merge.py -rd def_file=... (see the
# Makefile). The DEF is read with the platform's layer map, every cell whose
# layout a GDS holds takes that layout, and the cells named in empty_cells
# (kit macros that ship no layout) keep only what their LEF gives.

import os
import sys

import pya

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

# -----------------------------------------------------------------------------
# Reader settings
# -----------------------------------------------------------------------------
technology = pya.Technology()
technology.load(os.path.join(PLATFORM_DIR, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# The technology's LEF paths count from the DEF's folder, so they are replaced
# by absolute ones.
config.lef_files = [os.path.abspath(path) for path in [tech_lef] + lefs.split()]
config.read_lef_with_def = False

cell_layouts = []
for path in gds_files.split():
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts

# -----------------------------------------------------------------------------
# Merge
# -----------------------------------------------------------------------------
design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()

known = set()
for layout in cell_layouts:
    known.update(cell.name for cell in layout.each_cell())
allowed = set(empty_cells.split())
missing = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name not in known and name not in allowed and not name.startswith("VIA"):
        missing.add(name)
if missing:
    print(f"gds_merge: no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")
    sys.exit(1)

design.write(out_file)
print(f"gds_merge: {top.name} with {top.child_instances()} instances written to {out_file}")
