# HAND-OFF VIEWS
# Each level's views come from its final database: the bank's final stage and the top's ECO
# stage. Every Liberty view and SPEF is written in a session with its own corner alone.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SCRIPTS := flow/handoff/abstract.tcl flow/handoff/corner.tcl flow/common/view_constraints.tcl flow/handoff/constraints.tcl \
    flow/common/corner_rc.tcl
READBACK_SCRIPTS := flow/handoff/readback_views.tcl flow/handoff/readback_timing.tcl
READBACK_STA := sta -no_init -no_splash -exit

HANDOFF_BANK := $(HANDOFF)/am_bank
HANDOFF_TOP := $(HANDOFF)/kempten_am

# The small views that integration takes. They are committed under views/ by make
# commit-views, and the top's sign-off compares each rebuild with them.
HANDOFF_VIEWS := $(foreach level,am_bank kempten_am,$(HANDOFF)/$(level)/$(level).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib) \
    $(HANDOFF)/$(level)/$(level).func.sdc $(HANDOFF)/$(level)/$(level).shift.sdc)

.PHONY: handoff-views commit-views
handoff-views: $(HANDOFF_VIEWS)

commit-views: $(HANDOFF_VIEWS)
	for view in $^; do mkdir -p views/$$(basename $$(dirname $$view)); cp $$view views/$$(basename $$(dirname $$view))/; done

handoff: $(HANDOFF_BANK)/readback_views.txt $(HANDOFF_BANK)/readback_timing.txt $(HANDOFF_BANK)/am_bank.gds \
    $(HANDOFF_BANK)/am_bank.shift.sdc \
    $(HANDOFF_TOP)/readback_views.txt $(HANDOFF_TOP)/readback_timing.txt $(HANDOFF_TOP)/kempten_am.gds \
    $(HANDOFF_TOP)/kempten_am.shift.sdc

# AM_BANK
HANDOFF_BANK_ENV := $(BANK_ENV) LEVEL=am_bank ODB=$(BANK)/6_final.odb OUT=$(HANDOFF_BANK)

$(HANDOFF_BANK)/views.inputs: $(HANDOFF_SCRIPTS) $(BANK_COMMON) constraints/am_bank.shift.sdc $(BANK)/6_final.odb

$(HANDOFF_BANK)/am_bank.lef $(HANDOFF_BANK)/am_bank.v $(HANDOFF_BANK)/am_bank.pg.v &: $(HANDOFF_BANK)/views.inputs
	@mkdir -p $(HANDOFF_BANK)/logs
	$(HANDOFF_BANK_ENV) $(OPENROAD) -log $(HANDOFF_BANK)/logs/abstract.log flow/handoff/abstract.tcl

$(HANDOFF_BANK)/am_bank_%.lib $(HANDOFF_BANK)/am_bank_%.spef: $(HANDOFF_BANK)/views.inputs
	@mkdir -p $(HANDOFF_BANK)/logs
	$(HANDOFF_BANK_ENV) CORNERS=$* $(OPENROAD) -log $(HANDOFF_BANK)/logs/corner_$*.log flow/handoff/corner.tcl

$(HANDOFF_BANK)/am_bank.%.sdc: $(HANDOFF_BANK)/views.inputs $(HANDOFF_BANK)/am_bank_ss_100C_1v60.spef
	$(HANDOFF_BANK_ENV) MODE=$* SDC=constraints/am_bank.$*.sdc SPEF=$(HANDOFF_BANK)/am_bank_ss_100C_1v60.spef \
	    $(OPENROAD) -log $(HANDOFF_BANK)/logs/sdc_$*.log flow/handoff/constraints.tcl

$(HANDOFF_BANK)/gds.inputs: $(BANK)/6_final.gds

$(HANDOFF_BANK)/am_bank.gds: $(HANDOFF_BANK)/gds.inputs
	cp $(BANK)/6_final.gds $@

# The timing read-back is judged against the level's sign-off run at ss, which make signoff-bank
# and make signoff-top write.
$(HANDOFF_BANK)/readback.inputs: $(READBACK_SCRIPTS) $(HANDOFF_BANK)/am_bank.lef $(HANDOFF_BANK)/am_bank.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK)/am_bank_$(corner).lib) $(HANDOFF_BANK)/am_bank_ss_100C_1v60.spef \
    $(HANDOFF_BANK)/am_bank.func.sdc $(BUILD)/signoff/am_bank/report.json

$(HANDOFF_BANK)/readback_views.txt: $(HANDOFF_BANK)/readback.inputs
	LEVEL=am_bank VIEWS=$(HANDOFF_BANK) CORNERS="$(HANDOFF_CORNERS)" OBSTRUCTED_LAYERS="met1 met2 met3 met4" \
	    $(OPENROAD) -log $(HANDOFF_BANK)/logs/readback_views.log flow/handoff/readback_views.tcl

$(HANDOFF_BANK)/readback_timing.txt: $(HANDOFF_BANK)/readback.inputs
	LEVEL=am_bank VIEWS=$(HANDOFF_BANK) CORNERS=ss_100C_1v60 MACRO_LIBS= SPEF=$(HANDOFF_BANK)/am_bank_ss_100C_1v60.spef \
	    SIGNOFF_REPORT=$(BUILD)/signoff/am_bank/report.json $(READBACK_STA) flow/handoff/readback_timing.tcl > $(HANDOFF_BANK)/logs/readback_timing.log 2>&1; \
	    status=$$?; grep -v '^Warning' $(HANDOFF_BANK)/logs/readback_timing.log; exit $$status

# TOP
# The top's views hold the banks and SRAMs as macros with the same views that its flow read.
HANDOFF_TOP_ENV := $(TOP_ROUTE_ENV) LEVEL=kempten_am ODB=$(TOP_FINAL).odb OUT=$(HANDOFF_TOP)
HANDOFF_TOP_MACROS := $(SRAM_LEFS) $(SRAM_LIBS) $(TOP_BANK_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(BANK)/am_bank_$(corner).lib)

$(HANDOFF_TOP)/views.inputs: $(HANDOFF_SCRIPTS) $(TOP_COMMON) constraints/kempten_am.shift.sdc $(HANDOFF_TOP_MACROS) \
    $(TOP_FINAL).odb

$(HANDOFF_TOP)/kempten_am.lef $(HANDOFF_TOP)/kempten_am.v $(HANDOFF_TOP)/kempten_am.pg.v &: $(HANDOFF_TOP)/views.inputs
	@mkdir -p $(HANDOFF_TOP)/logs
	$(HANDOFF_TOP_ENV) $(OPENROAD) -log $(HANDOFF_TOP)/logs/abstract.log flow/handoff/abstract.tcl

$(HANDOFF_TOP)/kempten_am_%.lib $(HANDOFF_TOP)/kempten_am_%.spef: $(HANDOFF_TOP)/views.inputs
	@mkdir -p $(HANDOFF_TOP)/logs
	$(HANDOFF_TOP_ENV) CORNERS=$* MACRO_LIBS="$(SRAM_LIBS) $(BANK)/am_bank_$*.lib" \
	    $(OPENROAD) -log $(HANDOFF_TOP)/logs/corner_$*.log flow/handoff/corner.tcl

$(HANDOFF_TOP)/kempten_am.%.sdc: $(HANDOFF_TOP)/views.inputs $(HANDOFF_TOP)/kempten_am_ss_100C_1v60.spef
	$(HANDOFF_TOP_ENV) CORNERS=ss_100C_1v60 MACRO_LIBS="$(SRAM_LIBS) $(BANK)/am_bank_ss_100C_1v60.lib" MODE=$* \
	    SDC=constraints/kempten_am.$*.sdc SPEF=$(HANDOFF_TOP)/kempten_am_ss_100C_1v60.spef \
	    $(OPENROAD) -log $(HANDOFF_TOP)/logs/sdc_$*.log flow/handoff/constraints.tcl

$(HANDOFF_TOP)/gds.inputs: $(TOP_FINAL).gds

$(HANDOFF_TOP)/kempten_am.gds: $(HANDOFF_TOP)/gds.inputs
	cp $(TOP_FINAL).gds $@

$(HANDOFF_TOP)/readback.inputs: $(READBACK_SCRIPTS) $(HANDOFF_TOP)/kempten_am.lef $(HANDOFF_TOP)/kempten_am.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/kempten_am_$(corner).lib) $(HANDOFF_TOP)/kempten_am_ss_100C_1v60.spef \
    $(HANDOFF_TOP)/kempten_am.func.sdc $(HANDOFF_TOP_MACROS) $(BUILD)/signoff/kempten_am/report.json

$(HANDOFF_TOP)/readback_views.txt: $(HANDOFF_TOP)/readback.inputs
	LEVEL=kempten_am VIEWS=$(HANDOFF_TOP) CORNERS="$(HANDOFF_CORNERS)" OBSTRUCTED_LAYERS="met1 met2 met3 met4 met5" \
	    $(OPENROAD) -log $(HANDOFF_TOP)/logs/readback_views.log flow/handoff/readback_views.tcl

$(HANDOFF_TOP)/readback_timing.txt: $(HANDOFF_TOP)/readback.inputs
	LEVEL=kempten_am VIEWS=$(HANDOFF_TOP) CORNERS=ss_100C_1v60 \
	    MACRO_LIBS="$(SRAM_LIBS) $(BANK)/am_bank_%CORNER%.lib" SPEF=$(HANDOFF_TOP)/kempten_am_ss_100C_1v60.spef \
	    SIGNOFF_REPORT=$(BUILD)/signoff/kempten_am/report.json $(READBACK_STA) flow/handoff/readback_timing.tcl > $(HANDOFF_TOP)/logs/readback_timing.log 2>&1; \
	    status=$$?; grep -v '^Warning' $(HANDOFF_TOP)/logs/readback_timing.log; exit $$status
