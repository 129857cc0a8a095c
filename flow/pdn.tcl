# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of l3_lco, M1 to M9
# ----------------------------------------------------------------------------

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The block is fed from the bumps above it, so its pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and the platform's M5 and M6 straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# Upper mesh; M7 also carries signals, M8 and M9 only power.
# On M8 and M9 each VSS strap runs 1.0 um (the wide-metal spacing) beside
# its VDD strap, so that every VSS bump of the 50 um checkerboard has a VSS
# via stack as near as each VDD bump has a VDD one; VDD keeps its places
# (runs/ir_vss.rst, section 4).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 12.5 -offset 9.250 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 12.5 -offset 9.250 -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 and V8 arrays break the deck's cut spacing; these
# pitches keep 46 nm between V6 cuts and pass the V8 check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grids
# ============================================================================

# The LRU register files (8.36 um wide) sit under a single core M5 strap of
# each supply, which carried their current to M6 alone and gave the worst
# static drop of the block (run v3, 3.20% on VSS at LRU bank 1). Over them the
# M5 straps repeat every 1.08 um, eight of each supply, with vias to every M4
# bar and M6 strap that they cross.
define_pdn_grid -name lru_macros -voltage_domains CORE -macro -cells {fakeregfile_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid lru_macros -layer M5 -width 0.120 -spacing 0.168 -pitch 1.080 -offset 0.300
add_pdn_connect -grid lru_macros -layers {M4 M5}
add_pdn_connect -grid lru_macros -layers {M5 M6}

# The macros' supply pins are M4 bars across their width; the core grid's
# M5 straps pass over them and take vias down. The halo keeps the rails off
# the macros' edges.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
