# ============================================================================
# gds.mk
# Tape-out GDS from the final DEF
# ============================================================================

GDS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_KIT      := $(PDK_ROOT)/ihp-sg13g2
GDS_SRAM     := $(GDS_KIT)/libs.ref/sg13g2_sram
GDS_THREADS  ?= 4

# The macro masters as kit.tcl lists them
GDS_MACROS   := $(shell sed -n '/^set macro_masters {/,/}/p' flow/kit.tcl | grep -o 'RM_IHPSG13_[A-Za-z0-9_]*')

# LEF views as the flow reads them, layouts from the kit (the bond pad has
# its layout in the flow's platform only)
GDS_LEFS     := $(GDS_PLATFORM)/lef/sg13g2_tech.lef \
                $(GDS_PLATFORM)/lef/sg13g2_stdcell.lef \
                $(GDS_PLATFORM)/lef/sg13g2_io.lef \
                $(GDS_PLATFORM)/lef/bondpad_70x70.lef \
                $(foreach macro,$(GDS_MACROS),$(GDS_SRAM)/lef/$(macro).lef)
GDS_LAYOUTS  := $(GDS_KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                $(GDS_KIT)/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
                $(GDS_PLATFORM)/gds/bondpad_70x70.gds \
                $(foreach macro,$(GDS_MACROS),$(GDS_SRAM)/gds/$(macro).gds)

# Cells that get no fill inside their outline
GDS_HARD     := 'RM_IHPSG13_*' 'sg13g2_IOPad*' 'bondpad_*'

# Width of the seal-ring band at the die edge, from the pad ring plan
GDS_SEAL_BAND := $(shell sed -n 's/^set seal_ring *//p' flow/pads.tcl)

GDS_STREAM   := $(FLOW_BUILD)/gds/$(FLOW_TOP).stream.gds
GDS_SEAL     := $(FLOW_BUILD)/gds/sealring.gds
GDS_FINAL    := $(FLOW_BUILD)/final/$(FLOW_TOP).gds

.PHONY: gds
gds: $(GDS_FINAL)

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------
$(GDS_STREAM): $(FLOW_BUILD)/final/$(FLOW_TOP).def flow/stream.py
	@mkdir -p $(FLOW_BUILD)/logs $(@D)
	$(PYTHON) flow/stream.py --def $< --out $@ --top $(FLOW_TOP) \
	  --lyt $(GDS_PLATFORM)/sg13g2.lyt --map $(GDS_PLATFORM)/sg13g2.map \
	  --lef $(GDS_LEFS) --gds $(GDS_LAYOUTS) \
	  > $(FLOW_BUILD)/logs/gds_stream.log 2>&1 \
	  || { rm -f $@; tail -20 $(FLOW_BUILD)/logs/gds_stream.log; exit 1; }

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------
# The kit's generator takes the die size and offset in microns, read here
# from the DEF's DIEAREA.
$(GDS_SEAL): $(FLOW_BUILD)/final/$(FLOW_TOP).def
	@mkdir -p $(FLOW_BUILD)/logs $(@D)
	read width height left bottom < <(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} \
	  /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit, $$3 / unit, $$4 / unit; exit}' $<) \
	  && PDK=ihp-sg13g2 KLAYOUT_PATH=$(GDS_KIT)/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r $(GDS_KIT)/libs.tech/klayout/tech/scripts/sealring.py \
	    -rd width=$$width -rd height=$$height -rd offset_x=$$left -rd offset_y=$$bottom -rd output=$@ \
	  > $(FLOW_BUILD)/logs/gds_seal.log 2>&1 && test -s $@ \
	  || { rm -f $@; tail -20 $(FLOW_BUILD)/logs/gds_seal.log; exit 1; }

# ----------------------------------------------------------------------------
# Seal ring and fill into the final GDS
# ----------------------------------------------------------------------------
$(GDS_FINAL): $(GDS_STREAM) $(GDS_SEAL) flow/fill.py
	@mkdir -p $(FLOW_BUILD)/logs $(@D)
	$(PYTHON) flow/fill.py --gds $(GDS_STREAM) --seal $(GDS_SEAL) --out $@ \
	  --threads $(GDS_THREADS) --seal-band $(GDS_SEAL_BAND) --hard $(GDS_HARD) \
	  > $(FLOW_BUILD)/logs/gds_fill.log 2>&1 \
	  || { rm -f $@; tail -20 $(FLOW_BUILD)/logs/gds_fill.log; exit 1; }
