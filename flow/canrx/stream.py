# GDS of the routed top: the DEF's wires, vias and pins over the kit's cell layouts and each group's own GDS
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
level = os.environ["LEVEL"]
out = os.environ["OUT_DIR"]
vt_tags = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
tags = [vt_tags[vt] for vt in os.environ["SYNTH_VT"].split()]
macros = os.environ["MACROS"].split()
abstracts = [os.path.abspath(path) for path in os.environ["ABSTRACTS"].split()]

# Reader setup
# As for the group, the LEF paths are given in full, with the SRAMs' and the group's abstracts added so that the
# DEF reader knows every macro.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in tags]
    + [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
    + abstracts
)

# Routed top
layout = pya.Layout()
layout.read(os.path.join(out, "final.def"), options)
top_index = layout.cell(level).cell_index()

# Cell layouts
# Every cell drawn from its LEF abstract is emptied. The kit's GDS fills the standard cells. The SRAMs have no
# layout in the kit and stay empty, as the black boxes that sign-off takes them for.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for tag in tags:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

# Groups
# Each hardened block's own GDS is read into a layout of its own and copied in cell by cell. A cell that the top
# already has with a layout (a kit cell or a via) is used as it is, so that no shape is drawn twice, and the block's
# empty abstract cell takes the block's layout.
def import_cell(source, cell, done):
    if cell.name in done:
        return done[cell.name]
    if layout.has_cell(cell.name) and not layout.cell(cell.name).is_empty():
        done[cell.name] = layout.cell(cell.name).cell_index()
        return done[cell.name]
    target = layout.cell(cell.name) if layout.has_cell(cell.name) else layout.create_cell(cell.name)
    for index in source.layer_indexes():
        target.shapes(layout.layer(source.get_info(index))).insert(cell.shapes(index))
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = import_cell(source, source.cell(instance.cell_index), done)
        target.insert(array)
    done[cell.name] = target.cell_index()
    return done[cell.name]


for abstract in abstracts:
    block = os.path.splitext(os.path.basename(abstract))[0]
    source = pya.Layout()
    source.read(os.path.join(os.path.dirname(os.path.dirname(abstract)), "final.gds"))
    if source.dbu != layout.dbu:
        print(f"[ERROR] {block} has a database unit of {source.dbu}, the top {layout.dbu}")
        sys.exit(1)
    import_cell(source, source.cell(block), {})
    print(f"Merged {block} from its GDS")

# Top alone, without the libraries' unused cells
stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(level)
top.copy_tree(layout.cell(level))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and cell.name not in macros:
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    elif cell.name != level and cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is not placed in {level}")
        errors += 1

stream.write(os.path.join(out, "final.gds"))
print(f"Streamed {level} with {sum(1 for _ in stream.each_cell()) - 1} cells, {errors} errors")
sys.exit(1 if errors else 0)
