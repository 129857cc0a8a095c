# ----------------------------------------------------------------------------
# missing_netlist.py  Netlist path that names no file
# ----------------------------------------------------------------------------

EXPECT = [r"^FAIL: no netlist .*absent\.v$",
          r"^FAIL: 0 passed, 1 failed$"]


def damage(netlist, chains, folder):
    return folder / "absent.v", chains
