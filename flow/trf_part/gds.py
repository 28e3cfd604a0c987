# ============================================================================
# gds.py    Stream the routed partition to GDS with KLayout
# ============================================================================

import os
import re
import sys

import klayout.db as pya

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def_file, gds_file, tech_copy = sys.argv[1:4]
design = "trf_part"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vt_list = os.environ.get("VT_LIST", "L R").split()

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vt_list]
lef_files += [os.path.join(platform, "lef", "fakeregfile_64x64.lef")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vt_list]

# The register file ships with no GDS and stays an empty instance
allow_empty = re.compile(r"fake.*")

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

# The kit's .lyt names its LEF relative to the DEF's folder, and a DEF read
# from elsewhere then loses its vias with a warning only. A run-time copy
# under build/ names every LEF by its absolute path.
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as source:
    text = source.read()
text = re.sub(r"<lef-files>.*?</lef-files>",
              "".join(f"<lef-files>{os.path.realpath(name)}</lef-files>" for name in lef_files),
              text)
with open(tech_copy, "w") as target:
    target.write(text)

tech = pya.Technology()
tech.load(tech_copy)
options = tech.load_layout_options

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cells made from LEF give way to the kit's GDS. Vias made from LEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_gds:
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} kept as an empty instance")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)

result.write(gds_file)
print(f"gds: {gds_file} written, {result.cells()} cells")
