# ============================================================================
# Makefile
# Build, test and sign-off targets of the chip
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/ratingen.toml

.PHONY: all cases bench ci early own-checks check-mbist-fault check-mbist-netlist check-mbist-netlist-selftest \
        check-xprop check-scan-shift check-mac-csa check-mac-csa-selftest check-mbist-order \
        check-mbist-order-selftest signoff clean

all: place

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------
cases:
	$(PYTHON) model/make_cases.py

# ----------------------------------------------------------------------------
# Functional sign-off groups that need only the sources
# ----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

check-mbist-fault:
	scripts/check_mbist_fault.sh

# March C- of all eleven macros on the final netlist through the TAP, clean
# and with one stuck bit in FFT2. It runs for a long time, so it is in
# neither ci nor own-checks.
check-mbist-netlist:
	scripts/check_mbist_netlist.sh $(FLOW_BUILD)/final/$(FLOW_TOP).odb

check-mbist-netlist-selftest:
	scripts/check_mbist_netlist.sh --selftest $(FLOW_BUILD)/final/$(FLOW_TOP).odb

check-xprop:
	scripts/check_xprop.sh

check-scan-shift:
	scripts/check_scan_shift.sh $(FLOW_CI_ODB) $(FLOW_BUILD)/reports/chains.txt

# The envelope FIR MAC lane's carry-save accumulation: SAT proof against the
# two-adder form, and a Verilator bench of the lane. The self-test runs both on
# a copy whose carry word is not shifted, and passes only if the check fails.
check-mac-csa:
	scripts/check_mac_csa.sh

check-mac-csa-selftest:
	@if scripts/check_mac_csa.sh --selftest; then \
	  echo "SELFTEST FAIL mac_csa: the check passed on a broken carry word"; exit 1; \
	else \
	  echo "SELFTEST PASS mac_csa: the check failed on a broken carry word"; \
	fi

# The memory test's start and abort order with either synchronizer bit a core
# cycle late, proved on mbist; the self-test proves the start judged without
# the extra cycle and passes only if that proof fails.
check-mbist-order:
	tests/mbist_order_proof/check_mbist_order_proof.sh

check-mbist-order-selftest:
	tests/mbist_order_proof/check_mbist_order_proof.sh --selftest

own-checks: check-mbist-fault check-xprop check-scan-shift check-mac-csa check-mac-csa-selftest check-mbist-order \
            check-mbist-order-selftest

# ----------------------------------------------------------------------------
# Physical flow (stages in flow/flow.mk)
# ----------------------------------------------------------------------------
include flow/flow.mk
include flow/gds.mk
include scripts/checks.mk

early: flow-ci
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_CI_ODB) --out build/signoff/early

# ----------------------------------------------------------------------------
# Continuous integration and full sign-off
# ----------------------------------------------------------------------------
ci: bench flow-ci early
	$(PYTHON) scripts/check_floorplan.py
	$(MAKE) own-checks

# From a clean checkout to GDS and the hand-off views, then every check of the
# sign-off command and the project's own checks of the targets it leaves out.
# Both parts run, and the target fails if either fails. SIGNOFF_ARGS=--record
# renews runs/signoff.csv after a change that moves the main figures.
signoff: $(FLOW_BUILD)/final/$(FLOW_TOP).gds views
	status=0; \
	$(SIGNOFF) run $(CONFIG) -D flow=$(FLOW_BUILD) --out build/signoff/ratingen $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
