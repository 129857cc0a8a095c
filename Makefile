# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of l3_lco
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
CONFIG     := signoff/l3_lco.toml
REVB_CONFIG := signoff/l3_lco_revb.toml
THREADS    ?= 8
CI_FUNCTION_THREADS ?= 4

.PHONY: all test mutants coverage formal inbound-count ci ci-function ci-layout model lint clean signoff bumps rebuilt-views revb-rebuilt-views own-signoff-checks south-ports

all: place

# ============================================================================
# Function
# ============================================================================

test:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/test

mutants:
	signoff run $(CONFIG) -j $(THREADS) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) -j $(THREADS) --only coverage --out build/signoff/coverage

# Depth of the tag write queue against its credits (Design Specification,
# section 3.2): a proof by induction and a cover of the last entry
formal:
	@mkdir -p build/formal
	cd tests/formal && sby -f --prefix ../../build/formal/write_queue_bound write_queue_bound.sby

# Occupancy of the castout-in path, counted by a probe in a separate build of
# the bench (Design Specification, section 11.1)
inbound-count:
	tests/probes/inbound_count.sh +test=workload +test=workload_reordered

# The ICG cell's model serves the lint run alone: sign-off builds its own from
# the Liberty.
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module l3_lco \
	  rtl/l3_lco_pkg.sv $(filter-out rtl/l3_lco_pkg.sv,$(wildcard rtl/*.sv)) \
	  $(wildcard rtl/models/*.sv) tb/models/ICGx1_ASAP7_75t_R.sv

model:
	$(MAKE) -C model run

# ============================================================================
# Flow
# ============================================================================

include flow/flow.mk
include scripts/own_checks.mk
include scripts/scan_shift.mk
include flow/views.mk
include eco/eco.mk

# ============================================================================
# Sign-off
# ============================================================================

# The bump feed points follow the routed grid. sign-off compares the committed
# copy with this one ([[rebuilt]]).
bumps: $(FLOW_RESULTS)/6_final.odb
	@mkdir -p build/bumps
	FLOW_ODB=$< BUMPS_TOML=build/bumps/bumps.toml $(FLOW_OPENROAD) scripts/bumps.tcl

# Every result from the RTL to GDS, the whole sign-off run and the project's
# own checks. A check that fails passes the target only while signoff/pending
# lists it; sign-off itself ends OPEN in that case.
OWN_SIGNOFF_CHECKS = scan_shift:scan-shift four_state:four-state clock_skew:clock-skew \
                     slvt_share:slvt-share outline:outline south_ports:south-ports

# Generated files that are committed are built again beside them for the
# check rebuilt.
rebuilt-views: bumps
	@mkdir -p build/pins
	python3 flow/pins.py --revision a --output build/pins/pins_reva.tcl
	python3 flow/pins.py --revision b --output build/pins/pins_revb.tcl

# Rev B's pin file as its routed layout places its pins, which rev B's
# sign-off compares with the committed one ([[rebuilt]])
revb-rebuilt-views: revb-gds
	$(MAKE) --no-print-directory views-pins VIEWS_REVISION=b VIEWS_DB=$(REVB_RESULTS)

# Rev B is the ECO on a copy of rev A's routed database (eco/eco.mk); it is
# judged by its own configuration, its own checks, the clock diff and the
# count of changed cells against rev A. SIGNOFF_FLAGS = --release applies
# sign-off's release bars in place of --record: the figures are compared
# with runs/signoff.csv, and no item may stay open.
SIGNOFF_FLAGS ?= --record
$(if $(filter-out --record --release,$(SIGNOFF_FLAGS)),$(error SIGNOFF_FLAGS is --record or --release, not '$(SIGNOFF_FLAGS)'))

signoff: gds rebuilt-views revb-gds revb-rebuilt-views
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/l3_lco
	signoff run $(REVB_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/l3_lco_revb
	$(MAKE) --no-print-directory own-signoff-checks
	$(MAKE) --no-print-directory revb-own-checks revb-clock-diff revb-diff

own-signoff-checks:
	@failed=0; \
	for entry in $(OWN_SIGNOFF_CHECKS); do \
	  python3 scripts/pending_gate.py --key $${entry%%:*} -- $(MAKE) --no-print-directory $${entry#*:} || failed=1; \
	done; \
	exit $$failed

# On the extracted route, as rev B's target judges it
south-ports:
	FLOW_ODB=$(FLOW_RESULTS)/6_final.odb FLOW_SPEF=$(FLOW_RESULTS)/6_final.spef FLOW_CLOCK_BUILT=1 \
	  $(FLOW_OPENROAD) scripts/south_ports.tcl

# ============================================================================
# Continuous integration
# ============================================================================

# Function checks, the flow through global placement with its own stage
# checks, the floorplan check and its damaged cases, and sign-off's early
# check on the placed database. A floorplan miss passes only while it is
# listed in signoff/pending.
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-layout

# The function checks run beside synthesis and placement, on a few cores.
ci-function:
	signoff run $(CONFIG) -j $(CI_FUNCTION_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) four-state

ci-layout:
	$(MAKE) place
	python3 scripts/pending_gate.py floorplan check_floorplan: -- $(MAKE) --no-print-directory flow-check
	$(MAKE) flow-check-cases
	$(MAKE) own-check-cases OWN_CASES="four_state slvt_share outline south_ports" OWN_CASE_ODB=$(FLOW_PLACED)
	signoff run $(CONFIG) -j $(THREADS) --early $(FLOW_PLACED) --out build/signoff/early

clean:
	rm -rf build/*
