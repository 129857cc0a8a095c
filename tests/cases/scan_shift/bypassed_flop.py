# ----------------------------------------------------------------------------
# bypassed_flop.py  Chain 5 skips its flop 299
# ----------------------------------------------------------------------------

import json

from scan_shift_cases import chain, pin_net, reconnect, unescape

EXPECT = [r"^FAIL chain 5: flop 299 is .* in the netlist, .* in the chain file$",
          r"^FAIL chain 5: \d+ of \d+ bits differ, the output repeats the input inverted after 589 cycles",
          r"^FAIL scan flops on no chain: 1,",
          r"^FAIL: 16 passed, 1 failed$"]


# Flop 300 takes flop 298's output, and flop 299 loops on itself as an
# unstitched flop does.
def damage(netlist, chains, folder):
    flops = [unescape(name) for name in chain(json.loads(chains.read_text()), 5)["flops"]]
    text = netlist.read_text()
    text = reconnect(text, flops[300], "SI", pin_net(text, flops[298], "QN"))
    text = reconnect(text, flops[299], "SI", pin_net(text, flops[299], "QN"))
    (folder / "netlist.v").write_text(text)
    return folder / "netlist.v", chains
