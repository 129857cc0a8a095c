# ----------------------------------------------------------------------------
# flow.mk  Flow targets from synthesis to global placement
# ----------------------------------------------------------------------------

FLOW_ORFS      = /opt/orfs/flow
FLOW_WORK      = build/flow
FLOW_VARIANT  ?= base
FLOW_REVISION ?= a
FLOW_THREADS  ?= 12
FLOW_RTL      ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_INCLUDES  = $(wildcard rtl/*.svh)
FLOW_RESULTS   = $(FLOW_WORK)/results/asap7/l3_lco/$(FLOW_VARIANT)
FLOW_LOGS      = $(FLOW_WORK)/logs/asap7/l3_lco/$(FLOW_VARIANT)
FLOW_REPORTS   = $(FLOW_WORK)/reports/asap7/l3_lco/$(FLOW_VARIANT)
FLOW_PLACED    = $(FLOW_RESULTS)/3_3_place_gp.odb

# Yosys maps flops to DFFHQx4, which has no scan twin. The platform sets
# DONT_USE_CELLS itself, so the list has to go on ORFS's command line.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*

FLOW_OPENROAD  = openroad -no_splash -exit -threads $(FLOW_THREADS)

FLOW_ORFS_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_ORFS)/Makefile \
                 DESIGN_CONFIG=flow/config.mk \
                 WORK_HOME=$(FLOW_WORK) \
                 FLOW_VARIANT=$(FLOW_VARIANT) \
                 NUM_CORES=$(FLOW_THREADS) \
                 PIN_REVISION=$(FLOW_REVISION) \
                 VERILOG_FILES="$(FLOW_RTL)" \
                 DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: synth floorplan place cts grt route final gds pins flow-check flow-check-cases flow-image rc-correlation FORCE

# ============================================================================
# Stages
# ============================================================================

# A stage reruns when the content of its own inputs changes, or when the stage
# before it ran again. Each stage's inputs are summed into a stamp that keeps
# its date while their content stays the same, so that a checkout laid anew
# over an old build folder reruns nothing. The stamp also holds the settings
# of the section of config.mk that the stage reads, without its comments and
# blank lines, so that a comment's edit reruns nothing either.
FLOW_SECTION = sed -n '/^\# $(1)/,/^\# $(2)/{/^\#/d;/[^[:space:]]/p}' flow/config.mk

# $(1) stage, $(2) files, $(3) first and last config.mk section headings
define flow_stamp
$(FLOW_RESULTS)/$(1).stamp: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) /dev/null; $(call FLOW_SECTION,$(word 1,$(3)),$(word 2,$(3))); \
	   echo "threads $(FLOW_THREADS) revision $(FLOW_REVISION) dont_use $(FLOW_DONT_USE)"; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

FORCE:

$(eval $(call flow_stamp,synth,$(FLOW_RTL) $(FLOW_INCLUDES) flow/canonicalize.tcl,Sources Floorplan))
$(eval $(call flow_stamp,synth_sdc,flow/l3_lco.sdc,Sources Floorplan))
$(eval $(call flow_stamp,floorplan,flow/parasitics.tcl flow/checks.tcl flow/scan.tcl \
  flow/pre_floorplan.tcl flow/outline.tcl flow/post_floorplan.tcl flow/pins_rev$(FLOW_REVISION).tcl \
  flow/floorplan.tcl flow/post_macro_place.tcl flow/post_tapcell.tcl flow/way_cells.tcl flow/port_cells.tcl flow/pdn.tcl flow/post_pdn.tcl,Floorplan Placement))
$(eval $(call flow_stamp,place,flow/scan.tcl flow/post_place_skip_io.tcl flow/post_global_place.tcl,Placement Clock))
$(eval $(call flow_stamp,cts,flow/macro_clock.tcl flow/clock_balance.tcl flow/clock_gates.tcl flow/pre_cts.tcl flow/post_cts.tcl flow/l3_lco.sdc,Clock Routing))
$(eval $(call flow_stamp,route,flow/route_layers.tcl flow/global_route.tcl,Routing ECO))

# ECO on the routed database: full (repair with new buffers, a detailed
# route as LCO_ECO_REROUTE in config.mk sets it, then the threshold-voltage
# swaps), swap (the swaps alone, no wire changes) or none. Runs v3 and v4
# carried the swap ECO, since every detailed route of only the changed nets
# ran away; run v5 carries the full ECO with every net routed again.
FLOW_ECO      ?= full
$(if $(filter-out swap full none,$(FLOW_ECO)),$(error FLOW_ECO is swap, full or none, not '$(FLOW_ECO)'))
# The full ECO's routed database then gets the swaps too.
FLOW_ECO_BASE  = $(if $(filter full,$(FLOW_ECO)),5_2_eco_routed,5_2_drt)
# The skew ECO (below) goes into the full ECO's repair; its plan is named
# here, ahead of the rule that reads it.
FLOW_CLOCK_ECO    ?= 1
$(if $(filter-out 0 1,$(FLOW_CLOCK_ECO)),$(error FLOW_CLOCK_ECO is 0 or 1, not '$(FLOW_CLOCK_ECO)'))
FLOW_SKEW_TARGET  ?= 66
FLOW_TIMING        = $(FLOW_ORFS_MAKE) run RUN_SCRIPT=eco/revb_timing.tcl REVB_TIMING_SDC=5_1_grt.sdc
FLOW_CLOCK_PLAN    = $(if $(filter 1,$(FLOW_CLOCK_ECO)),$(FLOW_RESULTS)/clock_plan.txt)

# The repair and its detailed route (eco_repair) and the swaps after it (eco)
# are stamped apart, so that a change to the swaps reruns them alone.
$(FLOW_RESULTS)/eco_repair.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum flow/eco.tcl flow/eco_route.tcl flow/eco_wires.tcl flow/clock_edits.tcl flow/l3_lco.sdc eco/revb_common.tcl \
	     eco/crop_def.py eco/release_nets.py eco/revb_route.tcl eco/revb_splice.tcl eco/cut_check.tcl eco/cut_round.tcl; \
	   $(call FLOW_SECTION,ECO,Finishing); echo "threads $(FLOW_THREADS) clock eco $(FLOW_CLOCK_ECO)"; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_RESULTS)/eco.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum flow/eco_swap.tcl flow/eco_apply.tcl eco/revb_common.tcl eco/crop_def.py eco/release_nets.py \
	     eco/revb_route.tcl eco/revb_splice.tcl eco/cut_check.tcl eco/cut_round.tcl flow/l3_lco.sdc; $(call FLOW_SECTION,ECO,Finishing); \
	   echo "threads $(FLOW_THREADS) eco $(FLOW_ECO)"; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_RESULTS)/synth.stamp
	$(FLOW_ORFS_MAKE) do-yosys-canonicalize
	$(FLOW_ORFS_MAKE) do-yosys

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/synth_sdc.stamp
	cp flow/l3_lco.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS_MAKE) do-1_synth

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/floorplan.stamp
	$(FLOW_ORFS_MAKE) do-floorplan

# Global placement, with the scan chains stitched on its first pass
place: $(FLOW_PLACED)

$(FLOW_PLACED): $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/place.stamp
	$(FLOW_ORFS_MAKE) do-3_1_place_gp_skip_io
	$(FLOW_ORFS_MAKE) do-3_2_place_iop
	$(FLOW_ORFS_MAKE) do-3_3_place_gp

# Repair, legalization and the clock tree
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_PLACED) $(FLOW_RESULTS)/cts.stamp
	$(FLOW_ORFS_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(FLOW_ORFS_MAKE) do-4_1_cts do-4_cts

grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/route.stamp
	rm -f $@
	$(FLOW_ORFS_MAKE) run RUN_SCRIPT=flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	@test -s $@ || { echo "grt: $@ was not written, see $(FLOW_LOGS)/5_1_grt.log"; exit 1; }

route: $(FLOW_RESULTS)/5_route.odb

# The detailed route is kept apart, so that the ECO can run again alone
$(FLOW_RESULTS)/5_2_drt.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_ORFS_MAKE) do-5_2_route
	mv $(FLOW_RESULTS)/5_2_route.odb $@

# Repair on the routed database (full ECO), and the detailed route after it
# as a target of its own, so that a build can stop between the two
$(FLOW_RESULTS)/5_2_eco_placed.odb: $(FLOW_RESULTS)/5_2_drt.spef $(FLOW_CLOCK_PLAN) $(FLOW_RESULTS)/eco_repair.stamp
	rm -f $@ $(FLOW_RESULTS)/eco_cut*
	$(FLOW_ORFS_MAKE) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_repair LCO_CLOCK_PLAN=$(FLOW_CLOCK_PLAN)
	@test -s $@ || { echo "eco: $@ was not written, see $(FLOW_LOGS)/5_2_eco_repair.log"; exit 1; }

$(FLOW_RESULTS)/5_2_eco_routed.odb: $(FLOW_RESULTS)/5_2_eco_placed.odb
	rm -f $@
	if [ -s $(FLOW_RESULTS)/eco_cut_edit.odb ]; then $(MAKE) --no-print-directory $(FLOW_RESULTS)/eco_cut.odb; fi
	$(FLOW_ORFS_MAKE) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route
	@test -s $@ || { echo "eco: $@ was not written, see $(FLOW_LOGS)/5_2_eco_route.log"; exit 1; }

# Swaps on the routed database (FLOW_ECO). A swap that changes pin shapes
# sends its nets to the cut route of eco/eco.mk (step eco_fix).
$(FLOW_RESULTS)/5_2_swapped.odb: $(FLOW_RESULTS)/$(FLOW_ECO_BASE).odb $(FLOW_RESULTS)/eco.stamp
	rm -f $@ $(FLOW_RESULTS)/5_2_route.odb
ifeq ($(FLOW_ECO),none)
	cp $(FLOW_RESULTS)/5_2_drt.odb $(FLOW_RESULTS)/5_2_route.odb
else
	rm -f $(FLOW_RESULTS)/eco_swaps.txt $(FLOW_RESULTS)/eco_fix*
	$(FLOW_ORFS_MAKE) run RUN_SCRIPT=flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_2_eco LCO_ECO_BASE=$(FLOW_ECO_BASE)
	$(FLOW_ORFS_MAKE) run RUN_SCRIPT=flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_2_eco_apply LCO_ECO_BASE=$(FLOW_ECO_BASE)
	if [ -s $(FLOW_RESULTS)/eco_fix_touched.txt ]; then \
	  $(MAKE) --no-print-directory $(FLOW_RESULTS)/eco_fix.odb && cp $(FLOW_RESULTS)/eco_fix.odb $(FLOW_RESULTS)/5_2_route.odb; \
	fi
	@test -s $(FLOW_RESULTS)/5_2_route.odb || { echo "eco: 5_2_route.odb was not written, see $(FLOW_LOGS)/5_2_eco_apply.log"; exit 1; }
endif
	mv $(FLOW_RESULTS)/5_2_route.odb $@

# Last repair on the routed database (step eco_final), after the swaps: the
# slew drivers that no swap within an outline clears and the hold endpoints
# that the swaps leave. eco/repair.tcl repairs slew, then setup and hold with
# 5 ps in hand, on the swapped database's own extraction, places the new
# and resized cells alone, and lists the nets whose pins changed; those are
# routed in a cut of the layout and spliced back (eco/eco.mk), so that no
# other wire moves.
$(FLOW_RESULTS)/eco_final.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum eco/repair.tcl eco/legalize.tcl eco/revb_common.tcl eco/crop_def.py eco/release_nets.py \
	     eco/revb_route.tcl eco/revb_splice.tcl eco/cut_check.tcl eco/cut_round.tcl eco/revb_timing.tcl flow/l3_lco.sdc; \
	   echo "threads $(FLOW_THREADS)"; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_RESULTS)/5_2_swapped.spef: $(FLOW_RESULTS)/5_2_swapped.odb
	rm -f $@
	$(FLOW_TIMING) REVB_TIMING_ODB=5_2_swapped.odb REVB_TIMING_LABEL=5_2_swapped RUN_LOG_NAME_STEM=5_2_swapped_timing
	@test -s $@ || { echo "eco: $@ was not written, see $(FLOW_LOGS)/5_2_swapped_timing.log"; exit 1; }

$(FLOW_RESULTS)/5_2_fixed.odb: $(FLOW_RESULTS)/5_2_swapped.spef $(FLOW_RESULTS)/eco_final.stamp
	rm -f $@ $(FLOW_RESULTS)/eco_final*.odb $(FLOW_RESULTS)/eco_final_*
	ECO_REPAIR_INPUT=5_2_swapped ECO_REPAIR_SDC=5_1_grt.sdc ECO_REPAIR_STEP=eco_final \
	  $(FLOW_ORFS_MAKE) run RUN_SCRIPT=eco/repair.tcl RUN_LOG_NAME_STEM=eco_final_edit
	@test -f $(FLOW_RESULTS)/eco_final_touched.txt || { echo "eco: the final repair listed no touched nets, see $(FLOW_LOGS)/eco_final_edit.log"; exit 1; }
	if [ -s $(FLOW_RESULTS)/eco_final_touched.txt ]; then \
	  $(MAKE) --no-print-directory $(FLOW_RESULTS)/eco_final.odb && cp $(FLOW_RESULTS)/eco_final.odb $@; \
	else \
	  cp $(FLOW_RESULTS)/5_2_swapped.odb $@; \
	fi

# Skew ECO (FLOW_CLOCK_ECO = 1), planned on the detailed route and applied
# in the ECO's repair. flow/clock_plan.py chooses, from the extracted
# arrivals at both corners, which of the tree builder's delay buffers come
# out of the latest branches and where new ones go in front of the earliest
# (FLOW_SKEW_TARGET in ps); flow/eco.tcl makes the edits before its repair,
# and their nets are routed in the ECO's cut with the repair's. The repair
# does not touch the tree, so the arrivals of the detailed route are the
# ones that the swaps would leave.
# (FLOW_CLOCK_ECO, FLOW_SKEW_TARGET and the plan's name are set with the
# full ECO above, since the ECO's rule names the plan.)

$(FLOW_RESULTS)/clock.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum flow/clock_arrivals.tcl flow/clock_plan.py; \
	   echo "skew target $(FLOW_SKEW_TARGET)"; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The detailed route extracted, and its timing on both corners. The script
# is stamped by content, so that a checkout laid anew reruns nothing.
$(FLOW_RESULTS)/timing.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum eco/revb_timing.tcl eco/revb_common.tcl flow/l3_lco.sdc; echo "threads $(FLOW_THREADS)"; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_RESULTS)/5_2_drt.spef: $(FLOW_RESULTS)/5_2_drt.odb $(FLOW_RESULTS)/timing.stamp
	rm -f $@
	$(FLOW_TIMING) REVB_TIMING_ODB=5_2_drt.odb REVB_TIMING_LABEL=5_2_drt RUN_LOG_NAME_STEM=5_2_drt_timing
	@test -s $@ || { echo "eco: $@ was not written, see $(FLOW_LOGS)/5_2_drt_timing.log"; exit 1; }

$(FLOW_RESULTS)/clock_arrivals_%.txt: $(FLOW_RESULTS)/5_2_drt.spef $(FLOW_RESULTS)/clock.stamp
	FLOW_ODB=$(FLOW_RESULTS)/5_2_drt.odb FLOW_SPEF=$(FLOW_RESULTS)/5_2_drt.spef CLOCK_CORNER=$* \
	  CLOCK_ARRIVALS=$@.new $(FLOW_OPENROAD) flow/clock_arrivals.tcl > $(FLOW_LOGS)/clock_arrivals_$*.log 2>&1
	mv $@.new $@

$(FLOW_RESULTS)/clock_plan.txt: $(FLOW_RESULTS)/clock_arrivals_slow.txt $(FLOW_RESULTS)/clock_arrivals_fast.txt \
                                $(FLOW_RESULTS)/clock.stamp
	python3 flow/clock_plan.py --slow $(FLOW_RESULTS)/clock_arrivals_slow.txt --fast $(FLOW_RESULTS)/clock_arrivals_fast.txt \
	  --target $(FLOW_SKEW_TARGET) --plan $@.new | tee $(FLOW_LOGS)/clock_plan.log
	mv $@.new $@

# Fill
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_fixed.odb
	cp $< $(FLOW_RESULTS)/5_2_route.odb
	$(FLOW_ORFS_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

final: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_ORFS_MAKE) do-finish

gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(FLOW_ORFS_MAKE) do-gds

# ============================================================================
# Estimates against extraction
# ============================================================================

# The worst paths of a routed run on its extracted parasitics and, pin for
# pin, on the global route's estimates, then wire RC fitted per layer
FLOW_RC_DIR  = $(FLOW_REPORTS)/rc
FLOW_RC_RUN  = $(FLOW_ORFS_MAKE) run RUN_SCRIPT=flow/rc_correlation.tcl LCO_RC_DIR=$(FLOW_RC_DIR) \
               LCO_RC_PATHS=200 LCO_RC_SETTINGS=flow/parasitics.tcl

rc-correlation: $(FLOW_RESULTS)/5_route.odb
	@mkdir -p $(FLOW_RC_DIR)
	$(FLOW_RC_RUN) LCO_RC_MODE=extracted RUN_LOG_NAME_STEM=rc_extracted
	python3 scripts/rc_correlation.py through --dir $(FLOW_RC_DIR)
	$(FLOW_RC_RUN) LCO_RC_MODE=estimated RUN_LOG_NAME_STEM=rc_estimated
	python3 scripts/rc_correlation.py compare --dir $(FLOW_RC_DIR)
	python3 scripts/rc_fit.py --spef $(FLOW_RESULTS)/5_2_drt.spef --def $(FLOW_RC_DIR)/routed.def \
	  --settings flow/parasitics.tcl

# ============================================================================
# Pin files
# ============================================================================

pins: flow/pins_reva.tcl flow/pins_revb.tcl

flow/pins_reva.tcl: flow/pins.py
	python3 flow/pins.py --revision a --output $@

flow/pins_revb.tcl: flow/pins.py
	python3 flow/pins.py --revision b --output $@

# ============================================================================
# Floorplan check and picture
# ============================================================================

flow-check:
	FLOW_ODB=$(FLOW_PLACED) FLOW_REVISION=$(FLOW_REVISION) \
	  $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# Each case damages the placed design as loaded, and the check or the flow's
# stage check must then reject it. A floorplan miss that signoff/pending lists
# fails on the undamaged design too, so it does not count as a rejection.
FLOW_CHECK_CASES = $(wildcard tests/cases/check_floorplan/*.tcl)
FLOW_STAGE_CASES = $(filter-out %/load.tcl,$(wildcard tests/cases/flow_checks/*.tcl))

flow-check-cases:
	@mkdir -p $(FLOW_REPORTS)/cases
	@sed -n 's/^floorplan_\([a-z_]*\) .*/^FAIL \1 /p' signoff/pending > $(FLOW_REPORTS)/cases/listed.txt
	@for case in $(FLOW_CHECK_CASES) $(FLOW_STAGE_CASES); do \
	  log=$(FLOW_REPORTS)/cases/$$(basename $$case .tcl).log; \
	  case $$case in \
	    */check_floorplan/*) script=scripts/check_floorplan.tcl ;; \
	    *) script=$$case ;; \
	  esac; \
	  if FLOW_ODB=$(FLOW_PLACED) FLOW_REVISION=$(FLOW_REVISION) FLOW_DAMAGE=$$case \
	     $(FLOW_OPENROAD) $$script > $$log 2>&1; then \
	    echo "FAIL $$case: accepted"; exit 1; \
	  fi; \
	  if ! grep '^FAIL [a-z_]* \|^Error: .*\(case: \|l3_lco.sdc: \)' $$log | grep -qv -f $(FLOW_REPORTS)/cases/listed.txt \
	     || grep -q '^FAIL setup' $$log; then \
	    echo "FAIL $$case: stopped for another reason, see $$log"; exit 1; \
	  fi; \
	  echo "ok   $$case: rejected"; grep '^FAIL\|^Error' $$log | grep -v -f $(FLOW_REPORTS)/cases/listed.txt | head -3 | sed 's/^/       /'; \
	done

FLOW_LEF_DIR = $(FLOW_ORFS)/platforms/asap7/lef
FLOW_LEFS    = $(FLOW_LEF_DIR)/asap7_tech_1x_201209.lef \
               $(foreach flavour,L R SL,$(FLOW_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
               $(foreach name,fakeram7_2048x39 fakeram7_64x256 fakeregfile_128x64,$(FLOW_LEF_DIR)/$(name).lef)

flow-image:
	FLOW_ODB=$(FLOW_PLACED) FLOW_DEF=$(FLOW_REPORTS)/placed.def \
	  $(FLOW_OPENROAD) flow/write_def.tcl
	klayout -b -r flow/image.py -rd def_file=$(FLOW_REPORTS)/placed.def \
	  -rd png=$(FLOW_REPORTS)/placed.png -rd lefs="$(FLOW_LEFS)"
