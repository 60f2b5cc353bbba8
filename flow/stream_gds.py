import os
import re

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

# TECHNOLOGY
# The layer map is the platform's. Its LEF paths count from the DEF's folder,
# so they are given here in full, or the vias would be lost with a warning.
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"]
config.lef_files += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
config.lef_files += [platform + "/lef/%s.lef" % name for name in ("fakeregfile_64x64", "fakeregfile_128x64")]
config.read_lef_with_def = False
# The soft blockages beside the macros would land on a layer of their own.
config.produce_placement_blockages = False
config.produce_regions = False

# LAYOUT
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError("no cell %s in %s" % (top_name, def_file))

# Cells keep their names and take their shapes from the library's GDS. The
# register files have no GDS and stay empty references.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % vt)

# CHECKS
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.match(r"fakeregfile_", cell.name):
        print("cell %s has no layout" % cell.name)
        errors += 1
    if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print("cell %s is not placed" % cell.name)
        errors += 1
if errors:
    raise RuntimeError("%d cells without layout or placement" % errors)

# The stream carries no date, so that the same layout always writes the
# same file, and a sign-off run that read the earlier one still matches it.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(gds_file, options)
print("%s: %d cells under %s" % (gds_file, result.cells(), top_name))
