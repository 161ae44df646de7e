# PROJECT CHECKS
CHECKS := $(BUILD)/checks
FLAT := $(BUILD)/flat
FLAT_STAGE ?= final
CORNER_NAMES := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80

.PHONY: flat-views flat-timing bank-budgets clock-checks bus-slack floorplan-figures power-ratio latency check-selftest project-checks

# VIEWS FOR FLAT TIMING
# Signoff's own output is used when both levels have it; otherwise the flow's final databases are
# written out and extracted here. FLAT_STAGE=3_place gives a trial on placed netlists, without
# parasitics, which always fails.
ifeq ($(FLAT_STAGE),final)
ifneq ($(and $(wildcard $(BUILD)/signoff/kempten_am/layout/final.v),$(wildcard $(BUILD)/signoff/am_bank/layout/final.v)),)
FLAT_TOP_NETLIST := $(BUILD)/signoff/kempten_am/layout/final.v
FLAT_BANK_NETLIST := $(BUILD)/signoff/am_bank/layout/final.v
FLAT_SPEF := $(BUILD)/signoff/{level}/parasitics/{corner}.spef
else
FLAT_TOP_NETLIST := $(FLAT)/kempten_am.v
FLAT_BANK_NETLIST := $(FLAT)/am_bank.v
FLAT_SPEF := $(FLAT)/{level}_{corner}.spef
endif
FLAT_RUN := $(CHECKS)/flat
else
FLAT_TOP_NETLIST := $(CHECKS)/views_$(FLAT_STAGE)/kempten_am.v
FLAT_BANK_NETLIST := $(CHECKS)/views_$(FLAT_STAGE)/am_bank.v
FLAT_SPEF := none
FLAT_RUN := $(CHECKS)/flat_$(FLAT_STAGE)
endif

flat-views: $(FLAT)/kempten_am.v $(FLAT)/am_bank.v

# The top's final database is its ECO stage.
$(FLAT)/kempten_am.v: $(TOP_FINAL).odb scripts/flat_views.tcl
	@mkdir -p $(@D)
	LEVEL=kempten_am ODB=$< OUT=$(@D) THREADS=$(THREADS) $(OPENROAD) -log $(@D)/kempten_am.log scripts/flat_views.tcl

$(FLAT)/%.v: $(BUILD)/%/6_final.odb scripts/flat_views.tcl
	@mkdir -p $(@D)
	LEVEL=$* ODB=$< OUT=$(@D) THREADS=$(THREADS) $(OPENROAD) -log $(@D)/$*.log scripts/flat_views.tcl

$(CHECKS)/views_$(FLAT_STAGE)/%.v: $(BUILD)/%/$(FLAT_STAGE).odb scripts/flat_views.tcl
	@mkdir -p $(@D)
	LEVEL=$* ODB=$< OUT=$(@D) THREADS=$(THREADS) $(OPENROAD) -log $(@D)/$*.log scripts/flat_views.tcl

# FLAT TIMING
# Six sta sessions (two of the bank alone, four flat) run side by side, one thread each.
FLAT_ARGS = --top-netlist $(FLAT_TOP_NETLIST) --bank-netlist $(FLAT_BANK_NETLIST) --spef '$(FLAT_SPEF)' \
    --out $(FLAT_RUN) --jobs $(THREADS)

$(FLAT_RUN)/sessions.done: $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) scripts/flat_timing.py \
    scripts/flat_common.tcl scripts/flat_reference.tcl scripts/flat_timing.tcl scripts/bank_alone.tcl \
    constraints/kempten_am.func.sdc constraints/kempten_am.shift.sdc constraints/am_bank.func.sdc
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/flat_timing.py $(FLAT_ARGS) run
	touch $@

flat-timing: $(FLAT_RUN)/sessions.done
	python3 scripts/flat_timing.py $(FLAT_ARGS) judge

bank-budgets: $(FLAT_RUN)/sessions.done
	python3 scripts/bank_budgets.py --flat $(FLAT_RUN)

clock-checks: $(FLAT_RUN)/sessions.done
	python3 scripts/clock_checks.py --flat $(FLAT_RUN)

# Worst flat slack through each bus's bank pins, for the bus plan
bus-slack: $(FLAT_RUN)/sessions.done
	python3 scripts/bus_slack.py --flat $(FLAT_RUN)

# FLOORPLAN
FLOORPLAN_TOP_ODB ?= $(TOP)/3_place.odb
# The bank's outline is judged at placement (Sizing, Bank outline, in the plan).
FLOORPLAN_BANK_ODB ?= $(BANK)/3_place.odb
FLOORPLAN_BANK_ROUTED_ODB ?= $(wildcard $(BANK)/6_final.odb)

floorplan-figures:
	TOP_ODB=$(or $(FLOORPLAN_TOP_ODB),$(TOP)/3_place.odb) BANK_ODB=$(FLOORPLAN_BANK_ODB) \
	    BANK_ROUTED_ODB=$(FLOORPLAN_BANK_ROUTED_ODB) $(OPENROAD) scripts/floorplan_figures.tcl

# RTL BENCH RUNS
# The bench's idle and workload runs on the patched RTL give the latency table and the windows
# for power.
BENCH_FILES := $(wildcard tb/kempten_am_model_pkg.sv tb/kempten_am_bench_pkg.sv) $(shell jq -r '.bench.files[]' design.json)
SRAM_MODELS := $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/verilog/$(name).v)
BENCH_SOURCES := $(ECO_RTL_FILES) $(SRAM_MODELS) scripts/clock_gate_models.v $(BENCH_FILES)

$(CHECKS)/bench/obj/Vkempten_am_tb: $(BENCH_SOURCES)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -O1 -Wno-fatal -Wno-lint -Wno-style --top-module kempten_am_tb \
	    -Mdir $(@D) $(BENCH_SOURCES) > $(CHECKS)/bench/build.log 2>&1

$(CHECKS)/bench/%.log: $(CHECKS)/bench/obj/Vkempten_am_tb
	$< +test=$* +period_ns=12.475 > $@.new 2>&1
	mv $@.new $@

latency: $(CHECKS)/bench/workload.log
	python3 scripts/latency.py $<

# GATE-LEVEL ACTIVITY AND POWER
# Cell models come from the typical Liberty. Yosys skips the clock gates, whose Liberty has no
# function on GCLK, so they get models of their own.
POWER := $(CHECKS)/power
POWER_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
POWER_SIMULATOR := $(POWER)/obj/Vpower_activity

$(POWER)/cells.v: scripts/clock_gate_models.v
	@mkdir -p $(@D)
	$(YOSYS) -p "read_liberty -ignore_miss_func $(POWER_LIB); write_verilog -noattr $@"

# The activity is written as SAIF, since a VCD of the workload window runs to gigabytes.
# Without --trace-underscore the synthesized nets (_01390_) would get no activity.
$(POWER_SIMULATOR): $(POWER)/cells.v $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) scripts/power_activity.sv \
    scripts/power_activity.vlt $(BENCH_FILES)
	verilator --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore -j $(THREADS) -O1 -Wno-fatal -Wno-lint -Wno-style --top-module power_activity \
	    -Mdir $(@D) scripts/power_activity.vlt $(POWER)/cells.v scripts/clock_gate_models.v $(SRAM_MODELS) \
	    $(FLAT_BANK_NETLIST) $(FLAT_TOP_NETLIST) $(BENCH_FILES) scripts/power_activity.sv > $(POWER)/build.log 2>&1

# POWER_ACTIVITY names a folder with the SAIF files of an earlier run, already cut to their windows,
# which are measured again without simulating.
POWER_ACTIVITY ?=
POWER_ARGS = $(if $(POWER_ACTIVITY),--activity $(POWER_ACTIVITY),--simulator $(POWER_SIMULATOR)) \
    --bench-logs $(CHECKS)/bench --top-netlist $(FLAT_TOP_NETLIST) --bank-netlist $(FLAT_BANK_NETLIST) \
    --spef '$(subst {corner},tt_025C_1v80,$(FLAT_SPEF))' --out $(POWER)

# The simulator is built only once the final netlists exist, so that the script can say what is missing.
power-ratio: $(CHECKS)/bench/idle.log $(CHECKS)/bench/workload.log \
    $(if $(POWER_ACTIVITY),,$(if $(and $(wildcard $(FLAT_TOP_NETLIST)),$(wildcard $(FLAT_BANK_NETLIST))),$(POWER_SIMULATOR)))
	python3 scripts/power_ratio.py $(POWER_ARGS) run
	python3 scripts/power_ratio.py $(POWER_ARGS) judge

# SELF-TEST
# Every check is fed one bad input and must fail on it.
check-selftest:
	python3 scripts/check_selftest.py --out $(CHECKS)/selftest

project-checks: flat-timing bank-budgets clock-checks floorplan-figures power-ratio latency

# CLOCK-GATE ENABLES
# Every term of a gate's enable must come from a register of the gate's clock. The netlists
# are not prerequisites, so the check never starts the flow, and a missing one fails.
GATE_TOP_NETLIST ?= $(TOP_FINAL).v
GATE_BANK_NETLIST ?= $(BANK)/6_final.v

.PHONY: gate-enable-check gate-enable-selftest

gate-enable-check:
	@mkdir -p $(CHECKS)/gate_enable
	python3 scripts/gate_enable_check.py --top $(GATE_TOP_NETLIST) --bank $(GATE_BANK_NETLIST) \
	    --work $(CHECKS)/gate_enable > $(CHECKS)/gate_enable/report.txt; \
	    status=$$?; cat $(CHECKS)/gate_enable/report.txt; exit $$status

gate-enable-selftest:
	python3 scripts/gate_enable_check.py --top tests/gate_enable/good.v --work $(CHECKS)/gate_enable_good
	python3 scripts/gate_enable_check.py --top tests/gate_enable/bad_top.v --bank tests/gate_enable/bad_part.v \
	    --work $(CHECKS)/gate_enable_bad; test $$? -eq 1

# SPARE CELLS
# Every group's kinds and place on each level's final database, against the plan's counts,
# share and distance. The databases are not prerequisites, so the check never starts the flow,
# and a missing one fails. Both levels run even when the first fails.
SPARE_SHARE := SHARE_MIN=1.0 SHARE_MAX=2.5
# The metal-only change writes the spares that it uses beside its database.
TOP_USED_SPARES ?= $(TOP_FINAL).spares

.PHONY: spare-check spare-selftest content-sum-selftest

spare-check:
	@status=0; \
	ODB=$(BANK)/6_final.odb LEVEL=am_bank MIN_GROUPS=16 DISTANCE=150 $(SPARE_SHARE) $(OPENROAD) scripts/spare_check.tcl || status=1; \
	ODB=$(TOP_FINAL).odb USED=$(TOP_USED_SPARES) LEVEL=kempten_am MIN_GROUPS=18 DISTANCE=400 $(SPARE_SHARE) $(OPENROAD) scripts/spare_check.tcl || status=1; \
	exit $$status

# The globally placed bank must fail as it is, pass with its groups inserted and fixed, and fail
# again with one input untied or one kind removed. A spare wired into the logic must fail unless
# it is listed as used, and a listed spare that is still tied or is not a spare must fail.
spare-selftest:
	tests/spares/selftest.sh $(BANK)/3_1_global_place.odb $(CHECKS)/spare_selftest

# The content sums of the stage hashes, on small streams written by KLayout's Python module
content-sum-selftest:
	$(or $(PYTHON_EXE),python3) tests/content_sum/selftest.py --out $(CHECKS)/content_sum

# GDS ANTENNAS
# The kit's antenna rule measured on the streamed layouts, with the transistors and metal inside
# the SRAMs and bank instances, which the router's own check does not see. The top runs as drawn
# and again with the pin purpose merged into the metal: release 2.3 streamed the bank's block pins
# on the pin purpose alone, and the second run reads what the top would be with them drawn. Since
# the bank is streamed with the kit's layer map both runs read the same metal, and make pin-purpose
# checks that every pin lies on it. The layouts are not prerequisites, so the check never starts the flow,
# and a missing one fails. Every run goes ahead when an earlier one fails.
ANTENNA_PYTHON := $(or $(PYTHON_EXE),python3)
ANTENNA_CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.lef
ANTENNA_GDS := $(CHECKS)/antenna_gds
ANTENNA_BANK_ARGS = --gds $(BANK)/6_final.gds --top am_bank --def $(BANK)/6_final.def --lef $(ANTENNA_CELL_LEF)
ANTENNA_TOP_ARGS = --gds $(TOP_FINAL).gds --top kempten_am --def $(TOP_FINAL).def --def $(BANK)/6_final.def \
    $(foreach lef,$(ANTENNA_CELL_LEF) $(SRAM_LEFS) $(TOP_BANK_LEF),--lef $(lef))
ANTENNA_RUNS = "am_bank $(ANTENNA_BANK_ARGS)" "kempten_am $(ANTENNA_TOP_ARGS)" \
    "kempten_am_pins $(ANTENNA_TOP_ARGS) --pin-purpose"

.PHONY: antenna-gds antenna-gds-selftest

antenna-gds:
	@mkdir -p $(ANTENNA_GDS); status=0; \
	for run in $(ANTENNA_RUNS); do \
	    set -- $$run; name=$$1; shift; \
	    $(ANTENNA_PYTHON) scripts/antenna_gds.py "$$@" --threads $(THREADS) --out $(ANTENNA_GDS)/$$name.tsv \
	        > $(ANTENNA_GDS)/$$name.log 2>&1; \
	    code=$$?; \
	    case $$code in 0) verdict=PASS;; 1) verdict=FAIL;; *) verdict="FAIL (exit $$code)";; esac; \
	    echo "ANTENNA GDS $$name $$verdict: $$(tail -n 1 $(ANTENNA_GDS)/$$name.log)"; \
	    [ $$code -eq 0 ] || status=1; \
	done; \
	exit $$status

# The kit's cells are placed and wired at run time into a gate on a long met3 wire, which must
# fail, and two repairs of it, which must pass. A missing input must end the check with exit 2.
ANTENNA_SELFTEST := $(CHECKS)/antenna_gds_selftest
ANTENNA_CASE = $(ANTENNA_PYTHON) scripts/antenna_gds.py --top long_wire --lef $(ANTENNA_CELL_LEF) --threads $(THREADS) \
    --gds $(ANTENNA_SELFTEST)/$(1).gds --def $(ANTENNA_SELFTEST)/$(1).def --out $(ANTENNA_SELFTEST)/$(2).tsv

antenna-gds-selftest:
	$(ANTENNA_PYTHON) tests/antenna_gds/write_layouts.py --platform $(PLATFORM) \
	    --layer-map $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map --out $(ANTENNA_SELFTEST)
	$(call ANTENNA_CASE,bad,bad); test $$? -eq 1
	grep -qP '^met3\t.*\tlong\trcv/A\t' $(ANTENNA_SELFTEST)/bad.tsv
	$(call ANTENNA_CASE,bad,bad_pins) --pin-purpose; test $$? -eq 1
	$(call ANTENNA_CASE,hop,hop)
	$(call ANTENNA_CASE,diode,diode)
	$(call ANTENNA_CASE,missing,missing) > $(ANTENNA_SELFTEST)/missing.log 2>&1; test $$? -eq 2
	grep -q '^ERROR: .*/missing.def: no such file' $(ANTENNA_SELFTEST)/missing.log
	@echo "ANTENNA GDS SELFTEST PASS"

# PIN PURPOSES ON DRAWN METAL
# The pin purpose of a metal is not a mask layer: a pin shape that no drawn metal covers is not
# made, and a wire that ends on it is open. The kit's deck flags every pin or label shape off its
# layer's drawing purpose, on both final layouts, their cells and macros included. The layouts are
# not prerequisites, so the check never starts the flow, and a missing one fails. Both run even
# when the first fails.
PIN_PURPOSE_DECK := $(PDK_ROOT)/sky130A/libs.tech/klayout/drc/pin_label_purposes_overlapping_drawing.rb.drc
PIN_PURPOSE := $(CHECKS)/pin_purpose
PIN_PURPOSE_RUNS = "am_bank $(BANK)/6_final.gds" "kempten_am $(TOP_FINAL).gds"
PIN_PURPOSE_CASE = $(ANTENNA_PYTHON) scripts/pin_purpose.py --deck $(PIN_PURPOSE_DECK) --threads $(THREADS)

.PHONY: pin-purpose pin-purpose-selftest

pin-purpose:
	@mkdir -p $(PIN_PURPOSE); status=0; \
	for run in $(PIN_PURPOSE_RUNS); do \
	    set -- $$run; \
	    $(PIN_PURPOSE_CASE) --top $$1 --gds $$2 --report $(PIN_PURPOSE)/$$1.lyrdb > $(PIN_PURPOSE)/$$1.log 2>&1; \
	    code=$$?; \
	    case $$code in 0) verdict=PASS;; 1) verdict=FAIL;; *) verdict="FAIL (exit $$code)";; esac; \
	    echo "PIN PURPOSE $$1 $$verdict: $$(tail -n 1 $(PIN_PURPOSE)/$$1.log)"; \
	    [ $$code -eq 0 ] || status=1; \
	done; \
	exit $$status

# A pin on the pin purpose alone must fail, the same pin drawn must pass, and a missing layout
# must end the check with exit 2.
PIN_PURPOSE_SELFTEST := $(CHECKS)/pin_purpose_selftest

pin-purpose-selftest:
	$(ANTENNA_PYTHON) tests/pin_purpose/write_layouts.py --out $(PIN_PURPOSE_SELFTEST)
	$(PIN_PURPOSE_CASE) --top pin_case --gds $(PIN_PURPOSE_SELFTEST)/bad.gds --report $(PIN_PURPOSE_SELFTEST)/bad.lyrdb \
	    > $(PIN_PURPOSE_SELFTEST)/bad.log; test $$? -eq 1
	grep -qx 'flagged: 1 shapes, 69/16: met2, pin/label not-over drawing:69/20' $(PIN_PURPOSE_SELFTEST)/bad.log
	$(PIN_PURPOSE_CASE) --top pin_case --gds $(PIN_PURPOSE_SELFTEST)/good.gds --report $(PIN_PURPOSE_SELFTEST)/good.lyrdb \
	    > $(PIN_PURPOSE_SELFTEST)/good.log
	$(PIN_PURPOSE_CASE) --top pin_case --gds $(PIN_PURPOSE_SELFTEST)/missing.gds --report $(PIN_PURPOSE_SELFTEST)/missing.lyrdb \
	    > $(PIN_PURPOSE_SELFTEST)/missing.log; test $$? -eq 2
	grep -q '^ERROR: .*/missing.gds: no such file' $(PIN_PURPOSE_SELFTEST)/missing.log
	@echo "PIN PURPOSE SELFTEST PASS"
