# ----------------------------------------------------------------------------
# sdc_missing_budget.py  Func SDC without one output's maximum delay
# ----------------------------------------------------------------------------

import re

from views_check import own

CHECKS = ["sdc"]
EXPECT = [r"^FAIL sdc: \d+ problems? in l3_lco_func\.sdc: south_snoop_credit has no set_output_delay -max"]


def damage(folder):
    path = own(folder, "l3_lco_func.sdc")
    text, count = re.subn(r"^set_output_delay \S+ -clock \[get_clocks \{core_clk\}\] -max .*\[get_ports \{south_snoop_credit\}\]\n",
                          "", path.read_text(), flags=re.M)
    assert count == 1
    path.write_text(text)
