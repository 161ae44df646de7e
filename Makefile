THREADS ?= 8

BUILD := build
BANK := $(BUILD)/am_bank
TOP := $(BUILD)/kempten_am
# The top's final database, after the functional ECO on the metal-only change's layout
TOP_FINAL := $(TOP)/9_func_eco

PLATFORM := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
LIB_SS := $(PLATFORM)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_NAMES := sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
ABSTRACT_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80

RTL_FILES := $(foreach pattern,$(shell jq -r '.files[]' design.json),$(sort $(wildcard $(pattern))))
BANK_RTL_FILES := $(foreach pattern,$(shell jq -r '.files[]' designs/am_bank.json),$(sort $(wildcard $(pattern))))

YOSYS := TMPDIR=/tmp yosys -q
OPENROAD := openroad -no_init -no_splash -exit

export THREADS PDK_ROOT

.PHONY: scan-shift all synth bank-floorplan bank-place bank-cts bank-route bank-final bank-abstract bank-scan top-scan bank-check ci ci-flow signoff signoff-bank signoff-top signoff-metal signoff-base clean-bank handoff FORCE
.DELETE_ON_ERROR:

all: bank-abstract

# CONTENT HASHES
# A stage depends on its .inputs file, which is rewritten only when the sums of its inputs
# change, so a touched but unchanged file redoes nothing. A GDS is summed with its BGNLIB and
# BGNSTR dates cleared, because every stream write stamps them anew.
%.inputs: FORCE
	@mkdir -p $(@D)
	@{ python3 scripts/content_sum.py $(filter-out FORCE,$^) && echo "pdk $(PDK_ROOT)"; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
synth: $(BANK)/1_synth.v $(TOP)/1_synth.v

$(BANK)/1_synth.inputs: flow/common/synth.tcl designs/am_bank.json $(BANK_RTL_FILES)

$(BANK)/1_synth.v: $(BANK)/1_synth.inputs
	@mkdir -p $(BANK)/logs
	TOP=am_bank LEVEL_DIR=$(BANK) LIB_SS=$(LIB_SS) MACRO_LIBS= BLACKBOXES= RTL_FILES="$(BANK_RTL_FILES)" \
	    $(YOSYS) -l $(BANK)/logs/1_synth.log -c flow/common/synth.tcl

$(TOP)/1_synth.inputs: flow/common/synth.tcl design.json $(RTL_FILES)

$(TOP)/1_synth.v: $(TOP)/1_synth.inputs
	@mkdir -p $(TOP)/logs
	TOP=kempten_am LEVEL_DIR=$(TOP) LIB_SS=$(LIB_SS) BLACKBOXES=am_bank RTL_FILES="$(RTL_FILES)" \
	    MACRO_LIBS="$(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/lib/$(name)_TT_1p8V_25C.lib)" \
	    $(YOSYS) -l $(TOP)/logs/1_synth.log -c flow/common/synth.tcl

# AM_BANK
# RUN-TIME CELL LEF
# The kit's LEF gives the diode's DIODE pin 0.4347 um2 of gate area besides its diffusion, so
# the antenna checker divides by every diode it adds and passes nets that break the rule in the
# GDS. The flow reads a copy in which antenna cells have diffusion only.
CELL_LEF := $(BUILD)/cells/sky130_fd_sc_hd.lef

$(CELL_LEF): $(PLATFORM)/lef/sky130_fd_sc_hd.lef
	@mkdir -p $(@D)
	awk '/^MACRO / { antenna = 0 } /CLASS CORE ANTENNACELL/ { antenna = 1 } !(antenna && /ANTENNAGATEAREA/)' $< > $@.new
	test $$(grep -c ANTENNAGATEAREA $<) -eq $$(( $$(grep -c ANTENNAGATEAREA $@.new) + 1 ))
	mv $@.new $@

BANK_ENV := LEVEL_DIR=$(BANK) MACRO_LEFS= MACRO_LIBS= CORNERS=ss_100C_1v60 SDC=constraints/am_bank.func.sdc \
    SIGNAL_LAYERS=met1-met4 CLOCK_LAYERS=met3-met4 CELL_LEF=$(CELL_LEF)
BANK_COMMON := flow/common/setup.tcl flow/common/design.tcl flow/common/rc.tcl flow/common/spares.tcl flow/common/gcell_grid.tcl constraints/am_bank.func.sdc \
    $(CELL_LEF)

bank-floorplan: $(BANK)/2_floorplan.odb
bank-place: $(BANK)/3_place.odb

$(BANK)/2_floorplan.inputs: flow/am_bank/floorplan.tcl flow/am_bank/pdn.tcl flow/common/scan.tcl $(BANK_COMMON) $(BANK)/1_synth.v

$(BANK)/2_floorplan.odb: $(BANK)/2_floorplan.inputs
	$(BANK_ENV) $(OPENROAD) -log $(BANK)/logs/2_floorplan.log flow/am_bank/floorplan.tcl

$(BANK)/3_1_global_place.inputs: flow/am_bank/global_place.tcl flow/common/scan.tcl $(BANK_COMMON) $(BANK)/2_floorplan.odb

$(BANK)/3_1_global_place.odb: $(BANK)/3_1_global_place.inputs
	$(BANK_ENV) $(OPENROAD) -log $(BANK)/logs/3_1_global_place.log flow/am_bank/global_place.tcl

$(BANK)/3_place.inputs: flow/am_bank/place.tcl $(BANK_COMMON) $(BANK)/3_1_global_place.odb

$(BANK)/3_place.odb: $(BANK)/3_place.inputs
	$(BANK_ENV) $(OPENROAD) -log $(BANK)/logs/3_place.log flow/am_bank/place.tcl

# Clock tree and everything after it are timed at the slow and the fast corner together.
BANK_POST_CTS_ENV := $(BANK_ENV) CORNERS="ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80"
BANK_POST_CTS := $(BANK_COMMON) flow/common/corner_rc.tcl flow/common/reports.tcl

bank-cts: $(BANK)/4_cts.odb

$(BANK)/4_cts.inputs: flow/am_bank/cts.tcl $(BANK_POST_CTS) $(BANK)/3_place.odb

$(BANK)/4_cts.odb: $(BANK)/4_cts.inputs
	$(BANK_POST_CTS_ENV) $(OPENROAD) -log $(BANK)/logs/4_cts.log flow/am_bank/cts.tcl

# ROUTING AND GDS
bank-route: $(BANK)/5_route.odb
bank-final: $(BANK)/6_final.gds $(BANK)/reports/6_final.png

$(BANK)/5_1_grt.inputs: flow/am_bank/global_route.tcl $(BANK_POST_CTS) $(BANK)/4_cts.odb

$(BANK)/5_1_grt.odb: $(BANK)/5_1_grt.inputs
	$(BANK_POST_CTS_ENV) $(OPENROAD) -log $(BANK)/logs/5_1_grt.log flow/am_bank/global_route.tcl

$(BANK)/5_route.inputs: flow/am_bank/route.tcl $(BANK_COMMON) $(BANK)/5_1_grt.odb

$(BANK)/5_route.odb: $(BANK)/5_route.inputs
	$(BANK_ENV) $(OPENROAD) -log $(BANK)/logs/5_route.log flow/am_bank/route.tcl

$(BANK)/6_final.inputs: flow/am_bank/final.tcl flow/am_bank/port_leaves.tcl flow/common/eco_round.tcl flow/common/extract.tcl $(BANK_POST_CTS) $(BANK)/5_route.odb

$(BANK)/6_final.odb: $(BANK)/6_final.inputs
	$(BANK_POST_CTS_ENV) $(OPENROAD) -log $(BANK)/logs/6_final.log flow/am_bank/final.tcl

# The flow's layer table names merged.lef beside the DEF. Streamed from elsewhere the GDS would
# lose its vias with only a warning, so the run-time copy names the kit's LEFs by full path.
KLAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
CELL_GDS := $(PLATFORM)/gds/sky130_fd_sc_hd.gds

$(BANK)/klayout.lyt: $(KLAYOUT_TECH)
	sed -e 's|<lef-files>merged.lef</lef-files>|<lef-files>$(PLATFORM)/techlef/sky130_fd_sc_hd__nom.tlef</lef-files><lef-files>$(PLATFORM)/lef/sky130_fd_sc_hd.lef</lef-files>|' $< > $@

# The kit's layer map writes each DEF pin on its metal's drawing purpose as well as on the pin
# purpose, which is not a mask layer; with no map the pins would exist on the pin purpose alone
# and every top wire that ends on one would be open on the mask.
LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map

$(BANK)/6_final_gds.inputs: $(BANK)/6_final.odb $(BANK)/klayout.lyt $(LAYER_MAP)

$(BANK)/6_final.gds: $(BANK)/6_final_gds.inputs
	klayout -zz -rd design_name=am_bank -rd in_def=$(BANK)/6_final.def -rd in_files=$(CELL_GDS) \
	    -rd seal_file= -rd layer_map=$(LAYER_MAP) -rd tech_file=$(BANK)/klayout.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BANK)/logs/6_gds.log 2>&1

$(BANK)/reports/6_final.png: $(BANK)/6_final.gds flow/common/metal_picture.py
	klayout -zz -r flow/common/metal_picture.py -rd gds=$< -rd png=$@ -rd size=1200x1200

# Each timing view is written in a session with its own corner alone, because a view written
# with several corners loaded takes the slowest clock-to-output at every corner.
bank-abstract: $(BANK)/am_bank.lef $(foreach corner,$(ABSTRACT_CORNERS),$(BANK)/am_bank_$(corner).lib)

# The views come from the routed bank. ABSTRACT_SOURCE=4_cts gives the top an early view with
# the tree's latency, before the bank is routed.
ABSTRACT_SOURCE ?= 6_final

$(BANK)/am_bank.inputs: flow/am_bank/abstract.tcl flow/common/view_constraints.tcl $(BANK_COMMON) flow/common/corner_rc.tcl $(BANK)/$(ABSTRACT_SOURCE).odb

$(BANK)/am_bank.lef: $(BANK)/am_bank.inputs
	$(BANK_ENV) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEW=lef $(OPENROAD) -log $(BANK)/logs/abstract_lef.log flow/am_bank/abstract.tcl

$(BANK)/am_bank_%.lib: $(BANK)/am_bank.inputs
	$(BANK_ENV) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=$* VIEW=lib $(OPENROAD) -log $(BANK)/logs/abstract_$*.log flow/am_bank/abstract.tcl

# PORT REGISTER LATENCY AND OUTPUT BUDGETS
# The clock latency of the bank's port registers behind each port, which the
# top's ECO balances its own registers at the bank pins against, and the
# latest arrival within each output's budget, which the ECO repairs the top's
# paths from the bank outputs against. It reads the
# slow corner's parasitics that the slow view's session extracts.
$(BANK)/port_latency.inputs: flow/am_bank/port_latency.tcl flow/common/view_constraints.tcl flow/common/clock_edits.tcl \
    $(BANK_COMMON) $(BANK)/6_final.odb $(BANK)/am_bank_ss_100C_1v60.lib

$(BANK)/am_bank_port_latency.tsv $(BANK)/am_bank_port_budget.tsv &: $(BANK)/port_latency.inputs
	$(BANK_ENV) $(OPENROAD) -log $(BANK)/logs/port_latency.log flow/am_bank/port_latency.tcl

# SCAN SHIFT
bank-scan: $(BANK)/6_final.odb
	tests/scan_shift.sh $(BANK)/6_final.v am_bank $(BANK)/scan_chains.txt $(BANK)/scan_shift

# Bank b's chain k is the top's chain 4b+k, with the length that the bank's own list gives.
# The top is simulated from its final netlist: the netlist of the routing stage names some
# buffers as their own nets, which Icarus rejects.
TOP_SCAN := $(BUILD)/checks/top_scan

$(TOP_SCAN)/chains.txt: $(BANK)/6_final.odb $(TOP_FINAL).odb
	@mkdir -p $(@D)
	for bank in 0 1 2 3; do \
	    awk -F '[][ ]+' -v bank=$$bank '{ chain = 4 * bank + $$2; printf "scan_in[%d] scan_out[%d] %d\n", chain, chain, $$5 }' \
	        $(BANK)/scan_chains.txt; \
	done > $@.new
	cat $(TOP)/9_func_eco_scan_chains.txt >> $@.new
	mv $@.new $@

# Icarus rejects the kit's SRAM models, which read mem before declaring it, so the copies
# declare it first.
$(TOP_SCAN)/%.v: $(SRAM_VIEWS)/verilog/%.v
	@mkdir -p $(@D)
	declaration=$$(grep -E '^reg .* mem \[0:RAM_DEPTH-1\];' $<) && \
	    grep -vF "$$declaration" $< | sed "s/^  reg  csb0_reg;/  $$declaration\n  reg  csb0_reg;/" > $@

top-scan: $(TOP_SCAN)/chains.txt $(foreach name,$(SRAM_NAMES),$(TOP_SCAN)/$(name).v)
	tests/scan_shift.sh "$(TOP_FINAL).v $(BANK)/6_final.v $(foreach name,$(SRAM_NAMES),$(TOP_SCAN)/$(name).v)" \
	    kempten_am $< $(TOP_SCAN) "clk ring_clk" "rst_n=1 ring_rst_n=1"

bank-check: $(BANK)/3_place.odb
	$(BANK_ENV) ODB=$(BANK)/3_place.odb $(OPENROAD) tests/check_floorplan.tcl

# CI
# The bank through global placement, held to its constraints, supplies and floorplan targets.
ci-flow: $(BANK)/3_1_global_place.odb
	$(BANK_ENV) ODB=$(BANK)/3_1_global_place.odb $(OPENROAD) -log $(BANK)/logs/ci_flow.log flow/common/ci_checks.tcl
	$(BANK_ENV) ODB=$(BANK)/3_1_global_place.odb $(OPENROAD) tests/check_floorplan.tcl

# CI routes nothing, so the top's early run reads bank views written from the globally placed
# bank, with estimated wires and no clock tree.
CI_BANK_VIEWS = $(BANK)/am_bank.lef $(foreach corner,$(ABSTRACT_CORNERS),$(BANK)/am_bank_$(corner).lib) \
    $(TOP_BANK_LEF) $(SRAM_LEFS)

ci:
	python3 -m pytest -q model
	$(MAKE) eco-rtl
	RTL_DIR=$(ECO)/rtl tests/x_check.sh
	$(MAKE) ci-flow
	signoff run signoff/kempten_am_eco.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/top
	signoff run signoff/am_bank.toml -j $(THREADS) --only lock,design --out $(BUILD)/ci/bank
	signoff run signoff/am_bank.toml -j $(THREADS) --early $(BANK)/3_1_global_place.odb
	$(MAKE) $(ECO)/1_synth.v $(CI_BANK_VIEWS) ABSTRACT_SOURCE=3_1_global_place
	signoff run signoff/kempten_am_eco.toml -j $(THREADS) --early $(ECO)/1_synth.v
	$(MAKE) check-selftest gate-enable-selftest spare-selftest parity parity-selftest mutant-tests proofs-selftest antenna-gds-selftest pin-purpose-selftest

# SIGN-OFF
# Every step runs even when an earlier one fails, so that one run lists every miss. Steps that
# share no file run side by side: the bank's sign-off beside the top's flow, the scan shifts
# beside the top's sign-off, each side step at SIDE_THREADS, so that the flow's pinned 8 threads
# and a side step's 4 keep the 15 cores busy. The own checks read the top's sign-off parasitics
# and run after it. Each side step writes its log to $(BUILD)/logs.
SIDE_THREADS ?= 4
SIGNOFF_STEPS := bank-final top-eco signoff-bank top-metal-eco top-func-eco handoff-views signoff-top \
    scan-shift gate-enable-check spare-check parity-netlist antenna-gds pin-purpose flat-timing sram-window bank-budgets clock-checks \
    floorplan-figures power-ratio latency
SIGNOFF_PHASES := bank-final "top-eco signoff-bank" top-metal-eco top-func-eco handoff-views \
    "signoff-top scan-shift gate-enable-check spare-check parity-netlist antenna-gds pin-purpose" \
    "flat-timing sram-window" bank-budgets clock-checks floorplan-figures power-ratio latency

# Both scan shifts in one make, since each reads the stages of both levels.
scan-shift: bank-scan top-scan

signoff-bank: eco-rtl
	signoff run signoff/am_bank.toml -j $(THREADS) --out $(BUILD)/signoff/am_bank

# The top's sign-off judges the functional ECO against the metal-only change's layout and the
# patched RTL. The ECO's starts, 8_metal_eco and 7_eco, are judged against rtl/
# by signoff-metal and signoff-base.
signoff-top: eco-rtl
	signoff run signoff/kempten_am_eco.toml -j $(THREADS) --out $(BUILD)/signoff/kempten_am

signoff-metal:
	signoff run signoff/kempten_am_metal.toml -j $(THREADS) --out $(BUILD)/signoff/kempten_am_metal

signoff-base:
	signoff run signoff/kempten_am.toml -j $(THREADS) --out $(BUILD)/signoff/kempten_am_base

signoff:
	@mkdir -p $(BUILD)/logs; rm -f $(BUILD)/logs/signoff_failed; \
	for phase in $(SIGNOFF_PHASES); do \
	    set -- $$phase; main=$$1; shift; \
	    for side in $$@; do \
	        echo "==== $$side (beside $$main, log $(BUILD)/logs/signoff_$$side.log)"; \
	        ( $(MAKE) --no-print-directory $$side THREADS=$(SIDE_THREADS) > $(BUILD)/logs/signoff_$$side.log 2>&1 \
	            || echo $$side >> $(BUILD)/logs/signoff_failed ) & \
	    done; \
	    echo "==== $$main"; \
	    $(MAKE) --no-print-directory $$main || echo $$main >> $(BUILD)/logs/signoff_failed; \
	    wait; \
	done; \
	echo "==== summary"; \
	for step in $(SIGNOFF_STEPS); do \
	    if grep -qx $$step $(BUILD)/logs/signoff_failed 2>/dev/null; then echo "FAIL  $$step"; else echo "ok    $$step"; fi; \
	done; \
	if [ -s $(BUILD)/logs/signoff_failed ]; then echo "make signoff: failed: $$(tr '\n' ' ' < $(BUILD)/logs/signoff_failed)"; exit 1; fi; \
	echo "make signoff: every step passed"

clean-bank:
	rm -rf $(BANK)

include flow/kempten_am/rules.mk
include flow/handoff/rules.mk

include scripts/checks.mk
include scripts/sram_window.mk
include tests/parity/parity.mk
include tests/tests.mk
