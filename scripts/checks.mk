# ============================================================================
# checks.mk
# Own checks of the finished layout and their self-tests
# ============================================================================

CHECK_ODB     ?= $(FLOW_BUILD)/final/$(FLOW_TOP).odb
CHECK_SIGNOFF ?= build/signoff/ratingen
CHECK_DIR     := build/checks
CHECK_TCL     := openroad -no_init -no_splash -exit

.PHONY: signoff-checks own-checks-selftest check-current-density check-tnr-insertion \
        check-clock-trunks check-utilization check-scan-shift-final check-chain-ends

# One check: its log, then its report, or the log's tail when no report was written
define own_check
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/$(1).txt
	@status=0; $(2) > $(CHECK_DIR)/$(1).log 2>&1 || status=$$?; \
	if [ -f $(CHECK_DIR)/$(1).txt ]; then cat $(CHECK_DIR)/$(1).txt; else tail -20 $(CHECK_DIR)/$(1).log; fi; \
	exit $$status
endef

# One self-test: the check must exit non-zero and print the finding that the mutation causes
define own_selftest
	@mkdir -p $(CHECK_DIR)/selftest
	@status=0; $(2) > $(CHECK_DIR)/selftest/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q -E '$(3)' $(CHECK_DIR)/selftest/$(1).log; then \
	  echo "SELFTEST PASS $(1): failed on the mutated input"; \
	else \
	  tail -20 $(CHECK_DIR)/selftest/$(1).log; echo "SELFTEST FAIL $(1): exit status $$status"; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Checks of the finished layout
# ----------------------------------------------------------------------------
signoff-checks:
	@status=0; \
	for check in check-current-density check-tnr-insertion check-clock-trunks check-utilization check-scan-shift-final \
	    check-chain-ends; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

check-current-density:
	$(call own_check,current_density,$(PYTHON) scripts/check_current_density.py --odb $(CHECK_ODB) $(CHECK_SIGNOFF))

check-tnr-insertion:
	$(call own_check,tnr_insertion,CHECK_ODB=$(CHECK_ODB) CHECK_SIGNOFF=$(CHECK_SIGNOFF) \
	  $(CHECK_TCL) scripts/check_tnr_insertion.tcl)

check-clock-trunks:
	$(call own_check,clock_trunks,CHECK_ODB=$(CHECK_ODB) $(CHECK_TCL) scripts/check_clock_trunks.tcl)

check-utilization:
	$(call own_check,floorplan_final,$(PYTHON) scripts/check_floorplan.py --final $(CHECK_ODB))

check-scan-shift-final:
	scripts/check_scan_shift.sh $(CHECK_ODB) $(FLOW_BUILD)/reports/chains.txt

# The chain ends that the clock tree stage moved to their taps, against the
# sign-off configuration's clock offsets
check-chain-ends:
	$(call own_check,chain_ends,$(PYTHON) scripts/check_chain_ends.py $(FLOW_BUILD)/logs/cts.log $(CONFIG))

# Pinout of the finished layout against the pad plan, rewriting its document
# and picture only when they agree. PINOUT_RUN names the run in both.
PINOUT_RUN ?=

.PHONY: pinout
pinout:
	$(call own_check,pinout,$(PYTHON) scripts/pinout.py --odb $(CHECK_ODB) --run "$(PINOUT_RUN)" \
	  --report $(CHECK_DIR)/pinout.txt --doc doc/pinout.rst --picture doc/pinout.png)

# Static IR drop and current density at 1.25 times the workload's power, as
# tables for a run record. EMIR_RECORD, when set, gets the tables in place.
EMIR_DIR    := build/emir
EMIR_POWER  ?= $(if $(wildcard $(CHECK_SIGNOFF)/power/report.json),$(CHECK_SIGNOFF)/power,$(CHECK_SIGNOFF))
EMIR_RUN    ?= $(FLOW_BUILD)
EMIR_RECORD ?=

.PHONY: emir-report emir-report-selftest
emir-report:
	@mkdir -p $(EMIR_DIR)
	@rm -f $(EMIR_DIR)/current_density.json
	@status=0; $(PYTHON) scripts/check_current_density.py --odb $(CHECK_ODB) --report $(EMIR_DIR)/current_density.txt \
	  --json $(EMIR_DIR)/current_density.json $(EMIR_POWER) > $(EMIR_DIR)/current_density.log 2>&1 || status=$$?; \
	if [ $$status -gt 1 ]; then tail -5 $(EMIR_DIR)/current_density.log; exit $$status; fi
	$(PYTHON) scripts/emir_report.py --odb $(CHECK_ODB) --density $(EMIR_DIR)/current_density.json --run "$(EMIR_RUN)" \
	  --output $(EMIR_DIR)/emir_tables.rst $(if $(EMIR_RECORD),--into $(EMIR_RECORD)) $(EMIR_POWER)

# Run after emir-report, whose current density it reuses
emir-report-selftest:
	@status=0; $(PYTHON) scripts/emir_report.py --selftest --odb $(CHECK_ODB) --density $(EMIR_DIR)/current_density.json \
	  $(EMIR_POWER) > $(EMIR_DIR)/selftest.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^selftest: caught' $(EMIR_DIR)/selftest.log; then \
	  echo "SELFTEST PASS emir_report: failed on the raised drop"; \
	else \
	  tail -20 $(EMIR_DIR)/selftest.log; echo "SELFTEST FAIL emir_report: exit status $$status"; exit 1; \
	fi

# Workload power at the typical and fast corners on the sign-off activity, and
# the worst current density scaled to the fast corner's current. Run after
# emir-report, whose current density it reuses.
.PHONY: corner-power
corner-power:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/corner_power.py $(CHECK_SIGNOFF)/power $(EMIR_DIR)/current_density.json > $(CHECK_DIR)/corner_power.txt; \
	status=$$?; cat $(CHECK_DIR)/corner_power.txt; exit $$status

# Board timing tables of the integration notes, functional and shift mode,
# worst over the corners, on the sign-off command's extraction
.PHONY: board-timing
board-timing:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/board_timing.py $(CHECK_ODB) $(CHECK_SIGNOFF) func > $(CHECK_DIR)/board_timing.txt
	@cat $(CHECK_DIR)/board_timing.txt
	$(PYTHON) scripts/board_timing.py $(CHECK_ODB) $(CHECK_SIGNOFF) shift > $(CHECK_DIR)/board_timing_shift.txt
	@cat $(CHECK_DIR)/board_timing_shift.txt

# Hand-off views read back in OpenSTA, OpenROAD and KLayout. The self-test
# breaks one view at a time and passes only if the check fails on it.
VIEWS_CHECK_ARGS = $(FLOW_BUILD)/views $(FLOW_BUILD)/final/$(FLOW_TOP).def

.PHONY: check-views check-views-selftest
check-views:
	scripts/check_views.sh $(VIEWS_CHECK_ARGS)

check-views-selftest:
	scripts/check_views.sh --selftest $(VIEWS_CHECK_ARGS)

# ----------------------------------------------------------------------------
# Self-tests
# ----------------------------------------------------------------------------
own-checks-selftest:
	$(call own_selftest,current_density,$(PYTHON) scripts/check_current_density.py --selftest --odb $(CHECK_ODB) $(CHECK_SIGNOFF),^selftest: caught)
	$(call own_selftest,tnr_insertion,CHECK_ODB=$(CHECK_ODB) CHECK_SELFTEST=limit \
	  $(CHECK_TCL) scripts/check_tnr_insertion.tcl,^TNR_INSERTION FAIL: .* over the limit)
	$(call own_selftest,clock_trunks_rule,CHECK_ODB=$(CHECK_ODB) CHECK_SELFTEST=rule \
	  $(CHECK_TCL) scripts/check_clock_trunks.tcl,^selftest: caught)
	$(call own_selftest,clock_trunks_macro,CHECK_ODB=$(CHECK_ODB) CHECK_SELFTEST=macro \
	  $(CHECK_TCL) scripts/check_clock_trunks.tcl,^selftest: caught)
	$(call own_selftest,chain_ends,$(PYTHON) scripts/check_chain_ends.py --selftest \
	  $(FLOW_BUILD)/logs/cts.log $(CONFIG),^selftest: caught)
	$(call own_selftest,utilization,$(PYTHON) scripts/check_floorplan.py --final --selftest $(CHECK_ODB),^selftest: utilization)
	$(call own_selftest,pinout,$(PYTHON) scripts/pinout.py --selftest --odb $(CHECK_ODB) \
	  --report $(CHECK_DIR)/pinout.txt,^selftest: caught)

# ----------------------------------------------------------------------------
# Power by register bank
# ----------------------------------------------------------------------------
# Enable activity of every bank over the workload's power window, and the
# sign-off power of a final database grouped by bank and by unit. The power
# run must have written instances.tsv for that database.
BANK_DIR ?= build/bank_power

.PHONY: enable-activity bank-power check-lockstep
enable-activity:
	scripts/enable_activity.sh

bank-power: enable-activity
	@mkdir -p $(BANK_DIR)
	BANK_ODB=$(CHECK_ODB) BANK_DUMP=$(BANK_DIR)/connectivity.txt $(CHECK_TCL) scripts/bank_power.tcl
	$(PYTHON) scripts/bank_power.py $(BANK_DIR)/connectivity.txt $(CHECK_SIGNOFF)/power/instances.tsv \
	  build/enable_activity/banks.tsv > $(BANK_DIR)/banks.tsv
	$(PYTHON) scripts/bank_power.py --units $(BANK_DIR)/connectivity.txt $(CHECK_SIGNOFF)/power/instances.tsv \
	  > $(BANK_DIR)/units.tsv
	@column -t $(BANK_DIR)/units.tsv

# Every bench run with release 1.1's RTL beside the working RTL, compared at the
# pins and the macro inputs in every cycle
check-lockstep:
	scripts/check_lockstep.sh

# Cells that the flow added to the synthesized netlist, by kind and stage, with
# each stage's electrical repair replayed under the flow's and the kit's limits
ADDITIONS_FLOW ?= $(FLOW_BUILD)

.PHONY: flow-additions
flow-additions:
	$(PYTHON) scripts/flow_additions.py $(ADDITIONS_FLOW) build/flow_additions
