# ----------------------------------------------------------------------------
# pins_moved_pin.py  Pin file with one castout-in bit a track off
# ----------------------------------------------------------------------------

import re

from views_check import own

CHECKS = ["pins"]
EXPECT = [r"^FAIL pins: 1 problem in pins_reva\.tcl: south_lco_rx_data\[5\] at \('M7', 30\.464, 0\.0, 30\.496, 0\.25\) "
          r"but \[\('M7', 30\.4, 0\.0, 30\.432, 0\.25\)\] in the LEF$"]


def damage(folder):
    path = own(folder, "pins_reva.tcl")
    def shift(match):
        return f'{match.group(1)}{float(match.group(2)) + 0.064:.3f}'
    text, count = re.subn(r'(place_pin -pin_name \{south_lco_rx_data\[5\]\} -layer M7 -location ")([\d.]+)', shift, path.read_text())
    assert count == 1
    path.write_text(text)
