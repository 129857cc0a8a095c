# ----------------------------------------------------------------------------
# netlist_unknown_cell.py  Netlist with one cell of a master no library has
# ----------------------------------------------------------------------------

import re

from views_check import own

CHECKS = ["netlist"]
EXPECT = [r"^FAIL netlist: .*BUFx12f_ASAP7_75t_Q"]


def damage(folder):
    path = own(folder, "l3_lco.v")
    text, count = re.subn(r"^(\s*)BUFx12f_ASAP7_75t_R ", r"\1BUFx12f_ASAP7_75t_Q ", path.read_text(), count=1, flags=re.M)
    assert count == 1
    path.write_text(text)
