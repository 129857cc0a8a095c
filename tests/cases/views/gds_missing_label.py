# ----------------------------------------------------------------------------
# gds_missing_label.py  Layout without the label of the ring's valid input
# ----------------------------------------------------------------------------

import subprocess

from views_check import own

CHECKS = ["gds"]
EXPECT = [r"^FAIL gds: 1 problem in l3_lco\.gds: no label ring_in_valid on its pin$"]

SCRIPT = """
import pya
layout = pya.Layout()
layout.read(gds)
top = layout.top_cells()[0]
removed = 0
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    for shape in list(shapes.each(pya.Shapes.STexts)):
        if shape.text_string == "ring_in_valid":
            shapes.erase(shape)
            removed += 1
assert removed == 1, removed
layout.write(gds)
"""


def damage(folder):
    path = own(folder, "l3_lco.gds")
    script = folder / "remove_label.py"
    script.write_text(SCRIPT)
    subprocess.run(["klayout", "-b", "-r", str(script), "-rd", f"gds={path}"], check=True)
