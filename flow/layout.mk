# layout stages
LIBRARY_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CORNER_LIBS := $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(LIBRARY_DIR)/sky130_fd_sc_hd__$(corner).lib)
RC_FILES := $(PLATFORM)/setRC.tcl $(PLATFORM)/rcx_patterns.rules
STAGE_INPUTS := flow/settings.tcl $(FUNC_SDC) constraints/shift.sdc $(RC_FILES) $(CORNER_LIBS) $(VIEW_LIBS) tools/tools.mk $(LAYOUT_HOOKS)

# GDS merge
PYTHON_EXE ?= python3
KLAYOUT_VERSION := $(shell $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)' 2>/dev/null)
KLAYOUT_TECH := $(PLATFORM)/sky130hd.lyt
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# clock report limits, in ns: empty keeps the script's own
CLOCK_INSERTION_NS ?=
CLOCK_SKEW_NS ?=

.PHONY: cts route final gds clock-report

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final.def
gds: $(BUILD)/final.gds

$(BUILD)/cts.stamp: FORCE $(BUILD)/placed.def
	$(call stamp,$(BUILD)/placed.odb flow/cts.tcl $(STAGE_INPUTS),$(LAYOUT_VERSION))

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(LAYOUT) -log $(BUILD)/cts.log flow/cts.tcl > /dev/null || { tail -20 $(BUILD)/cts.log; exit 1; }
	@grep -E '^cts: (func|shift)_' $(BUILD)/cts.log

$(BUILD)/route.stamp: FORCE $(BUILD)/cts.odb
	$(call stamp,$(BUILD)/cts.odb flow/route.tcl $(STAGE_INPUTS),$(LAYOUT_VERSION))

$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(LAYOUT) -log $(BUILD)/route.log flow/route.tcl > /dev/null || { tail -20 $(BUILD)/route.log; exit 1; }
	@grep -E '^route: [0-9]+ antenna' $(BUILD)/route.log | tail -1

$(BUILD)/final.stamp: FORCE $(BUILD)/route.odb
	$(call stamp,$(BUILD)/route.odb flow/finish.tcl $(STAGE_INPUTS),$(LAYOUT_VERSION))

$(BUILD)/final.def: $(BUILD)/final.stamp
	$(LAYOUT) -log $(BUILD)/final.log flow/finish.tcl > /dev/null || { tail -20 $(BUILD)/final.log; exit 1; }
	@grep -E '^finish: ' $(BUILD)/final.log

$(BUILD)/gds.stamp: FORCE $(BUILD)/final.def
	$(call stamp,$(BUILD)/final.def flow/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEF) $(VIEW_LEFS) $(CELL_GDS) $(SRAM_GDS),$(KLAYOUT_VERSION))

$(BUILD)/final.gds: $(BUILD)/gds.stamp
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final.def --tech $(KLAYOUT_TECH) \
	$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(VIEW_LEFS),--lef $(lef)) \
	$(foreach gds,$(CELL_GDS) $(SRAM_GDS),--gds $(gds)) \
	--top $(TOP) --output $@

# insertion delay and skew of every clock, at each corner and mode
clock-report: $(BUILD)/final.def
	CLOCK_INSERTION_NS="$(CLOCK_INSERTION_NS)" CLOCK_SKEW_NS="$(CLOCK_SKEW_NS)" \
	$(LAYOUT) -log $(BUILD)/clock_report.log scripts/clock_report.tcl > /dev/null || \
	{ cat $(BUILD)/clock_report.txt 2>/dev/null; grep -E '^(clock_report|Error)' $(BUILD)/clock_report.log; exit 1; }
	@cat $(BUILD)/clock_report.txt
	@grep -E '^clock_report' $(BUILD)/clock_report.log
