# ----------------------------------------------------------------------------
# scan_shift.mk  Scan shift simulation of the final netlist
# ----------------------------------------------------------------------------

SCAN_RESULTS ?= build/flow/results/asap7/l3_lco/base
SCAN_NETLIST ?= $(SCAN_RESULTS)/6_final.v
SCAN_CHAINS  ?= $(SCAN_RESULTS)/scan_chains.json
SCAN_JOBS    ?= 4

.PHONY: scan-shift scan-shift-cases scan-shift-netlist

# Both inputs come from the flow: a missing one fails the check and is never
# built here, because that would start place and route.
scan-shift:
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) python3 scripts/scan_shift.py

# Each case damages a copy of the inputs above, and the check must reject it
# for the reason the case names. Every case with a simulation takes one thread.
scan-shift-cases:
	python3 scripts/scan_shift_cases.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --jobs $(SCAN_JOBS)

# Netlist of another database, for example one from a trial run
scan-shift-netlist:
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_NETLIST) \
	  openroad -no_splash -exit -threads 1 scripts/scan_shift_netlist.tcl
