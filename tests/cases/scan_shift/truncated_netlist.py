# ----------------------------------------------------------------------------
# truncated_netlist.py  Netlist cut short, so the compiler stops
# ----------------------------------------------------------------------------

EXPECT = [r"^FAIL iverilog failed",
          r"^FAIL: 0 passed, 17 failed$"]


def damage(netlist, chains, folder):
    text = netlist.read_text()
    (folder / "netlist.v").write_text(text[:text.rindex("endmodule")])
    return folder / "netlist.v", chains
