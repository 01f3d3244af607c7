import pya

layout = pya.Layout()
layout.read(gds)
print("dbu", layout.dbu)
for cell in layout.top_cells():
    box = cell.dbbox()
    print("top", cell.name, box.left, box.bottom, box.right, box.top)

counts = {}
for top in layout.top_cells():
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + 1
for cell in layout.each_cell():
    print("cell", cell.name, "empty" if cell.is_empty() else "filled", counts.get(cell.name, 0))
print("read done")
