import pya

# the platform's layer map and DEF options, with every LEF named in full,
# since the technology file's own LEF paths count from the DEF's folder
technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cell outlines from the LEF give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# only what the block uses; the SRAMs have no layout and stay empty
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    raise SystemExit(f"gds: cells without layout: {' '.join(sorted(missing)[:10])}")
result.write(out)
print(f"gds: wrote {out}, {len(empty)} empty macro cells")
