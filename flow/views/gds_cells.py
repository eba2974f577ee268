import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell() if len(layout.top_cells()) == 1 else None
box = top.dbbox() if top else pya.DBox()
print("top", " ".join(cell.name for cell in layout.top_cells()))
print("bbox", round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4))
print("empty", " ".join(sorted(cell.name for cell in layout.each_cell() if cell.is_empty())))
