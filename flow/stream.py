# GDS of a routed DEF
#
# klayout -zz -r flow/stream.py -rd def=DEF -rd gds=GDS -rd top=CELL [-rd lefs="LEF ..."] [-rd merge="GDS ..."]

import glob
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")

# Read the DEF with the platform's layer map and absolute LEF paths
# The technology file names its LEF relative to the DEF's folder, so a DEF
# streamed from elsewhere would lose its vias. The paths are set here instead.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    + [os.path.join(lef_dir, name + ".lef") for name in ("fakeregfile_128x64", "fakeram7_64x256")]
)
config.lef_files = list(config.lef_files) + globals().get("lefs", "").split()
config.read_lef_with_def = False
print(f"Reading {globals()['def']}")
layout = pya.Layout()
layout.read(globals()["def"], options)
top_index = layout.cell(top).cell_index()

# Empty the cells so that the kit's layouts replace them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the standard-cell layouts
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    print(f"Merging {path}")
    layout.read(path)

# Copy a hardened block's layout into its cell
# The block's GDS is read into a layout of its own. Kit cells keep their one
# copy, and the block's vias are renamed after the block, because the DEF's
# generated vias reuse names with other shapes.
def merge_block(layout, path):
    block_layout = pya.Layout()
    block_layout.read(path)
    if abs(block_layout.dbu - layout.dbu) > 1e-12:
        raise RuntimeError(f"{path} has a database unit of {block_layout.dbu}, the design {layout.dbu}")
    block_top = block_layout.top_cell()
    target = layout.cell(block_top.name)
    if target is None:
        raise RuntimeError(f"{path}: the design has no cell {block_top.name}")
    layers = pya.LayerMapping()
    layers.create_full(layout, block_layout)
    cells = {block_top.cell_index(): target.cell_index()}
    copied = [block_top.cell_index()]
    for index in block_top.called_cells():
        name = block_layout.cell(index).name
        existing = layout.cell(name)
        if existing is not None and not name.startswith("VIA"):
            cells[index] = existing.cell_index()
            continue
        cells[index] = layout.add_cell(name if existing is None else f"{block_top.name}_{name}")
        copied.append(index)
    for index in copied:
        source = block_layout.cell(index)
        destination = layout.cell(cells[index])
        destination.copy_shapes(source, layers)
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = cells[instance.cell_index]
            destination.insert(array)
    print(f"Merged {path} into {block_top.name}, {len(copied)} cells of its own")


for path in globals().get("merge", "").split():
    merge_block(layout, path)

# Keep the design's tree only, cells as instances
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

# The fake macros have no layout and stay empty black boxes
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and cell.name != top:
        if cell.name.startswith("fake"):
            print(f"Macro {cell.name} has no layout and stays a black box")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

stream.write(gds)
print(f"Wrote {gds} with {stream.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
