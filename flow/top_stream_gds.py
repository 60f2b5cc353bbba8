import os
import re
import sys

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
config.lef_files += [os.path.abspath(block_lef)]
config.read_lef_with_def = False

# LAYOUT
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit("no cell %s in %s" % (top_name, def_file))

# Cells keep their names and take their shapes from the library's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % vt)

# BLOCK
# The block's own GDS fills its cell. Its children are matched by name with
# the cells already here, which must have the same shapes, and the rest
# (its generated vias and the empty register files) are copied over.
block = pya.Layout()
block.read(block_gds)
block_top = block.cell(block_name)
target = layout.cell(block_name)
if block_top is None or target is None:
    sys.exit("no cell %s in %s or in %s" % (block_name, block_gds, def_file))
if block.dbu != layout.dbu:
    sys.exit("%s has a database unit of %g, the top %g" % (block_gds, block.dbu, layout.dbu))

layer_map = {index: layout.layer(block.get_info(index)) for index in block.layer_indexes()}


def same_shapes(source, existing):
    for index, target_layer in layer_map.items():
        ours = pya.Region(source.begin_shapes_rec(index))
        theirs = pya.Region(existing.begin_shapes_rec(target_layer))
        if not (ours ^ theirs).is_empty():
            return False
    return True


cell_map = {}


def mapped(source_index):
    if source_index in cell_map:
        return cell_map[source_index]
    source = block.cell(source_index)
    existing = layout.cell(source.name)
    if existing is not None:
        if not same_shapes(source, existing):
            sys.exit("cell %s differs between %s and the top" % (source.name, block_gds))
        cell_map[source_index] = existing.cell_index()
    else:
        copy = layout.create_cell(source.name)
        copy_content(source, copy)
        cell_map[source_index] = copy.cell_index()
    return cell_map[source_index]


def copy_content(source, destination):
    for index, target_layer in layer_map.items():
        destination.shapes(target_layer).insert(source.shapes(index))
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapped(array.cell_index)
        destination.insert(array)


target.clear()
copy_content(block_top, target)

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
    sys.exit("%d cells without layout or placement" % errors)

# The stream carries no date, so that the same layout always writes the
# same file, and a sign-off run that read the earlier one still matches it.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(gds_file, options)
print("%s: %d cells under %s, %s from %s" % (gds_file, result.cells(), top_name, block_name, block_gds))
