# ----------------------------------------------------------------------------
# spef_missing_net.py  TT parasitics without the snoop valid input's net
# ----------------------------------------------------------------------------

import re

from views_check import own

CHECKS = ["spef"]
EXPECT = [r"^FAIL spef: 1 problem in l3_lco_TT\.spef: south_snoop_valid missing$",
          r"^FAIL spef: the corners' SPEF files hold different nets$"]


def damage(folder):
    path = own(folder, "l3_lco_TT.spef")
    text = path.read_text()
    key = re.search(r"^(\*\d+) south_snoop_valid$", text, re.M)
    name = key.group(1) if key else "south_snoop_valid"
    text, count = re.subn(rf"^\*D_NET {re.escape(name)} .*?^\*END\n", "", text, count=1, flags=re.S | re.M)
    assert count == 1
    path.write_text(text)
