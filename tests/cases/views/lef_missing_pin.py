# ----------------------------------------------------------------------------
# lef_missing_pin.py  Abstract without the pin of one scan output
# ----------------------------------------------------------------------------

import re

from views_check import own

CHECKS = ["lef"]
EXPECT = [r"^FAIL lef: 1 problem in l3_lco\.lef: scan_out\[3\] missing$"]


def damage(folder):
    path = own(folder, "l3_lco.lef")
    text, count = re.subn(r"^  PIN scan_out\[3\]\n.*?^  END scan_out\[3\]\n", "", path.read_text(), flags=re.S | re.M)
    assert count == 1
    path.write_text(text)
