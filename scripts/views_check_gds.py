# ----------------------------------------------------------------------------
# views_check_gds.py  Top cell, outline and labels of a GDS view
# ----------------------------------------------------------------------------
# klayout -b -r scripts/views_check_gds.py -rd gds=FILE

import pya

layout = pya.Layout()
layout.read(gds)

tops = layout.top_cells()
print("top\t" + "\t".join(cell.name for cell in tops))

top = tops[0]
box = top.dbbox()
print(f"bbox\t{box.left:.3f}\t{box.bottom:.3f}\t{box.right:.3f}\t{box.top:.3f}")

# Labels of the top cell itself, where the pins are drawn
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        text = shape.dtext
        print(f"label\t{text.string}\t{text.x:.4f}\t{text.y:.4f}")

print("empty\t" + "\t".join(sorted(cell.name for cell in layout.each_cell() if cell.is_empty())))
