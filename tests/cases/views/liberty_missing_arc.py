# ----------------------------------------------------------------------------
# liberty_missing_arc.py  SS model loses one input's setup and hold arcs
# ----------------------------------------------------------------------------

import re

from views_check import own

CHECKS = ["liberty"]
EXPECT = [r"^FAIL liberty: 2 problems in l3_lco_func_SS\.lib: south_victim_data\[0\] has no setup_rising to core_clk, "
          r"south_victim_data\[0\] has no hold_rising to core_clk$"]


def damage(folder):
    path = own(folder, "l3_lco_func_SS.lib")
    text = path.read_text()
    start = text.index('    pin("south_victim_data[0]") {\n')
    end = re.compile(r"^    \}\n", re.M).search(text, start).start()
    kept = text[start:end]
    path.write_text(text[:start] + kept[:kept.index("      timing() {")] + text[end:])
