# BAD-PARITY RETURNS
PARITY_OUT ?= $(BUILD)/checks/parity
PARITY_LINES := '^(configuration|hit gate|case|PARITY)'

.PHONY: parity parity-selftest parity-netlist

# RTL
# The RTL drives road_out by several continuous assignments, which Icarus cannot force, so this
# run uses Verilator as the bench does.
PARITY_RTL := $(PARITY_OUT)/rtl
PARITY_SOURCES := tests/parity/parity_tb.sv $(ECO_RTL_FILES) scripts/clock_gate_models.v $(SRAM_MODELS)

$(PARITY_RTL)/obj/Vparity_tb: $(PARITY_SOURCES) tests/parity/rtl/returns.svh
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -O1 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module parity_tb -Itests/parity/rtl -Mdir $(@D) $(PARITY_SOURCES) > $(PARITY_RTL)/build.log 2>&1 \
	    || { tail -20 $(PARITY_RTL)/build.log; exit 1; }

parity: $(PARITY_RTL)/obj/Vparity_tb
	$< > $(PARITY_RTL)/parity.log 2>&1 || true
	grep -E $(PARITY_LINES) $(PARITY_RTL)/parity.log
	grep -q '^PARITY PASS' $(PARITY_RTL)/parity.log

# SELF-TEST
# One run expects a PARITY_ERRORS count one too high, the other forces even parity. Both must fail.
parity-selftest: $(PARITY_RTL)/obj/Vparity_tb
	for mode in count even; do \
	    $< +selftest=$$mode > $(PARITY_RTL)/selftest_$$mode.log 2>&1; \
	    grep -m 3 -E '^PARITY' $(PARITY_RTL)/selftest_$$mode.log; \
	    if grep -q '^PARITY PASS' $(PARITY_RTL)/selftest_$$mode.log \
	        || ! grep -q '^PARITY FAIL' $(PARITY_RTL)/selftest_$$mode.log; then \
	        echo "PARITY SELFTEST FAIL +selftest=$$mode passed"; exit 1; \
	    fi; \
	done
	@echo "PARITY SELFTEST PASS"

# FINAL NETLISTS
# Verilator keeps a released net at its forced value until the net's driver changes, so the
# netlists run on Icarus. The netlists are not prerequisites, so the run never starts the flow,
# and a missing one fails.
PARITY_TOP_NETLIST ?= $(TOP_FINAL).v
PARITY_BANK_NETLIST ?= $(BANK)/6_final.v
PARITY_NETLIST := $(PARITY_OUT)/netlist
PARITY_SRAM_MODELS := $(foreach name,$(SRAM_NAMES),$(PARITY_NETLIST)/sram/$(name).v)

# Icarus rejects the kit's SRAM models, which read mem before declaring it.
$(PARITY_NETLIST)/sram/%.v: $(SRAM_VIEWS)/verilog/%.v
	@mkdir -p $(@D)
	declaration=$$(grep -E '^reg .* mem \[0:RAM_DEPTH-1\];' $<) && \
	    grep -vF "$$declaration" $< | sed "s/^  reg  csb0_reg;/  $$declaration\n  reg  csb0_reg;/" > $@

# Cell models come from the typical Liberty, as in the power run, with every cell register
# starting at zero. From an unknown start, the flops behind the candidate's group gate, whose
# enable holds itself, stay unknown after reset. Fill and tap cells get empty modules.
parity-netlist: $(PARITY_SRAM_MODELS)
	@for file in $(PARITY_TOP_NETLIST) $(PARITY_BANK_NETLIST); do \
	    if [ ! -s $$file ]; then echo "PARITY FAIL missing $$file"; exit 1; fi; \
	done
	$(YOSYS) -p "read_liberty -ignore_miss_func $(POWER_LIB); write_verilog -noattr $(PARITY_NETLIST)/liberty_cells.v"
	sed -E "s/^  reg (IQ|_0_|_00_);/  reg \1 = 1'b0;/" $(PARITY_NETLIST)/liberty_cells.v > $(PARITY_NETLIST)/cells.v
	tests/parity/physical_cells.sh $(PARITY_NETLIST)/cells.v $(PARITY_TOP_NETLIST) $(PARITY_BANK_NETLIST) \
	    > $(PARITY_NETLIST)/stubs.v
	tests/parity/return_pins.sh $(PARITY_TOP_NETLIST) > $(PARITY_NETLIST)/returns.svh
	iverilog -g2012 -I$(PARITY_NETLIST) -s parity_tb -o $(PARITY_NETLIST)/parity.vvp tests/parity/parity_tb.sv \
	    $(PARITY_NETLIST)/cells.v $(PARITY_NETLIST)/stubs.v scripts/clock_gate_models.v $(PARITY_SRAM_MODELS) \
	    $(PARITY_BANK_NETLIST) $(PARITY_TOP_NETLIST) > $(PARITY_NETLIST)/build.log 2>&1 \
	    || { grep -v 'procedural continuous' $(PARITY_NETLIST)/build.log | tail -20; exit 1; }
	vvp -n $(PARITY_NETLIST)/parity.vvp > $(PARITY_NETLIST)/parity.log 2>&1 || true
	grep -E $(PARITY_LINES) $(PARITY_NETLIST)/parity.log
	grep -q '^PARITY PASS' $(PARITY_NETLIST)/parity.log
