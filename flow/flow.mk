# ============================================================================
# flow.mk
# Physical flow targets from synthesis to detailed placement
# ============================================================================

FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= 4
ROUTE_THREADS ?= 8
DESIGN_JSON  ?= design.json
PYTHON       ?= python3

design_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')
FLOW_TOP     := $(if $(wildcard $(DESIGN_JSON)),$(call design_field,d["top"]))
RTL_FILES    := $(if $(wildcard $(DESIGN_JSON)),$(call design_field," ".join(d["files"])))
CORE_PERIOD  := $(if $(wildcard $(DESIGN_JSON)),$(call design_field,int(d["clocks"][0]["period_ns"] * 1000)))

FLOW_COMMON  := flow/kit.tcl flow/setup.tcl
FLOW_REPAIR  ?= transition
FLOW_ENV     = TOP=$(FLOW_TOP) BUILD_DIR=$(FLOW_BUILD) THREADS=$(or $(3),$(FLOW_THREADS)) FLOW_REPAIR=$(FLOW_REPAIR)

# The database that CI holds to the sign-off constraints and the floorplan targets
FLOW_CI_ODB  := $(FLOW_BUILD)/gpl/$(FLOW_TOP).odb

# One OpenROAD stage: the script, its log, and the log's tail on failure. A
# third argument sets the thread count.
define openroad_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(4) $(FLOW_ENV) openroad -no_init -no_splash -threads $(or $(3),$(FLOW_THREADS)) -exit $(2) \
	  > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: synth floorplan place cts grt route eco final views flow-ci flow-checks layout-image

synth: $(FLOW_BUILD)/synth/$(FLOW_TOP).v
floorplan: $(FLOW_BUILD)/floorplan/$(FLOW_TOP).odb
place: $(FLOW_BUILD)/place/$(FLOW_TOP).odb
cts: $(FLOW_BUILD)/cts/$(FLOW_TOP).odb
grt: $(FLOW_BUILD)/grt/$(FLOW_TOP).odb
route: $(FLOW_BUILD)/route/$(FLOW_TOP).odb
eco: $(FLOW_BUILD)/eco/$(FLOW_TOP).odb
final: $(FLOW_BUILD)/final/$(FLOW_TOP).odb
flow-ci: flow-checks

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(FLOW_BUILD)/synth/$(FLOW_TOP).v: $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/kit.tcl
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/synth
	TOP=$(FLOW_TOP) OUT_DIR=$(FLOW_BUILD)/synth CORE_PERIOD_PS=$(CORE_PERIOD) RTL_FILES="$(RTL_FILES)" \
	  yosys -q -c flow/synth.tcl -l $(FLOW_BUILD)/logs/synth.log > /dev/null \
	  || { tail -20 $(FLOW_BUILD)/logs/synth.log; exit 1; }

$(FLOW_BUILD)/floorplan/$(FLOW_TOP).odb: $(FLOW_BUILD)/synth/$(FLOW_TOP).v flow/floorplan.tcl flow/pads.tcl $(FLOW_COMMON)
	$(call openroad_stage,floorplan,flow/floorplan.tcl)

$(FLOW_BUILD)/scan/$(FLOW_TOP).odb: $(FLOW_BUILD)/floorplan/$(FLOW_TOP).odb flow/scan.tcl constraints/shift.sdc $(FLOW_COMMON)
	$(call openroad_stage,scan,flow/scan.tcl)

$(FLOW_BUILD)/pdn/$(FLOW_TOP).odb: $(FLOW_BUILD)/scan/$(FLOW_TOP).odb flow/pdn.tcl $(FLOW_COMMON)
	$(call openroad_stage,pdn,flow/pdn.tcl)

$(FLOW_BUILD)/gpl/$(FLOW_TOP).odb: $(FLOW_BUILD)/pdn/$(FLOW_TOP).odb flow/gpl.tcl flow/chains.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call openroad_stage,gpl,flow/gpl.tcl)

$(FLOW_BUILD)/place/$(FLOW_TOP).odb: $(FLOW_BUILD)/gpl/$(FLOW_TOP).odb flow/place.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call openroad_stage,place,flow/place.tcl)

$(FLOW_BUILD)/cts_tree/$(FLOW_TOP).odb: $(FLOW_BUILD)/place/$(FLOW_TOP).odb flow/cts.tcl flow/clock_procs.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call openroad_stage,cts,flow/cts.tcl)

$(FLOW_BUILD)/cts/$(FLOW_TOP).odb: $(FLOW_BUILD)/cts_tree/$(FLOW_TOP).odb flow/shift_hold.tcl flow/clock_procs.tcl constraints/shift.sdc $(FLOW_COMMON)
	$(call openroad_stage,shift_hold,flow/shift_hold.tcl)

$(FLOW_BUILD)/grt/$(FLOW_TOP).odb: $(FLOW_BUILD)/cts/$(FLOW_TOP).odb flow/grt.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call openroad_stage,grt,flow/grt.tcl)

$(FLOW_BUILD)/route/$(FLOW_TOP).odb: $(FLOW_BUILD)/grt/$(FLOW_TOP).odb flow/route.tcl flow/antenna_procs.tcl $(FLOW_COMMON)
	$(call openroad_stage,route,flow/route.tcl,$(ROUTE_THREADS))

# The ECO times the routed database with the sign-off extraction, which the
# command writes for a database that it finds as final/TOP.odb in its flow
# folder. It changes the database only where that extraction shows a miss;
# with none, the routed database passes through it unchanged. Its reroute
# broke the clock nets' double spacing on run 20 (571 of 635 routing
# violations at sign-off), which stays open.
ECO_SPEF := $(FLOW_BUILD)/eco_parasitics/parasitics
$(ECO_SPEF)/slow_1p08V_125C.spef: $(FLOW_BUILD)/route/$(FLOW_TOP).odb
	@mkdir -p $(FLOW_BUILD)/eco_source/final $(FLOW_BUILD)/eco_source/synth
	ln -sfn ../../route/$(FLOW_TOP).odb $(FLOW_BUILD)/eco_source/final/$(FLOW_TOP).odb
	ln -sfn ../../synth/$(FLOW_TOP).v $(FLOW_BUILD)/eco_source/synth/$(FLOW_TOP).v
	$(SIGNOFF) run $(CONFIG) -D flow=$(FLOW_BUILD)/eco_source --only parasitics --out $(FLOW_BUILD)/eco_parasitics \
	  > $(FLOW_BUILD)/logs/eco_parasitics.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/eco_parasitics.log; exit 1; }

$(FLOW_BUILD)/eco_shift/$(FLOW_TOP).odb: $(FLOW_BUILD)/route/$(FLOW_TOP).odb $(ECO_SPEF)/slow_1p08V_125C.spef \
    flow/eco_shift.tcl flow/eco_procs.tcl constraints/shift.sdc $(FLOW_COMMON)
	$(call openroad_stage,eco_shift,flow/eco_shift.tcl,,ECO_SPEF=$(ECO_SPEF))

$(FLOW_BUILD)/eco/$(FLOW_TOP).odb: $(FLOW_BUILD)/eco_shift/$(FLOW_TOP).odb $(ECO_SPEF)/slow_1p08V_125C.spef \
    flow/eco.tcl flow/eco_procs.tcl flow/eco_reroute.tcl flow/antenna_procs.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call openroad_stage,eco,flow/eco.tcl,$(ROUTE_THREADS),ECO_SPEF=$(ECO_SPEF))

# The final stage writes the DEF beside the database. The recipe makes make
# read its date again, so that the GDS is streamed anew in the same run (with
# no recipe, a final stage rerun in run 25 left the old GDS in place).
$(FLOW_BUILD)/final/$(FLOW_TOP).def: $(FLOW_BUILD)/final/$(FLOW_TOP).odb
	@test -s $@
$(FLOW_BUILD)/final/$(FLOW_TOP).odb: $(FLOW_BUILD)/eco/$(FLOW_TOP).odb flow/final.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call openroad_stage,final,flow/final.tcl)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Liberty and SPEF per corner, netlist and abstract LEF, SDC per mode, and a
# link to the GDS. Every OpenROAD session writes one corner or one mode.
VIEWS_DIR    := $(FLOW_BUILD)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   := func shift mbist
VIEWS        := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(FLOW_TOP).$(corner).lib) \
                $(VIEWS_DIR)/$(FLOW_TOP).v $(VIEWS_DIR)/$(FLOW_TOP).lef \
                $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(FLOW_TOP).$(mode).sdc) \
                $(VIEWS_DIR)/$(FLOW_TOP).gds
views: $(VIEWS)

$(VIEWS_DIR)/$(FLOW_TOP).%.lib: $(FLOW_BUILD)/final/$(FLOW_TOP).odb flow/views.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call openroad_stage,views_$*,flow/views.tcl,,VIEW=timing VIEW_CORNER=$(firstword $(subst _, ,$*)))

$(VIEWS_DIR)/$(FLOW_TOP).lef: $(VIEWS_DIR)/$(FLOW_TOP).v
	@test -s $@
$(VIEWS_DIR)/$(FLOW_TOP).v: $(FLOW_BUILD)/final/$(FLOW_TOP).odb flow/views.tcl $(FLOW_COMMON)
	$(call openroad_stage,views_design,flow/views.tcl,,VIEW=design VIEW_CORNER=typ)

$(VIEWS_DIR)/$(FLOW_TOP).%.sdc: $(FLOW_BUILD)/final/$(FLOW_TOP).odb flow/views.tcl constraints/%.sdc $(FLOW_COMMON)
	$(call openroad_stage,views_$*,flow/views.tcl,,VIEW=constraints VIEW_CORNER=typ VIEW_MODE=$*)

$(VIEWS_DIR)/$(FLOW_TOP).gds: $(FLOW_BUILD)/final/$(FLOW_TOP).gds
	@mkdir -p $(@D)
	ln -sfn ../final/$(FLOW_TOP).gds $@

# Picture of the routed database for the run records
layout-image: $(FLOW_BUILD)/final/$(FLOW_TOP).odb flow/image.py
	openroad -python -no_splash flow/image.py $< runs/layout.png 640

# ----------------------------------------------------------------------------
# Gate after global placement
# ----------------------------------------------------------------------------
# Unconstrained endpoints, SDC lines that match nothing, illegal or
# overlapping macros and unconnected supply pins, in every mode
flow-checks: $(FLOW_CI_ODB) flow/checks.tcl constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc
	@for mode in func shift mbist; do \
	  MODE=$$mode $(MAKE) --no-print-directory flow-check-mode || exit 1; \
	done

.PHONY: flow-check-mode
flow-check-mode:
	$(call openroad_stage,checks_$(MODE),flow/checks.tcl)
	@grep "^CHECK" $(FLOW_BUILD)/logs/checks_$(MODE).log
