# ============================================================================
# gds.py    Stream the routed top to GDS with KLayout
# ============================================================================

import os
import re
import sys

import klayout.db as pya

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def_file, gds_file, work_dir, part_lef, sensor_lef, part_gds = sys.argv[1:7]
design = "trf_top"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vt_list = os.environ.get("VT_LIST", "L R").split()

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vt_list]
lef_files += [part_lef, sensor_lef]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vt_list]

# The sensor is a black box and stays an empty instance, as does the
# partition until its own GDS exists. The kit's register file, inside the
# partition, ships with no GDS either.
allow_empty = {"trf_sensor", "fakeregfile_64x64"}
if not os.path.exists(part_gds):
    allow_empty.add("trf_part")
    part_gds = None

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
              text, flags=re.S)
tech_copy = os.path.join(work_dir, "klayout.lyt")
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

# Cells made from LEF give way to the kit's GDS and the partition's own.
# Vias made from LEF stay. The partition's GDS holds the kit's cells again,
# which replace the copies of the same name.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_gds:
    layout.read(name)
if part_gds:
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(part_gds, merge)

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
        if cell.name in allow_empty:
            print(f"gds: {cell.name} kept as an empty instance")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

instances = {}
for instance in result.cell(design).each_inst():
    name = instance.cell.name
    if name in ("trf_part", "trf_sensor"):
        mirrored = instance.trans.is_mirror()
        instances.setdefault(name, []).append("mirrored" if mirrored else "upright")
for name, placements in sorted(instances.items()):
    print(f"gds: {len(placements)} {name} ({', '.join(placements)}),"
          f" {'from ' + part_gds if name == 'trf_part' and part_gds else 'empty cell'}")

if errors:
    sys.exit(1)

result.write(gds_file)
print(f"gds: {gds_file} written, {result.cells()} cells")
