# ----------------------------------------------------------------------------
# l3_lco.toml  Sign-off configuration of l3_lco, rev A
# ----------------------------------------------------------------------------

include  = ["signoff/l3_lco.limits.toml", "signoff/bumps.toml"]
design   = "design.json"
patience = 4

# A partial run can judge an earlier stage: -D stage=4_cts
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/l3_lco/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/l3_lco/base/$stage.odb"
gds   = "build/flow/results/asap7/l3_lco/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/l3_lco.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/l3_lco.sdc"]

# ============================================================================
# Macros
# ============================================================================

# The kit's fakeram views; the behavioural models are the project's, since
# the platform ships none for the line buffer and a register-file model with
# other ports.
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

# ============================================================================
# Generated views
# ============================================================================

[[rebuilt]]
committed = "signoff/bumps.toml"
built     = "build/bumps/bumps.toml"

[[rebuilt]]
committed = "flow/pins_reva.tcl"
built     = "build/pins/pins_reva.tcl"

[[rebuilt]]
committed = "flow/pins_revb.tcl"
built     = "build/pins/pins_revb.tcl"

# The pin file as the routed layout places its pins (make views)
[[rebuilt]]
committed = "flow/pins_reva.tcl"
built     = "build/views/a/pins_reva.tcl"
