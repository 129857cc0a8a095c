# ----------------------------------------------------------------------------
# canonicalize.tcl  Register arrays mapped to flops before synthesis
# ----------------------------------------------------------------------------

# Yosys would otherwise fold a read pointer into its array's read port and
# bring it back as an unnamed copy, and widen some arrays so that the flops
# are named by the wrong word. Mapped here, every flop keeps the RTL's name
# (store[word][bit]), which the comparison with the RTL pairs on.
memory_collect
memory_map
opt_clean
