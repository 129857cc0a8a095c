# ----------------------------------------------------------------------------
# l3_lco_revb.toml  Sign-off configuration of l3_lco, rev B
# ----------------------------------------------------------------------------

include  = ["signoff/l3_lco.limits.toml", "signoff/bumps.toml"]
design   = "design.json"
patience = 4

# A partial run can judge an earlier step: -D stage=revb_1_pins
[vars]
stage = "6_final"

# Rev B is an ECO on a copy of rev A's routed database, so its synthesized
# netlist is rev A's.
[files]
synth = "build/flow/results/asap7/l3_lco/revb/reva_1_2_yosys.v"
odb   = "build/flow/results/asap7/l3_lco/revb/$stage.odb"
gds   = "build/flow/results/asap7/l3_lco/revb/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/l3_lco.sdc"]
vars = { SOUTH_BUDGET_PS = "588" }

[[mode]]
name = "shift"
sdc  = ["flow/l3_lco.sdc"]
vars = { SOUTH_BUDGET_PS = "588" }

# ============================================================================
# Rev B targets
# ============================================================================

# The fabric-stop block's longer wires leave 588 ps of the south budget
# outside the block.
[[timing.port]]
name      = "south_*"
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# The pin file as rev B's routed layout places its pins (make views with
# VIEWS_REVISION=b; make signoff builds it before this run)
[[rebuilt]]
committed = "flow/pins_revb.tcl"
built     = "build/views/b/pins_revb.tcl"

# Function, power grid and clock tree are frozen. The ports stay, only their
# pins move, and M8 and M9 carry nothing but the grid.
[frozen]
start  = "build/flow/results/asap7/l3_lco/revb/reva_6_final.odb"
keep   = ["ports", "logic", "clock_tree", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "rev B moves pins on rev A's routed database and routes their nets again; every cell stays, and a repair may only add or size data-path cells"

# At most 3% of rev A's standard cells (as eco/revb_diff.tcl counts them:
# logic, buffers and tie cells, without fill and taps; sign-off's
# placed_cells counts the same) may be added, resized or moved. Rev A's
# count is rev B's with the added cells taken off and the removed ones put
# back, so the bound follows rev A's layout.
[[goal]]
figure = "eco_cell_changes"
value  = "cells_added + cells_resized + cells_moved"

[[goal]]
figure = "eco_cell_change_share"
value  = "(cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 0.03

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its own reset synchronizer"

# In test, scan_mode bypasses both reset synchronizers (Design Specification,
# section 12.4), so each reset pin reaches the flops' reset logic directly.
# The shift mode leaves scan_en free, which the crossing search takes as 0,
# so those paths show there as crossings from an asynchronous input.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "with scan_mode high each reset_sync passes its reset pin straight through: in test the resets are tester inputs, applied with a pattern at the test clock and held while scan_en shifts, not asynchronous events"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.acknowledge"]
reason = "request and acknowledge of the register ring's four-phase handshake"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.sync_stage_second"]
modes  = ["func"]
reason = "the core domain's synchronized reset reaches the ring side through a two-stage synchronizer, so the ring node sees the core held in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.request_addr", "u_ring.request_write", "u_ring.request_data", "u_ring.result_error", "u_ring.result_data"]
reason = "access fields held stable by the sender until the synchronized handshake signal that qualifies them has been seen"

# ============================================================================
# Unread inputs and constant outputs
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["north_req_addr[0]", "north_req_addr[1]", "north_req_addr[2]", "north_req_addr[3]",
          "north_req_addr[4]", "north_req_addr[5]", "north_req_addr[6]"]
reason = "the directory works on 128-byte lines, so the byte offset within a line (bits 6 to 0) is not read"

[[allow]]
what   = "unread_input"
names  = ["south_lco_rx_target"]
reason = "the fabric delivers a castout-in message only to the region that its target names"

[[allow]]
what   = "constant_output"
names  = ["south_array_slot[3]"]
reason = "the outbound slot is the castout entry, 0 to 7 with TRACKER_ENTRIES = 8, in a field sized for 16"

[[allow]]
what   = "constant_output"
names  = ["south_lco_tx_cmd[2]"]
reason = "the commands of every class are 0 to 2, in a three-bit field"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched on the placed database; the RTL carries the ports with outputs tied low"
