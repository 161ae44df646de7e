# SRAM READ WINDOW
# Every SRAM clock pin against the registers that take its dout, at ss and ff. The inputs are the
# flat views that checks.mk chose. They are not prerequisites, so the check never starts the flow,
# and a missing one fails.
SRAM_WINDOW_TOP_NETLIST ?= $(FLAT_TOP_NETLIST)
SRAM_WINDOW_BANK_NETLIST ?= $(FLAT_BANK_NETLIST)
SRAM_WINDOW_SPEF ?= $(FLAT_SPEF)
SRAM_WINDOW_OUT := $(CHECKS)/sram_window

SRAM_WINDOW_ARGS = --top-netlist $(SRAM_WINDOW_TOP_NETLIST) --bank-netlist $(SRAM_WINDOW_BANK_NETLIST) \
    --spef '$(SRAM_WINDOW_SPEF)' --out $(SRAM_WINDOW_OUT) --jobs $(THREADS)

.PHONY: sram-window

sram-window:
	@mkdir -p $(SRAM_WINDOW_OUT)
	rm -f $(SRAM_WINDOW_OUT)/sram_window_*.tsv
	python3 scripts/sram_window.py $(SRAM_WINDOW_ARGS) run
	python3 scripts/sram_window.py $(SRAM_WINDOW_ARGS) judge > $(SRAM_WINDOW_OUT)/report.txt; \
	    status=$$?; cat $(SRAM_WINDOW_OUT)/report.txt; exit $$status
