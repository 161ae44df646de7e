# KEMPTEN_AM
TOP_NETLIST ?= $(TOP)/1_synth.v
BANK_LEF ?= $(BANK)/am_bank.lef
BANK_LIB ?= $(BANK)/am_bank_ss_100C_1v60.lib

TOP_MACROS := $(TOP)/macros
SRAM_LEFS := $(foreach name,$(SRAM_NAMES),$(TOP_MACROS)/$(name).lef)
SRAM_LIBS := $(foreach name,$(SRAM_NAMES),$(TOP_MACROS)/$(name).lib)

TOP_ENV := LEVEL_DIR=$(TOP) NETLIST=$(TOP_NETLIST) CORNERS=ss_100C_1v60 SDC=constraints/kempten_am.func.sdc \
    SIGNAL_LAYERS=met1-met5 CLOCK_LAYERS=met3-met5 QT_QPA_PLATFORM=offscreen \
    MACRO_LEFS="$(SRAM_LEFS) $(BANK_LEF)" MACRO_LIBS="$(SRAM_LIBS) $(BANK_LIB)"
TOP_COMMON := flow/common/setup.tcl flow/common/rc.tcl flow/common/design.tcl flow/common/scan.tcl \
    constraints/kempten_am.func.sdc

.PHONY: top-floorplan top-place

top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb

# RUN-TIME SRAM VIEWS
# The flow reads copies of the kit's SRAM views. The Liberty copy drops the
# 0.04 ns slew limit on addr and wmask, which no cell meets, and the LEF copy
# gives every input 0.06 um2 of antenna gate area, which the kit leaves out.
$(TOP_MACROS)/%.lib: $(SRAM_VIEWS)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(TOP_MACROS)/%.lef: $(SRAM_VIEWS)/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# FLOORPLAN AND POWER GRID
$(TOP)/2_floorplan.inputs: flow/kempten_am/floorplan.tcl flow/kempten_am/pdn.tcl $(TOP_COMMON) \
    $(TOP_NETLIST) $(SRAM_LEFS) $(SRAM_LIBS) $(BANK_LEF) $(BANK_LIB)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.inputs
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) $(OPENROAD) -log $(TOP)/logs/2_floorplan.log flow/kempten_am/floorplan.tcl

# PLACEMENT
$(TOP)/3_place.inputs: flow/kempten_am/place.tcl $(TOP_COMMON) $(TOP)/2_floorplan.odb

$(TOP)/3_place.odb: $(TOP)/3_place.inputs
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) $(OPENROAD) -log $(TOP)/logs/3_place.log flow/kempten_am/place.tcl
