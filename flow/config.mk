# ----------------------------------------------------------------------------
# config.mk  ORFS settings of l3_lco on asap7
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = l3_lco
export DESIGN_NICKNAME = l3_lco

# ============================================================================
# Sources and macros
# ============================================================================

export VERILOG_FILES        ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export VERILOG_INCLUDE_DIRS  = $(sort $(dir $(VERILOG_FILES)))
export VERILOG_TOP_PARAMS    = TRACKER_ENTRIES 8
export SDC_FILE              = flow/l3_lco.sdc

# The built-in Verilog reader does not take the package functions.
export SYNTH_HDL_FRONTEND    = slang

MACRO_NAMES = fakeram7_2048x39 fakeram7_64x256 fakeregfile_128x64

export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The macros' behavioural models (rtl/models) are for simulation only; the
# flow takes the macros from their LEF and Liberty.
export SYNTH_BLACKBOXES = $(MACRO_NAMES)

# The fake macros have no GDS.
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Libraries and corners
# ============================================================================

# The first flavour gives the flops, clock buffers and tie cells.
export ASAP7_USE_VT = LVT RVT SLVT

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Wires of clock nets are estimated with M5's resistance, and M8 and M9 get the
# extraction rules' values so that the drop analysis can run.
export LAYER_PARASITICS_FILE = flow/parasitics.tcl

# ============================================================================
# Synthesis
# ============================================================================

# The stock adder map (FAx1, HAxp5) and the generic ABC pass give slow
# logic on asap7; the cells are a small part of a core that the macros size.
# FSM extraction took 19 of the 30 minutes of synthesis and is left out.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = flow/canonicalize.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1176

# ============================================================================
# Floorplan
# ============================================================================

# Outline, pins, macros and grid
export FLOORPLAN_UTILIZATION = 52

# Core height frozen at RTL freeze (255.960 um), from 52% of the synthesized
# area of run v3. Tag pin channels of 383 sites (20.682 um) give a core of
# 512.352 x 255.960 um and a die of 516.672 x 260.280 um (134,479 um2): the
# RTL fills it to 52.41% at the start (run v10), within 51.5 to 52.5%, where
# the 381 sites of RTL freeze gave 52.54% on the RTL of run v9.
export LCO_CORE_HEIGHT       = 255.960
export LCO_TAG_CHANNEL_SITES = 383

export PIN_REVISION         ?= a
export PRE_FLOORPLAN_TCL     = flow/pre_floorplan.tcl
export FOOTPRINT_TCL         = flow/pins_rev$(PIN_REVISION).tcl
export POST_FLOORPLAN_TCL    = flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL   = flow/floorplan.tcl
export POST_MACRO_PLACE_TCL  = flow/post_macro_place.tcl
export POST_TAPCELL_TCL      = flow/post_tapcell.tcl
export PDN_TCL               = flow/pdn.tcl
export POST_PDN_TCL          = flow/post_pdn.tcl

# Density cap (percent) over the tag channels' mouths; empty leaves them open.
export FLOORPLAN_MOUTH_DENSITY ?=

# Halos and routing layers
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2
export MACRO_PLACE_HALO      = 2 2
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# ============================================================================
# Placement
# ============================================================================

# At 0.60 the logic gathered between the line buffers and into the middle
# channels, and global routing overflowed there; the core has room to spread.
export PLACE_DENSITY         = 0.45
# One site either side of every cell. The detailed route of run route_ends
# left most of its markers as M2 end-of-line keep-outs and shorts between
# abutting cells in the middle of the band, where pins have no room for
# their access vias.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/post_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl

# Slew and capacitance are repaired with a fifth in hand at every stage. The
# routed design of run v3 had 301 pins over the slew limit at SS, on nets
# whose extracted load exceeded the estimate.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# ============================================================================
# Clock tree and repair
# ============================================================================

export HOLD_SLACK_MARGIN      = 10

# Setup margins of the repairs after the tree and at the global route. On
# the 200 worst paths of run v3, with the fitted wire capacitance
# (parasitics.tcl), extraction still read 55 ps less slack than the global
# route's estimate on average (median 53 ps, at most 98 ps), nearly all of
# it in data path wires.
export LCO_CTS_SETUP_MARGIN   = 30
export LCO_GRT_SETUP_MARGIN   = 50

# Port budgets follow the built tree, so the SDC is read again after it and
# repair runs from the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/pre_cts.tcl
export POST_CTS_TCL           = flow/post_cts.tcl
export LCO_SDC_FILE           = flow/l3_lco.sdc

# The tree is built of LVT buffers, the first flavour.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# ============================================================================
# Routing
# ============================================================================

export SKIP_REPORT_METRICS    = 1

# Global routing holds back less of M4 to M7 than the platform does.
export PRE_GLOBAL_ROUTE_TCL   = flow/route_layers.tcl

# ============================================================================
# ECO
# ============================================================================

# Margins of the repair on the routed database. The router's wires for new
# and resized cells differ from the global route's estimate that the repair
# sees, by up to a few picoseconds on short nets, and the route after the
# repair (LCO_ECO_REROUTE below) moves the changed nets' wires, or with
# 'all' every wire within its guides, so hold and setup keep 10 ps each; the
# threshold-voltage swaps after the route take what setup loses beyond that.
# Slew and capacitance keep a fifth in hand, as at every stage before: the
# new wire and hold buffers drive nets that the route may lengthen.
export LCO_ECO_SETUP_MARGIN   = 10
export LCO_ECO_HOLD_MARGIN    = 10
export LCO_ECO_SLEW_MARGIN    = 20
export LCO_ECO_CAP_MARGIN     = 20

# Nets that the detailed route after the repair takes: 'changed' (nets whose
# pins the repair changed; the rest keep their wires), 'all' (every signal
# net's wires removed, every net routed again from its guides) or 'cut' (the
# changed nets routed alone in a cut of the layout, where every other net is
# held as fixed shapes, spliced back and checked in full context; step
# eco_cut of eco/eco.mk). On runs v3 and v4 every route of the changed nets
# alone ran away in its first pass (834,116 to 1.9 million markers at a
# fifth of it), since the router's first passes may not rip up a net that
# keeps its wires (runs/v5.rst, section 1); 'all' costs a full detailed
# route (2 h 6 min on run v5).
# Run v7 took 'cut': its check found 256 new markers, and its first round,
# routed in full context, passed over the whole die like a full route (22
# minutes a pass) and stopped twice on a pin without access point (DRT-1231)
# on nets that it had not touched, the second time in its third pass; each
# restart costs its first two passes again (runs/v7.rst, section 5). Until a
# round can route the nets it rips up without such stops, the ECO takes 'all'.
export LCO_ECO_REROUTE        = all

# Hold margin of the threshold-voltage swaps after the route (flow/eco_swap.tcl),
# in ps on the swap stage's own timing. Run v5 read 5.8 ps there and 3.8 ps
# in the whole sign-off, 2.0 ps less; run v7 read -1.6 ps there after its
# full reroute. The swaps slow data-path cells of each endpoint under this
# margin to a slower flavour of the same outline, where setup, slew and the
# other endpoints allow it, so that sign-off keeps about 4 ps.
export LCO_ECO_SWAP_HOLD_MARGIN = 6
