# ----------------------------------------------------------------------------
# eco.mk  Rev B ECO on rev A's routed database
# ----------------------------------------------------------------------------

REVB_VARIANT        ?= revb
REVA_RESULTS        ?= $(FLOW_WORK)/results/asap7/l3_lco/base
REVB_RESULTS         = $(FLOW_WORK)/results/asap7/l3_lco/$(REVB_VARIANT)
REVB_LOGS            = $(FLOW_WORK)/logs/asap7/l3_lco/$(REVB_VARIANT)
REVB_THREADS        ?= 4
# The cut's route stops after seven passes (the router counts its last
# pass as -droute_end_iter, so 6). On run v6's ECO cut the markers stood at
# 62 from the fifth pass on, and the router's eighth pass (its stubborn-tiles
# pass) grew from 16 to 47 GB and was killed, twice; what is left goes to
# the release pass and the check rounds below.
REVB_DRT_ITERATIONS ?= 6
# A check round is routed in full context, where the router's passes behave
# as in the first detailed route (whose markers reached 0 at its eighth
# pass on runs v4 and v7), so a round gets the router's own limit. On run v7
# a round stopped after six passes would have left its markers (1,175 after
# the second) to the next round, which starts again from a full first pass.
CUT_ROUND_ITERATIONS ?= 64
REVB_BUDGET_PS       = 588

REVB_ORFS_MAKE = SOUTH_BUDGET_PS=$(REVB_BUDGET_PS) CUT_ROUND_SDC=reva_6_final.sdc \
                 $(MAKE) -j1 --no-print-directory -f $(FLOW_ORFS)/Makefile \
                 DESIGN_CONFIG=flow/config.mk \
                 WORK_HOME=$(FLOW_WORK) \
                 FLOW_VARIANT=$(REVB_VARIANT) \
                 NUM_CORES=$(REVB_THREADS) \
                 PIN_REVISION=b \
                 VERILOG_FILES="$(FLOW_RTL)" \
                 DONT_USE_CELLS="$(FLOW_DONT_USE)"

REVB_OPENROAD = openroad -no_splash -exit -threads $(REVB_THREADS)

.PHONY: revb revb-cost revb-pins revb-repair revb-final revb-gds revb-timing revb-own-checks \
        revb-clock-diff revb-diff revb-check-cases cut-corner-case

revb: revb-gds

# ============================================================================
# Cost of the pin swap
# ============================================================================

revb-cost:
	@mkdir -p $(REVB_LOGS)
	set -o pipefail; FLOW_ODB=$(REVA_RESULTS)/6_final.odb $(REVB_OPENROAD) eco/revb_cost.tcl | tee $(REVB_LOGS)/revb_cost.log

# ============================================================================
# ECO steps
# ============================================================================

# Rev A's routed database, its constraints as written, its extracted
# parasitics and its synthesized netlist, copied so that the ECO and the
# frozen checks never write to rev A's results
REVA_COPIES = 6_final.odb 6_final.sdc 6_final.spef 1_2_yosys.v scan_chains.json

$(REVB_RESULTS)/reva_6_final.odb: $(REVA_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	for file in $(REVA_COPIES); do cp $(REVA_RESULTS)/$$file $(REVB_RESULTS)/reva_$$file; done

# Each step edits the database and lists the nets that it touched. Those are
# routed alone in a cut of the layout, where every other net is a fixed
# special net, and their wires are spliced back, so that no other wire moves.
# A fixed net that a touched net's route cannot pass (a wire over a moved
# cell's pin, say) is released: it joins the touched nets in a second cut,
# where the first pass's wires stay, and is routed anew. Rev A's full ECO
# uses the same rules for its step eco_fix (flow/eco_apply.tcl).
#
#
# The cut cannot see a corner-spacing error between a routed net and a held
# net beside it, so every spliced step is checked by the router in full
# context, with every net regular, over its windows (eco/cut_check.tcl).
# The nets that the check's markers name, touched or held, lose their wires
# and are routed again in a round of the same step (STEP_r1 to STEP_r3, each
# checked in turn); markers after the third round fail. No cell moves in a
# round, so it is routed in full context, where the router sees every net
# (eco/cut_round.tcl): on run v7 a round routed as a cut of its own doubled
# the new markers, from 256 to 503, since each released net met new held
# nets beside it.
#
# The router's check also finds markers on routes that the router finished
# at 0, which no cut made. Each step's check is therefore judged against the
# same check on the step's base, the routed database before its edit
# (CUT_BASE_step, made once over the whole die as STEP_baseline.rpt and
# used by the step's rounds too); only markers that the base lacks count.
eco_rounds = $(1) $(foreach step,$(1),$(step)_r1 $(step)_r2 $(step)_r3)
eco_root = $(patsubst %_r1,%,$(patsubst %_r2,%,$(patsubst %_r3,%,$(1))))
CUT_BASE_eco_cut     = 5_2_drt
CUT_BASE_eco_fix     = $(FLOW_ECO_BASE)
CUT_BASE_eco_final   = 5_2_swapped
CUT_BASE_revb_1      = reva_6_final
CUT_BASE_revb_2_cut  = revb_1
eco_next = $(if $(filter %_r3,$(1)),,$(if $(filter %_r2,$(1)),$(patsubst %_r2,%_r3,$(1)),$(if $(filter %_r1,$(1)),$(patsubst %_r1,%_r2,$(1)),$(1)_r1)))

# $(1) results folder, $(2) steps, $(3) logs folder, $(4) ORFS make command
define eco_cut_rules
$(foreach step,$(2),$(1)/$(step)_route_in.def): $(1)/%_route_in.def: $(1)/%_edit.odb eco/crop_def.py
	python3 eco/crop_def.py --def $(1)/$$*_edit.def --touched $(1)/$$*_touched.txt \
	  --windows $(1)/$$*_windows.txt --lef $$(FLOW_LEFS) --output $$@

$(foreach step,$(2),$(1)/$(step)_route_out.def): $(1)/%_route_out.def: $(1)/%_route_in.def eco/revb_route.tcl eco/release_nets.py
	rm -f $$@ $(1)/$$*_released.txt
	REVB_ROUTE_IN=$$< REVB_ROUTE_OUT=$(1)/$$*_pass1.def REVB_DRT_ITERATIONS=$$(REVB_DRT_ITERATIONS) \
	  $(4) run RUN_SCRIPT=eco/revb_route.tcl RUN_LOG_NAME_STEM=$$*_route_pass1
	@test -s $(1)/$$*_pass1.def || { echo "eco: the first route of $$* failed, see $(3)/$$*_route_pass1.log"; exit 1; }
	if grep -q 'violation type' $(1)/$$*_pass1_drc.rpt; then \
	  python3 eco/release_nets.py --drc $(1)/$$*_pass1_drc.rpt --def $(1)/$$*_edit.def \
	    --touched $(1)/$$*_touched.txt --windows $(1)/$$*_windows.txt \
	    --released $(1)/$$*_released.txt --windows-out $(1)/$$*_windows2.txt && \
	  cat $(1)/$$*_touched.txt $(1)/$$*_released.txt > $(1)/$$*_touched2.txt && \
	  python3 eco/crop_def.py --def $(1)/$$*_edit.def --touched $(1)/$$*_touched2.txt \
	    --windows $(1)/$$*_windows2.txt --lef $$(FLOW_LEFS) --routed $(1)/$$*_pass1.def \
	    --output $(1)/$$*_route_in2.def && \
	  REVB_ROUTE_IN=$(1)/$$*_route_in2.def REVB_ROUTE_OUT=$(1)/$$*_pass2.def REVB_DRT_ITERATIONS=$$(REVB_DRT_ITERATIONS) \
	    $(4) run RUN_SCRIPT=eco/revb_route.tcl RUN_LOG_NAME_STEM=$$*_route_pass2 && \
	  { ! grep -q 'violation type' $(1)/$$*_pass2_drc.rpt || \
	    echo "eco: $$$$(grep -c 'violation type' $(1)/$$*_pass2_drc.rpt) markers left in the second pass of $$*, for the check"; } && \
	  cp $(1)/$$*_pass2.def $$@; \
	else \
	  cp $(1)/$$*_pass1.def $$@; \
	fi
	@test -s $$@ || { echo "eco: the route of $$* failed, see $(3)/$$*_route_pass2.log"; exit 1; }

$(foreach step,$(2),$(1)/$(step).odb): $(1)/%.odb: $(1)/%_route_out.def eco/revb_splice.tcl eco/cut_check.tcl
	rm -f $$@ $(1)/$$*_spliced.odb $(1)/$$*_check.rpt
	REVB_STEP=$$* $(4) run RUN_SCRIPT=eco/revb_splice.tcl RUN_LOG_NAME_STEM=$$*_splice
	@test -s $$@ || { echo "eco: $$@ was not written, see $(3)/$$*_splice.log"; exit 1; }
	mv $$@ $(1)/$$*_spliced.odb
	$$(if $$(call eco_next,$$*),rm -f $(1)/$$(call eco_next,$$*).odb $(1)/$$(call eco_next,$$*)_*)
	base=$(1)/$$(CUT_BASE_$$(call eco_root,$$*)).odb; baseline=$(1)/$$(call eco_root,$$*)_baseline.rpt; \
	if [ ! -s $$$$baseline ] || [ $$$$base -nt $$$$baseline ]; then \
	  rm -f $$$$baseline; \
	  CUT_CHECK_MODE=baseline CUT_CHECK_ODB=$$$$base CUT_CHECK_REPORT=$$$$baseline \
	    $(4) run RUN_SCRIPT=eco/cut_check.tcl RUN_LOG_NAME_STEM=$$(call eco_root,$$*)_baseline; \
	fi
	@test -s $(1)/$$(call eco_root,$$*)_baseline.rpt || { echo "eco: no baseline for the check of $$*, see $(3)/$$(call eco_root,$$*)_baseline.log"; exit 1; }
	if CUT_CHECK_ODB=$(1)/$$*_spliced.odb CUT_CHECK_REPORT=$(1)/$$*_check.rpt \
	     CUT_CHECK_BASELINE=$(1)/$$(call eco_root,$$*)_baseline.rpt \
	     CUT_CHECK_WINDOWS="$$(wildcard $(1)/$$*_windows.txt $(1)/$$*_windows2.txt $(1)/$$(call eco_root,$$*)_windows.txt $(1)/$$(call eco_root,$$*)_windows2.txt)" \
	     CUT_CHECK_TOUCHED=$(1)/$$*_touched.txt CUT_CHECK_NEXT=$$(call eco_next,$$*) \
	     $(4) run RUN_SCRIPT=eco/cut_check.tcl RUN_LOG_NAME_STEM=$$*_check; then \
	  mv $(1)/$$*_spliced.odb $$@; \
	elif [ -n "$$(call eco_next,$$*)" ] && [ -s $(1)/$$(call eco_next,$$*)_edit.odb ]; then \
	  $(MAKE) --no-print-directory $(1)/$$(call eco_next,$$*).odb && cp $(1)/$$(call eco_next,$$*).odb $$@; \
	else \
	  echo "eco: the check of $$* failed, see $(3)/$$*_check.log"; exit 1; \
	fi

# A round is routed in full context (eco/cut_round.tcl) from the database
# that the check wrote, and checked over its own windows and its step's.
$(foreach step,$(2),$(1)/$(step)_r1.odb $(1)/$(step)_r2.odb $(1)/$(step)_r3.odb): $(1)/%.odb: $(1)/%_edit.odb eco/cut_round.tcl eco/cut_check.tcl
	rm -f $$@ $(1)/$$*_spliced.odb $(1)/$$*_check.rpt $(1)/$$*_released.txt
	[ $(1)/$$*_access.txt -nt $(1)/$$*_edit.odb ] || rm -f $(1)/$$*_access.txt
	for attempt in 1 2 3 4; do \
	  if CUT_ROUND_STEP=$$* CUT_ROUND_ITERATIONS=$$(CUT_ROUND_ITERATIONS) \
	       $(4) run RUN_SCRIPT=eco/cut_round.tcl RUN_LOG_NAME_STEM=$$*_round; then break; fi; \
	  pin=$$$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(3)/$$*_round.log | head -1); \
	  if [ -z "$$$$pin" ] || [ $$$$attempt = 4 ]; then echo "eco: the round $$* failed, see $(3)/$$*_round.log"; exit 1; fi; \
	  echo "eco: $$$$pin without access point, round $$* again"; echo "$$$$pin" >> $(1)/$$*_access.txt; \
	done
	@test -s $(1)/$$*_spliced.odb || { echo "eco: the round $$* wrote no database, see $(3)/$$*_round.log"; exit 1; }
	$$(if $$(call eco_next,$$*),rm -f $(1)/$$(call eco_next,$$*).odb $(1)/$$(call eco_next,$$*)_*)
	base=$(1)/$$(CUT_BASE_$$(call eco_root,$$*)).odb; baseline=$(1)/$$(call eco_root,$$*)_baseline.rpt; \
	if [ ! -s $$$$baseline ] || [ $$$$base -nt $$$$baseline ]; then \
	  rm -f $$$$baseline; \
	  CUT_CHECK_MODE=baseline CUT_CHECK_ODB=$$$$base CUT_CHECK_REPORT=$$$$baseline \
	    $(4) run RUN_SCRIPT=eco/cut_check.tcl RUN_LOG_NAME_STEM=$$(call eco_root,$$*)_baseline; \
	fi
	@test -s $(1)/$$(call eco_root,$$*)_baseline.rpt || { echo "eco: no baseline for the check of $$*, see $(3)/$$(call eco_root,$$*)_baseline.log"; exit 1; }
	if CUT_CHECK_ODB=$(1)/$$*_spliced.odb CUT_CHECK_REPORT=$(1)/$$*_check.rpt \
	     CUT_CHECK_BASELINE=$(1)/$$(call eco_root,$$*)_baseline.rpt \
	     CUT_CHECK_WINDOWS="$$(wildcard $(1)/$$*_windows.txt $(1)/$$*_windows2.txt $(1)/$$(call eco_root,$$*)_windows.txt $(1)/$$(call eco_root,$$*)_windows2.txt)" \
	     CUT_CHECK_TOUCHED=$(1)/$$*_touched.txt CUT_CHECK_NEXT=$$(call eco_next,$$*) \
	     $(4) run RUN_SCRIPT=eco/cut_check.tcl RUN_LOG_NAME_STEM=$$*_check; then \
	  mv $(1)/$$*_spliced.odb $$@; \
	elif [ -n "$$(call eco_next,$$*)" ] && [ -s $(1)/$$(call eco_next,$$*)_edit.odb ]; then \
	  $(MAKE) --no-print-directory $(1)/$$(call eco_next,$$*).odb && cp $(1)/$$(call eco_next,$$*).odb $$@; \
	else \
	  echo "eco: the check of $$* failed, see $(3)/$$*_check.log"; exit 1; \
	fi
endef

$(eval $(call eco_cut_rules,$(REVB_RESULTS),revb_1 revb_2_cut,$(REVB_LOGS),$(REVB_ORFS_MAKE)))
$(eval $(call eco_cut_rules,$(FLOW_RESULTS),eco_cut eco_fix eco_final,$(FLOW_LOGS),$(FLOW_ORFS_MAKE)))

# Pins and port registers
revb-pins: $(REVB_RESULTS)/revb_1.odb

$(REVB_RESULTS)/revb_1_edit.odb: $(REVB_RESULTS)/reva_6_final.odb eco/revb_pins.tcl eco/revb_common.tcl flow/pins_revb.tcl
	rm -f $@
	$(REVB_ORFS_MAKE) run RUN_SCRIPT=eco/revb_pins.tcl RUN_LOG_NAME_STEM=revb_1_edit
	@test -s $@ || { echo "revb: $@ was not written, see $(REVB_LOGS)/revb_1_edit.log"; exit 1; }

# Extracted parasitics and timing of a step, in a session of their own
$(REVB_RESULTS)/%.spef: $(REVB_RESULTS)/%.odb eco/revb_timing.tcl
	REVB_TIMING_ODB=$*.odb REVB_TIMING_LABEL=$* $(REVB_ORFS_MAKE) run RUN_SCRIPT=eco/revb_timing.tcl RUN_LOG_NAME_STEM=$*_timing

# Repair with data-path cells
revb-repair: $(REVB_RESULTS)/revb_2.odb

# A repair that changes no cell leaves revb_1's database as it is.
$(REVB_RESULTS)/revb_2.odb: $(REVB_RESULTS)/revb_1.odb $(REVB_RESULTS)/revb_1.spef eco/repair.tcl eco/legalize.tcl eco/revb_common.tcl
	rm -f $@ $(REVB_RESULTS)/revb_2_cut*
	ECO_REPAIR_INPUT=revb_1 ECO_REPAIR_SDC=reva_6_final.sdc ECO_REPAIR_STEP=revb_2_cut \
	  $(REVB_ORFS_MAKE) run RUN_SCRIPT=eco/repair.tcl RUN_LOG_NAME_STEM=revb_2_edit
	@test -f $(REVB_RESULTS)/revb_2_cut_touched.txt || { echo "revb: the repair listed no touched nets, see $(REVB_LOGS)/revb_2_edit.log"; exit 1; }
	if [ -s $(REVB_RESULTS)/revb_2_cut_touched.txt ]; then \
	  $(MAKE) --no-print-directory $(REVB_RESULTS)/revb_2_cut.odb && cp $(REVB_RESULTS)/revb_2_cut.odb $@; \
	else \
	  cp $(REVB_RESULTS)/revb_1.odb $@; \
	fi

# Fill, then the flow's own final report and GDS on this variant. The final
# report reads the constraints written with the fill.
revb-final: $(REVB_RESULTS)/6_final.odb
revb-gds: $(REVB_RESULTS)/6_final.gds

$(REVB_RESULTS)/6_1_fill.odb: $(REVB_RESULTS)/revb_2.odb eco/revb_finish.tcl
	rm -f $@
	$(REVB_ORFS_MAKE) run RUN_SCRIPT=eco/revb_finish.tcl RUN_LOG_NAME_STEM=revb_finish
	@test -s $@ || { echo "revb: $@ was not written, see $(REVB_LOGS)/revb_finish.log"; exit 1; }

$(REVB_RESULTS)/6_final.odb: $(REVB_RESULTS)/6_1_fill.odb
	rm -f $@
	$(REVB_ORFS_MAKE) do-6_report
	cp $(REVB_RESULTS)/6_1_fill.sdc $(REVB_RESULTS)/6_final.sdc
	@test -s $@ || { echo "revb: $@ was not written, see $(REVB_LOGS)/6_report.log"; exit 1; }

$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/6_final.odb
	$(REVB_ORFS_MAKE) do-gds

# Timing of rev A at both budgets and of rev B, each on its own extraction
revb-timing: $(REVB_RESULTS)/6_final.odb
	SOUTH_BUDGET_PS=470 REVB_TIMING_ODB=reva_6_final.odb REVB_TIMING_LABEL=reva_470 \
	  $(REVB_ORFS_MAKE) run RUN_SCRIPT=eco/revb_timing.tcl RUN_LOG_NAME_STEM=reva_470_timing
	REVB_TIMING_ODB=reva_6_final.odb REVB_TIMING_LABEL=reva_588 \
	  $(REVB_ORFS_MAKE) run RUN_SCRIPT=eco/revb_timing.tcl RUN_LOG_NAME_STEM=reva_588_timing
	REVB_TIMING_ODB=6_final.odb REVB_TIMING_LABEL=revb_588 \
	  $(REVB_ORFS_MAKE) run RUN_SCRIPT=eco/revb_timing.tcl RUN_LOG_NAME_STEM=revb_588_timing

# The project's own checks on rev B. Core-domain skew and the outline pass
# only while signoff/pending lists them, as for rev A.
revb-own-checks: $(REVB_RESULTS)/6_final.odb
	FLOW_ODB=$(REVB_RESULTS)/6_final.odb FLOW_SPEF=$(REVB_RESULTS)/6_final.spef FLOW_CLOCK_BUILT=1 \
	  SOUTH_BUDGET_PS=$(REVB_BUDGET_PS) SOUTH_PORTS_REVISION=b $(FLOW_OPENROAD) scripts/south_ports.tcl
	$(MAKE) --no-print-directory slvt-share OWN_ODB=$(REVB_RESULTS)/6_final.odb
	python3 scripts/pending_gate.py --key outline -- $(MAKE) --no-print-directory outline \
	  OWN_ODB=$(REVB_RESULTS)/6_final.odb
	python3 scripts/pending_gate.py --key clock_skew -- $(MAKE) --no-print-directory clock-skew \
	  OWN_ODB=$(REVB_RESULTS)/6_final.odb OWN_SPEF=$(REVB_RESULTS)/6_final.spef OWN_OUT=build/own/revb
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(REVB_RESULTS)/6_final.v \
	  SCAN_CHAINS=$(REVB_RESULTS)/reva_scan_chains.json

# ============================================================================
# Checks of rev B against rev A
# ============================================================================

REVB_FINAL ?= $(REVB_RESULTS)/6_final.odb

# Clock cells and the flops' clock drivers must equal rev A's
revb-clock-diff:
	@mkdir -p $(REVB_LOGS)
	set -o pipefail; CLOCK_DIFF_BEFORE=$(REVB_RESULTS)/reva_6_final.odb CLOCK_DIFF_AFTER=$(REVB_FINAL) \
	  $(REVB_OPENROAD) scripts/clock_diff.tcl | tee $(REVB_LOGS)/revb_clock_diff.log

# Cells changed against 3% of rev A's standard cells, and every untouched
# net's wire unchanged
revb-diff:
	@mkdir -p $(REVB_LOGS)
	set -o pipefail; REVB_DIFF_BEFORE=$(REVB_RESULTS)/reva_6_final.odb REVB_DIFF_AFTER=$(REVB_FINAL) \
	  REVB_DIFF_RELEASED="$(wildcard $(REVB_RESULTS)/*_released.txt $(REVB_RESULTS)/*_r[123]_touched.txt)" \
	  $(REVB_OPENROAD) eco/revb_diff.tcl | tee $(REVB_LOGS)/revb_diff.log

# Each case damages the second database as loaded, and the check must then
# reject it with the expected line.
# The cut check's baseline cases (tests/cases/cut_check_baseline) are
# damaged router reports, a stray line and a marker without its box, which
# the check must refuse before it reads any database.
revb-check-cases:
	@mkdir -p $(OWN_OUT)/cases; failed=0; \
	for case in $(wildcard tests/cases/clock_diff/*.tcl); do \
	  $(call own_case,$$case,CLOCK_DIFF_BEFORE=$(REVB_RESULTS)/reva_6_final.odb CLOCK_DIFF_AFTER=$(REVB_FINAL) FLOW_DAMAGE=$$case $(REVB_OPENROAD) scripts/clock_diff.tcl,^[<>] cell clkbuf); \
	done; \
	for case in $(wildcard tests/cases/cut_check/*.tcl); do \
	  $(call own_case,$$case,CUT_CHECK_ODB=$(REVB_FINAL) CUT_CHECK_WINDOWS=$(REVB_RESULTS)/revb_1_windows.txt CUT_CHECK_TOUCHED=$(REVB_RESULTS)/revb_1_touched.txt CUT_CHECK_BASELINE=$(REVB_RESULTS)/revb_1_baseline.rpt CUT_CHECK_REPORT=$(OWN_OUT)/cases/cut_check.rpt FLOW_DAMAGE=$$case $(REVB_OPENROAD) eco/cut_check.tcl,^cut_check: FAIL [0-9]+ markers); \
	done; \
	for case in $(wildcard tests/cases/cut_check_baseline/*.rpt); do \
	  $(call own_case,$$case,CUT_CHECK_ODB=$(REVB_FINAL) CUT_CHECK_WINDOWS=$(REVB_RESULTS)/revb_1_windows.txt CUT_CHECK_REPORT=$(OWN_OUT)/cases/cut_check.rpt CUT_CHECK_BASELINE=$$case $(REVB_OPENROAD) eco/cut_check.tcl,^cut_check: FAIL (unparsed line|a [A-Za-z ]+ marker in .* has no layer)); \
	done; \
	for case in $(wildcard tests/cases/revb_diff/*.tcl); do \
	  $(call own_case,$$case,REVB_DIFF_BEFORE=$(REVB_RESULTS)/reva_6_final.odb REVB_DIFF_AFTER=$(REVB_FINAL) FLOW_DAMAGE=$$case $(REVB_OPENROAD) eco/revb_diff.tcl,^revb_diff: FAIL 1 untouched nets); \
	done; \
	exit $$failed

.SECONDARY:

# The cut's form of a held wire must let the router see corner spacing to it
cut-corner-case:
	@mkdir -p build/own/cut_corner
	@for case in exact:1 lengthened:0; do \
	  name=$${case%%:*}; want=$${case#*:}; \
	  CUT_CORNER_TECH_LEF=$(FLOW_ORFS)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  CUT_CORNER_DEF=tests/cases/cut_corner/$$name.def CUT_CORNER_REPORT=build/own/cut_corner/$$name.rpt \
	    openroad -no_splash -exit tests/cases/cut_corner/check.tcl > build/own/cut_corner/$$name.log 2>&1 || \
	    { echo "cut-corner-case: FAIL, $$name did not run, see build/own/cut_corner/$$name.log"; exit 1; }; \
	  got=$$(sed -n 's/^cut_corner: .* \([0-9]*\) corner-spacing markers$$/\1/p' build/own/cut_corner/$$name.log); \
	  if [ "$$got" != "$$want" ]; then echo "cut-corner-case: FAIL, $$name gave '$$got' markers, $$want expected"; exit 1; fi; \
	  echo "cut-corner-case: $$name $$got markers, as expected"; \
	done
