# ----------------------------------------------------------------------------
# wrong_clock.py  One flop of the ring chain clocked by core_clk
# ----------------------------------------------------------------------------

import json

from scan_shift_cases import chain, reconnect, unescape

EXPECT = [r"^FAIL chain 16: \d+ of \d+ bits differ",
          r"^FAIL: 16 passed, 1 failed$"]


# The chain's order is intact, so only the shift can tell.
def damage(netlist, chains, folder):
    flops = [unescape(name) for name in chain(json.loads(chains.read_text()), 16)["flops"]]
    text = reconnect(netlist.read_text(), flops[64], "CLK", "core_clk")
    (folder / "netlist.v").write_text(text)
    return folder / "netlist.v", chains
