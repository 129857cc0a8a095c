# ----------------------------------------------------------------------------
# views.mk  Hand-off views of one revision's routed database
# ----------------------------------------------------------------------------

VIEWS_REVISION ?= a
VIEWS_DB       ?= $(FLOW_RESULTS)
VIEWS_STEM     ?= 6_final
VIEWS_CONFIG   ?= signoff/l3_lco.toml
VIEWS_THREADS  ?= 3
VIEWS_OUT      ?= build/views/$(VIEWS_REVISION)
VIEWS_WORK      = $(VIEWS_OUT)/work
VIEWS_ODB       = $(VIEWS_DB)/$(VIEWS_STEM).odb
VIEWS_GDS       = $(VIEWS_DB)/$(VIEWS_STEM).gds

# Rev B times its south ports against 588 ps; rev A keeps the SDC's own 470.
VIEWS_SOUTH_BUDGET_a =
VIEWS_SOUTH_BUDGET_b = 588
VIEWS_SOUTH_BUDGET   = $(VIEWS_SOUTH_BUDGET_$(VIEWS_REVISION))

$(if $(filter a b,$(VIEWS_REVISION)),,$(error VIEWS_REVISION is a or b, not '$(VIEWS_REVISION)'))

VIEWS_CORNERS  = SS TT FF
VIEWS_MODES   := $(shell python3 flow/views_modes.py --config $(VIEWS_CONFIG))
VIEWS_OPENROAD = VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(VIEWS_OUT) openroad -no_splash -exit -threads $(VIEWS_THREADS)

VIEWS_SPEFS    = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/l3_lco_$(corner).spef)
VIEWS_SDCS     = $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/l3_lco_$(mode).sdc)
VIEWS_LIBS     = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/l3_lco_$(mode)_$(corner).lib))
VIEWS_PINS     = $(VIEWS_OUT)/pins_rev$(VIEWS_REVISION).tcl
VIEWS_ALL      = $(VIEWS_OUT)/l3_lco.gds $(VIEWS_OUT)/l3_lco.lef $(VIEWS_OUT)/l3_lco.v \
                 $(VIEWS_PINS) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_LIBS)

# $(1) log, $(2) command: the log is kept, and its tail shown on a failure
define views_run
@mkdir -p $(VIEWS_WORK)
@echo "views: $(notdir $(1))"
@$(2) > $(1) 2>&1 || { tail -20 $(1); echo "views: FAIL, see $(1)"; exit 1; }
endef

.PHONY: views views-build views-check views-cases views-pins

views: views-check

views-build: $(VIEWS_ALL)

# ============================================================================
# Layout and abstract
# ============================================================================

$(VIEWS_OUT)/l3_lco.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/l3_lco.lef $(VIEWS_OUT)/l3_lco.v $(VIEWS_WORK)/pins.tsv &: $(VIEWS_ODB) flow/views_physical.tcl
	rm -f $(VIEWS_OUT)/l3_lco.lef $(VIEWS_OUT)/l3_lco.v $(VIEWS_WORK)/pins.tsv
	$(call views_run,$(VIEWS_WORK)/physical.log,$(VIEWS_OPENROAD) flow/views_physical.tcl)

# The pin file as the layout carries it, in the committed file's form
$(VIEWS_PINS): $(VIEWS_WORK)/pins.tsv flow/views_pins.py flow/pins.py
	python3 flow/views_pins.py --revision $(VIEWS_REVISION) --layout $< --output $@

# ============================================================================
# Parasitics, constraints and timing models
# ============================================================================

# Each corner's Liberty files and the extraction rules, as ORFS sets them
# for the platform
$(VIEWS_WORK)/platform.tcl: flow/config.mk
	@mkdir -p $(@D)
	@{ for corner in SS:WC TT:TC FF:BC; do \
	     echo "set libraries($${corner%%:*}) {$$($(FLOW_ORFS_MAKE) print-$${corner#*:}_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
	       | sed 's/^[A-Z_]*: //' | tr '\n' ' ')}"; \
	   done; \
	   echo "set rcx_rules {$$($(FLOW_ORFS_MAKE) print-RCX_RULES | sed 's/^[A-Z_]*: //')}"; } > $@.new
	@test $$(grep -c '\.lib' $@.new) -eq 3 && grep -q 'rcx_rules {/' $@.new || { echo "views: ORFS gave no Liberty or rules, see $@.new"; exit 1; }
	mv $@.new $@

$(VIEWS_OUT)/l3_lco_%.spef: $(VIEWS_ODB) $(VIEWS_WORK)/platform.tcl flow/views_parasitics.tcl
	rm -f $@
	$(call views_run,$(VIEWS_WORK)/parasitics_$*.log,VIEWS_CORNER=$* $(VIEWS_OPENROAD) flow/views_parasitics.tcl)

# A mode's session keeps its date while its content stays the same, so that
# an edit elsewhere in the configuration rebuilds nothing.
.SECONDARY: $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/mode_$(mode).tcl)

$(VIEWS_WORK)/mode_%.tcl: $(VIEWS_CONFIG) flow/views_modes.py
	@mkdir -p $(@D)
	@python3 flow/views_modes.py --config $(VIEWS_CONFIG) --mode $* --south-budget "$(VIEWS_SOUTH_BUDGET)" --output $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Each mode's constraints as sign-off reads them, with all three corners
# loaded, so that the budgets' reference registers suit every corner
$(VIEWS_OUT)/l3_lco_%.sdc: $(VIEWS_WORK)/mode_%.tcl $(VIEWS_SPEFS) flow/views_sdc.tcl flow/l3_lco.sdc
	rm -f $@
	$(call views_run,$(VIEWS_WORK)/sdc_$*.log,VIEWS_MODE=$* $(VIEWS_OPENROAD) flow/views_sdc.tcl)

$(VIEWS_WORK)/model_%.sdc: $(VIEWS_OUT)/l3_lco_%.sdc flow/views_model_sdc.py
	python3 flow/views_model_sdc.py --input $< --output $@

# One session for each mode and corner, with only that corner's Liberty
# loaded: with several corners, every model took the slow clock-to-output.
define views_model
$(VIEWS_OUT)/l3_lco_$(1)_$(2).lib: $(VIEWS_WORK)/model_$(1).sdc $(VIEWS_OUT)/l3_lco_$(2).spef \
  flow/views_model.tcl flow/views_gates.tcl
	rm -f $$@
	$$(call views_run,$(VIEWS_WORK)/model_$(1)_$(2).log,VIEWS_MODE=$(1) VIEWS_CORNER=$(2) $(VIEWS_OPENROAD) flow/views_model.tcl)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

# ============================================================================
# Checks
# ============================================================================

views-check: $(VIEWS_ALL)
	python3 scripts/views_check.py --views $(VIEWS_OUT) --config $(VIEWS_CONFIG) --revision $(VIEWS_REVISION) \
	  --report $(VIEWS_WORK)/check.txt

# Each case damages one view in a copy of the folder, and the check must
# reject it for the reason that the case names.
views-cases: $(VIEWS_ALL)
	python3 scripts/views_check.py --views $(VIEWS_OUT) --config $(VIEWS_CONFIG) --revision $(VIEWS_REVISION) \
	  --cases tests/cases/views

# Sign-off compares the committed pin file with the layout's.
rebuilt-views: $(VIEWS_PINS)
views-pins: $(VIEWS_PINS)
