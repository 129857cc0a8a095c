# ----------------------------------------------------------------------------
# swapped_entries.py  Chain file lists two flops of chain 2 swapped
# ----------------------------------------------------------------------------

import json

from scan_shift_cases import chain

EXPECT = [r"^FAIL chain 2: flop 10 is .* in the netlist, .* in the chain file$",
          r"^FAIL: 16 passed, 1 failed$"]


# The shift itself cannot see this, so the netlist trace has to.
def damage(netlist, chains, folder):
    content = json.loads(chains.read_text())
    flops = chain(content, 2)["flops"]
    flops[10], flops[11] = flops[11], flops[10]
    (folder / "scan_chains.json").write_text(json.dumps(content, indent=1))
    return netlist, folder / "scan_chains.json"
