import pya

# Inputs come as KLayout variables: tech, def_file, lefs, gds_files, out_file.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# LEF paths are given whole, since relative ones would count from the DEF's folder.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each cell that the DEF placed takes the layout from the kit's GDS in place of its LEF view.
placed = {layout.cell(index).name for index in top.each_child_cell()}
found = set()
for path in gds_files.split():
    source = pya.Layout()
    source.read(path)
    for cell in source.each_cell():
        if cell.name in placed and cell.name not in found:
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            found.add(cell.name)
missing = sorted(name for name in placed - found if not name.startswith("VIA"))
if missing:
    raise RuntimeError("no layout for %d cells: %s" % (len(missing), " ".join(missing[:10])))

# PIN SHAPES
# The top's pins are copied from the pin datatype to the drawing one, so that a wire of the next
# level that ends on a pin meets metal.
for layer in range(67, 73):
    pins = layout.find_layer(layer, 16)
    if pins is None:
        continue
    drawing = layout.layer(layer, 20)
    top.shapes(drawing).insert(top.shapes(pins))

# The stream carries no dates, so that the same layout gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print("stream_gds: %s with %d cell layouts" % (out_file, len(found)))
