# ----------------------------------------------------------------------------
# own_checks.mk  Project checks run beside sign-off
# ----------------------------------------------------------------------------

OWN_OUT            = build/own
OWN_THREADS       ?= 2
OWN_RESULTS       ?= $(or $(FLOW_RESULTS),build/flow/results/asap7/l3_lco/base)
OWN_ODB           ?= $(OWN_RESULTS)/6_final.odb
OWN_SPEF          ?=
OWN_CASE_ODB      ?= $(OWN_RESULTS)/3_3_place_gp.odb
OWN_CASE_CTS_ODB  ?= $(OWN_RESULTS)/4_cts.odb
FOUR_STATE_SOURCE ?= rtl
OWN_CASES         ?= four_state slvt_share outline clock_skew

OWN_OPENROAD       = openroad -no_splash -exit -threads $(OWN_THREADS)

.PHONY: own-checks four-state slvt-share outline clock-skew own-check-cases

own-checks: four-state slvt-share outline clock-skew

# ============================================================================
# Checks
# ============================================================================

four-state:
	FOUR_STATE_SOURCE=$(FOUR_STATE_SOURCE) scripts/four_state.sh

slvt-share:
	FLOW_ODB=$(OWN_ODB) $(OWN_OPENROAD) scripts/slvt_share.tcl

outline:
	FLOW_ODB=$(OWN_ODB) $(OWN_OPENROAD) scripts/outline_check.tcl

# Both corners must pass, each in its own run
clock-skew:
	@mkdir -p $(OWN_OUT)/clock_skew; failed=0; \
	for corner in slow fast; do \
	  log=$(OWN_OUT)/clock_skew/$$corner.log; \
	  FLOW_ODB=$(OWN_ODB) FLOW_SPEF=$(OWN_SPEF) CLOCK_SKEW_CORNER=$$corner CLOCK_SKEW_OUT=$(OWN_OUT)/clock_skew \
	    $(OWN_OPENROAD) scripts/clock_skew.tcl > $$log 2>&1 || failed=1; \
	  grep '^clock_skew' $$log || tail -5 $$log; \
	done; \
	exit $$failed

# ============================================================================
# Damaged cases
# ============================================================================

# $(1) case file, $(2) command, $(3) pattern of the expected rejection. A case
# passes when the command fails and its log holds the pattern.
define own_case
log=$(OWN_OUT)/cases/$$(basename $(1)).log; \
if $(2) > $$log 2>&1; then \
  echo "FAIL $(1): accepted"; failed=1; \
elif grep -Eq '$(3)' $$log; then \
  echo "ok   $(1): rejected"; grep -Em 2 '$(3)' $$log | sed 's/^/       /'; \
else \
  echo "FAIL $(1): stopped for another reason, see $$log"; failed=1; \
fi
endef

# The clock skew case needs a built tree, which the placed database lacks.
# Its delayed flop must come out as the latest sink.
own-check-cases:
	@mkdir -p $(OWN_OUT)/cases; failed=0; \
	for folder in $(OWN_CASES); do \
	  ls tests/cases/$$folder/* > /dev/null 2>&1 || { echo "FAIL tests/cases/$$folder holds no case"; failed=1; }; \
	done; \
	for case in $(if $(filter four_state,$(OWN_CASES)),$(wildcard tests/cases/four_state/*.sv)); do \
	  $(call own_case,$$case,FOUR_STATE_SOURCE=$(FOUR_STATE_SOURCE) FOUR_STATE_CASE=$$case scripts/four_state.sh,^X/Z on ); \
	done; \
	for case in $(if $(filter slvt_share,$(OWN_CASES)),$(wildcard tests/cases/slvt_share/*.tcl)); do \
	  $(call own_case,$$case,FLOW_ODB=$(OWN_CASE_ODB) FLOW_DAMAGE=$$case $(OWN_OPENROAD) scripts/slvt_share.tcl,^slvt_share: FAIL above); \
	done; \
	for case in $(if $(filter outline,$(OWN_CASES)),$(wildcard tests/cases/outline/*.tcl)); do \
	  $(call own_case,$$case,FLOW_ODB=$(OWN_CASE_ODB) FLOW_DAMAGE=$$case $(OWN_OPENROAD) scripts/outline_check.tcl,^outline: FAIL (aspect|stored_utilization) ); \
	done; \
	for case in $(if $(filter clock_skew,$(OWN_CASES)),$(wildcard tests/cases/clock_skew/*.tcl)); do \
	  $(call own_case,$$case,FLOW_ODB=$(OWN_CASE_CTS_ODB) FLOW_DAMAGE=$$case CLOCK_SKEW_OUT=$(OWN_OUT)/cases $(OWN_OPENROAD) scripts/clock_skew.tcl,^clock_skew: max .* u_core_reset\.sync_stage_first); \
	done; \
	for case in $(if $(filter south_ports,$(OWN_CASES)),$(wildcard tests/cases/south_ports/*.tcl)); do \
	  $(call own_case,$$case,FLOW_ODB=$(OWN_CASE_ODB) FLOW_DAMAGE=$$case $(OWN_OPENROAD) scripts/south_ports.tcl,^  south_install_data\[0\] .* um); \
	done; \
	exit $$failed
