# KEMPTEN_AM
TOP_NETLIST ?= $(TOP)/1_synth.v
BANK_LEF ?= $(BANK)/am_bank.lef
BANK_LIB ?= $(BANK)/am_bank_ss_100C_1v60.lib
BANK_GDS ?= $(BANK)/6_final.gds

TOP_MACROS := $(TOP)/macros
SRAM_LEFS := $(foreach name,$(SRAM_NAMES),$(TOP_MACROS)/$(name).lef)
SRAM_LIBS := $(foreach name,$(SRAM_NAMES),$(TOP_MACROS)/$(name).lib)
TOP_BANK_LEF := $(TOP_MACROS)/am_bank.lef
BANK_LIBS := $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(BANK)/am_bank_$(corner).lib)

TOP_ENV := LEVEL_DIR=$(TOP) NETLIST=$(TOP_NETLIST) CORNERS=ss_100C_1v60 SDC=constraints/kempten_am.func.sdc \
    SIGNAL_LAYERS=met1-met5 CLOCK_LAYERS=met3-met5 QT_QPA_PLATFORM=offscreen CELL_LEF=$(CELL_LEF) \
    MACRO_LEFS="$(SRAM_LEFS) $(TOP_BANK_LEF)" MACRO_LIBS="$(SRAM_LIBS) $(BANK_LIB)"
TOP_COMMON := flow/common/setup.tcl flow/common/rc.tcl flow/common/design.tcl flow/common/spares.tcl flow/common/gcell_grid.tcl flow/common/scan.tcl \
    constraints/kempten_am.func.sdc $(CELL_LEF)

# From the clock tree on, setup is repaired at the slow corner and hold at the
# fast one, each against the bank view of its own corner.
TOP_ROUTE_ENV := $(TOP_ENV) CORNERS="ss_100C_1v60 ff_n40C_1v95" MACRO_LIBS="$(SRAM_LIBS)" BANK_VIEW=$(BANK)/am_bank
TOP_ROUTE_COMMON := $(TOP_COMMON) flow/kempten_am/corners.tcl flow/kempten_am/timing_summary.tcl $(BANK_LIBS)

.PHONY: top-floorplan top-place top-cts top-grt top-route top-final top-gds

top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds $(TOP)/reports/6_final.png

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

# The bank abstract has no antenna values either. Its copy gives each input pin the gate area
# behind it, less the share of the rule that the bank's own metal on the pin's net already takes
# (bank_pin_antenna.tcl), from the database that the abstract was written from.
$(TOP_MACROS)/bank_pin_antenna.inputs: flow/kempten_am/bank_pin_antenna.tcl $(BANK_LEF) $(BANK)/$(ABSTRACT_SOURCE).odb

$(TOP_BANK_LEF) $(TOP_MACROS)/am_bank_pin_antenna.tsv &: $(TOP_MACROS)/bank_pin_antenna.inputs
	@mkdir -p $(@D)
	BANK_ODB=$(BANK)/$(ABSTRACT_SOURCE).odb CELL_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd.lef \
	    TECH_LEF=$(PLATFORM)/techlef/sky130_fd_sc_hd__nom.tlef BANK_LEF=$(BANK_LEF) TOP_LEF=$(TOP_BANK_LEF) \
	    TABLE=$(TOP_MACROS)/am_bank_pin_antenna.tsv $(OPENROAD) flow/kempten_am/bank_pin_antenna.tcl \
	    > $(TOP_MACROS)/bank_pin_antenna.log
	tail -n 1 $(TOP_MACROS)/bank_pin_antenna.log

# FLOORPLAN AND POWER GRID
$(TOP)/2_floorplan.inputs: flow/kempten_am/floorplan.tcl flow/kempten_am/pdn.tcl $(TOP_COMMON) \
    $(TOP_NETLIST) $(SRAM_LEFS) $(SRAM_LIBS) $(TOP_BANK_LEF) $(BANK_LIB)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.inputs
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) $(OPENROAD) -log $(TOP)/logs/2_floorplan.log flow/kempten_am/floorplan.tcl

# PLACEMENT
$(TOP)/3_place.inputs: flow/kempten_am/place.tcl flow/kempten_am/scan_chains.tcl $(TOP_COMMON) $(TOP)/2_floorplan.odb

$(TOP)/3_place.odb: $(TOP)/3_place.inputs
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) $(OPENROAD) -log $(TOP)/logs/3_place.log flow/kempten_am/place.tcl

# CLOCK TREES
$(TOP)/4_cts.inputs: flow/kempten_am/cts.tcl flow/common/clock_edits.tcl $(TOP_ROUTE_COMMON) $(TOP)/3_place.odb

$(TOP)/4_cts.odb: $(TOP)/4_cts.inputs
	$(TOP_ROUTE_ENV) $(OPENROAD) -log $(TOP)/logs/4_cts.log flow/kempten_am/cts.tcl

# ROUTING
$(TOP)/5_1_grt.inputs: flow/kempten_am/global_route.tcl $(TOP_ROUTE_COMMON) $(TOP)/4_cts.odb

$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.inputs
	$(TOP_ROUTE_ENV) $(OPENROAD) -log $(TOP)/logs/5_1_grt.log flow/kempten_am/global_route.tcl

$(TOP)/5_route.inputs: flow/kempten_am/route.tcl $(TOP_ROUTE_COMMON) $(TOP)/5_1_grt.odb

$(TOP)/5_route.odb: $(TOP)/5_route.inputs
	$(TOP_ROUTE_ENV) $(OPENROAD) -log $(TOP)/logs/5_route.log flow/kempten_am/route.tcl

# FILL AND FINAL DATABASE
$(TOP)/6_final.inputs: flow/kempten_am/final.tcl $(TOP_ROUTE_COMMON) $(TOP)/5_route.odb

$(TOP)/6_final.odb: $(TOP)/6_final.inputs
	$(TOP_ROUTE_ENV) $(OPENROAD) -log $(TOP)/logs/6_final.log flow/kempten_am/final.tcl

# GDS
# The stream reads the DEF that the final stage writes beside the database,
# and merges the kit's cells, the SRAMs and the bank's own GDS.
TOP_GDS_SOURCES := $(PLATFORM)/gds/sky130_fd_sc_hd.gds $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/gds/$(name).gds) $(BANK_GDS)

# The top's final stages are streamed and pictured the same way.
TOP_STREAMED := 6_final 7_eco 8_metal_eco 9_func_eco
$(foreach stage,$(TOP_STREAMED),$(eval $(TOP)/$(stage)_gds.inputs: flow/kempten_am/stream.py $(TOP)/$(stage).odb $(TOP_GDS_SOURCES) $(LAYER_MAP)))
$(foreach stage,$(TOP_STREAMED),$(eval $(TOP)/$(stage)_png.inputs: flow/common/metal_picture.py $(TOP)/$(stage).gds))

$(TOP)/%.gds: $(TOP)/%_gds.inputs
	TMPDIR=/tmp klayout -zz -rd def_file=$(TOP)/$*.def -rd out=$@ \
	    -rd lefs="$(PLATFORM)/techlef/sky130_fd_sc_hd__nom.tlef $(PLATFORM)/lef/sky130_fd_sc_hd.lef $(SRAM_LEFS) $(TOP_BANK_LEF)" \
	    -rd gds="$(TOP_GDS_SOURCES)" -rd layer_map=$(LAYER_MAP) \
	    -r flow/kempten_am/stream.py > $(TOP)/logs/$*_gds.log 2>&1

$(TOP)/reports/%.png: $(TOP)/%_png.inputs
	TMPDIR=/tmp QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$(TOP)/$*.gds -rd png=$@ \
	    -rd layers="outline met2 met3 met4 met5" -rd size=1800x1000 \
	    -r flow/common/metal_picture.py > $(TOP)/logs/$*_picture.log 2>&1

# ECO ON THE ROUTED TOP
# Clock leaves, SRAM outputs and slew repair on the extracted layout. It is
# timed at the typical corner as well, where the clock-pin slew limit holds.
.PHONY: top-eco
top-eco: $(TOP)/7_eco.odb $(TOP)/7_eco.gds $(TOP)/reports/7_eco.png

TOP_ECO_ENV := $(TOP_ROUTE_ENV) CORNERS="ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80"

# The ECO's first rounds (eco.tcl) end with the balanced database; its last
# round (eco_last.tcl) is a stage of its own, redone alone when only it changes.
ECO_COMMON := flow/kempten_am/port_registers.tcl flow/kempten_am/balance_procs.tcl flow/kempten_am/port_budget.tcl \
    flow/common/eco_round.tcl flow/common/extract.tcl flow/common/clock_edits.tcl $(TOP_ROUTE_COMMON) \
    $(BANK)/am_bank_tt_025C_1v80.lib $(BANK)/am_bank_port_latency.tsv $(BANK)/am_bank_port_budget.tsv
TOP_ECO_RUN := $(TOP_ECO_ENV) BANK_PORT_LATENCY=$(BANK)/am_bank_port_latency.tsv BANK_PORT_BUDGET=$(BANK)/am_bank_port_budget.tsv

$(TOP)/7_eco_balanced.inputs: flow/kempten_am/eco.tcl flow/kempten_am/port_balance.tcl $(ECO_COMMON) $(TOP)/6_final.odb

$(TOP)/7_eco_balanced.odb: $(TOP)/7_eco_balanced.inputs
	$(TOP_ECO_RUN) $(OPENROAD) -log $(TOP)/logs/7_eco.log flow/kempten_am/eco.tcl

$(TOP)/7_eco.inputs: flow/kempten_am/eco_last.tcl flow/kempten_am/eco_last_procs.tcl $(ECO_COMMON) $(TOP)/7_eco_balanced.odb

$(TOP)/7_eco.odb: $(TOP)/7_eco.inputs
	$(TOP_ECO_RUN) $(OPENROAD) -log $(TOP)/logs/7_eco_last.log flow/kempten_am/eco_last.tcl

# METAL-ONLY CHANGE
# The golden copy's port-0 clock is delayed on the top's 7_eco database in
# wires, vias and contacts alone, on spare cells.
.PHONY: top-metal-eco
top-metal-eco: $(TOP)/8_metal_eco.odb $(TOP)/8_metal_eco.gds $(TOP)/reports/8_metal_eco.png

$(TOP)/8_metal_eco.inputs: flow/kempten_am/metal_eco.tcl flow/common/eco_round.tcl flow/common/extract.tcl \
    $(TOP_ROUTE_COMMON) $(BANK)/am_bank_tt_025C_1v80.lib $(TOP)/7_eco.odb

$(TOP)/8_metal_eco.odb: $(TOP)/8_metal_eco.inputs
	$(TOP_ECO_ENV) $(OPENROAD) -log $(TOP)/logs/8_metal_eco.log flow/kempten_am/metal_eco.tcl

# FUNCTIONAL ECO
# The RTL change is a patch in eco/, applied to a copy of rtl/. The bank's
# bench runs inside the patched top, so its design file is copied with the
# bench's RTL taken from the copy. The top's synthesis
# gives the registers that the change adds and the netlist that equivalence
# compares with. The ECO adds cells on the metal-only change's database.
ECO := $(BUILD)/eco
ECO_PATCHES := eco/held_mark.patch
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO)/rtl/%,$(RTL_FILES))

.PHONY: eco-rtl eco-synth top-func-eco
eco-rtl: $(ECO)/design.json
eco-synth: $(ECO)/1_synth.v
top-func-eco: $(TOP)/9_func_eco.odb $(TOP)/9_func_eco.gds $(TOP)/reports/9_func_eco.png

$(ECO)/rtl.inputs: design.json designs/am_bank.json $(RTL_FILES) $(ECO_PATCHES)

$(ECO)/design.json: $(ECO)/rtl.inputs
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)/rtl
	cp $(RTL_FILES) $(ECO)/rtl/
	for patch in $(ECO_PATCHES); do patch -s -p1 --fuzz=0 -d $(ECO) < $$patch || exit 1; done
	jq '.files = ["$(ECO)/rtl/*.sv"]' design.json > $@
	jq '.bench.files |= map(sub("^rtl/"; "$(ECO)/rtl/"))' designs/am_bank.json > $(ECO)/am_bank.json

$(ECO_RTL_FILES): $(ECO)/design.json
	@test -f $@

$(ECO)/1_synth.inputs: flow/common/synth.tcl $(ECO)/rtl.inputs

$(ECO)/1_synth.v: $(ECO)/1_synth.inputs $(ECO)/design.json
	@mkdir -p $(ECO)/logs
	TOP=kempten_am LEVEL_DIR=$(ECO) LIB_SS=$(LIB_SS) BLACKBOXES=am_bank RTL_FILES="$(ECO_RTL_FILES)" \
	    MACRO_LIBS="$(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/lib/$(name)_TT_1p8V_25C.lib)" \
	    $(YOSYS) -l $(ECO)/logs/1_synth.log -c flow/common/synth.tcl

$(TOP)/9_func_eco.inputs: flow/kempten_am/func_eco.tcl flow/common/eco_round.tcl flow/common/extract.tcl \
    $(TOP_ROUTE_COMMON) $(BANK)/am_bank_tt_025C_1v80.lib $(TOP)/8_metal_eco.odb $(ECO)/1_synth.v

$(TOP)/9_func_eco.odb: $(TOP)/9_func_eco.inputs
	$(TOP_ECO_ENV) ECO_NETLIST=$(ECO)/1_synth.v $(OPENROAD) -log $(TOP)/logs/9_func_eco.log flow/kempten_am/func_eco.tcl
