# ----------------------------------------------------------------------------
# short_chain_file.py  Chain file drops the last flop of chain 16
# ----------------------------------------------------------------------------

import json

from scan_shift_cases import chain

EXPECT = [r"^FAIL chain 16: flop 127 is .* in the netlist, the chain's end in the chain file$",
          r"^FAIL chain 16: \d+ of \d+ bits differ, the output repeats the input after 128 cycles, "
          r"the chain file gives 127$",
          r"^FAIL: 16 passed, 1 failed$"]


# Length and output cell stay consistent with the shorter list, so only the
# netlist can tell.
def damage(netlist, chains, folder):
    content = json.loads(chains.read_text())
    entry = chain(content, 16)
    entry["flops"].pop()
    entry["length"] = len(entry["flops"])
    entry["output"] = "inverter" if entry["length"] % 2 else "buffer"
    (folder / "scan_chains.json").write_text(json.dumps(content, indent=1))
    return netlist, folder / "scan_chains.json"
