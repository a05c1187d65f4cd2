# layout stages
LIBRARY_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CORNER_LIBS := $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(LIBRARY_DIR)/sky130_fd_sc_hd__$(corner).lib)
RC_FILES := $(PLATFORM)/setRC.tcl $(PLATFORM)/rcx_patterns.rules
STAGE_INPUTS := flow/settings.tcl flow/scenes.tcl $(FUNC_SDC) constraints/shift.sdc constraints/capture.sdc $(RC_FILES) $(CORNER_LIBS) $(VIEW_LIBS) tools/tools.mk $(LAYOUT_HOOKS)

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

# hand-off views: abstract, a timing model for each corner, routed netlist, parasitics, constraints and the PHY view
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODEL_STAMPS := $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/handoff_$(corner).stamp)
# the constraints source the sign-off SDC procedures, whose port budgets follow the routed trees
SDC_PROCEDURES := /opt/signoff/sdc.tcl
# each copy as NAME:SOURCE
HANDOFF_COPIES := srch.gds:$(BUILD)/final.gds srch.v:$(BUILD)/final.v srch.spef:$(BUILD)/final.spef \
	srch_func.sdc:$(FUNC_SDC) srch_shift.sdc:constraints/shift.sdc link_phy.lib:views/link_phy.lib
copy_name = $(firstword $(subst :, ,$(1)))
copy_source = $(lastword $(subst :, ,$(1)))
HANDOFF_FILES := $(HANDOFF)/srch.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/srch_$(corner).lib) \
	$(foreach copy,$(HANDOFF_COPIES),$(HANDOFF)/$(call copy_name,$(copy))) $(HANDOFF)/README.rst

.PHONY: views

views: $(HANDOFF_FILES)
	@cd $(HANDOFF) && ls -l $(notdir $(HANDOFF_FILES))

$(BUILD)/handoff_lef.stamp: FORCE $(BUILD)/final.def
	$(call stamp,$(BUILD)/final.odb flow/views.tcl flow/settings.tcl tools/tools.mk $(LAYOUT_HOOKS),$(LAYOUT_VERSION))

$(HANDOFF)/srch.lef: $(BUILD)/handoff_lef.stamp
	VIEW_CORNER= HANDOFF_DIR=$(HANDOFF) $(LAYOUT) -log $(BUILD)/handoff_lef.log flow/views.tcl > /dev/null || \
	{ tail -20 $(BUILD)/handoff_lef.log; exit 1; }

# one session for each corner
$(HANDOFF_MODEL_STAMPS): $(BUILD)/handoff_%.stamp: FORCE $(BUILD)/final.def
	$(call stamp,$(BUILD)/final.odb $(BUILD)/final.spef flow/views.tcl flow/settings.tcl $(FUNC_SDC) $(SDC_PROCEDURES) \
	$(LIBRARY_DIR)/sky130_fd_sc_hd__$*.lib $(VIEW_LIBS) tools/tools.mk $(LAYOUT_HOOKS),$(LAYOUT_VERSION))

$(HANDOFF)/srch_%.lib: $(BUILD)/handoff_%.stamp
	VIEW_CORNER=$* HANDOFF_DIR=$(HANDOFF) $(LAYOUT) -log $(BUILD)/handoff_$*.log flow/views.tcl > /dev/null || \
	{ tail -20 $(BUILD)/handoff_$*.log; exit 1; }

# copies; the parasitics come with the routed DEF
$(BUILD)/final.spef: $(BUILD)/final.def

define handoff_copy
$(BUILD)/handoff_$(1).stamp: FORCE $(2)
	$$(call stamp,$(2),)

$(HANDOFF)/$(1): $(BUILD)/handoff_$(1).stamp
	@mkdir -p $$(@D)
	cp $(2) $$@
endef
$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(call copy_name,$(copy)),$(call copy_source,$(copy)))))

define HANDOFF_README
Hand-off views of srch
======================

The views describe the routed block ``srch`` on sky130hd, all taken from one layout.

=========================  ==================================================================
File                       Content
=========================  ==================================================================
``srch.gds``               layout with the cells and SRAMs merged
``srch.lef``               abstract with pins, supply pins VPWR and VGND, and obstructions
``srch_ss_100C_1v60.lib``  timing model at the slow corner
``srch_tt_025C_1v80.lib``  timing model at the typical corner
``srch_ff_n40C_1v95.lib``  timing model at the fast corner
``srch.v``                 routed netlist, without taps, fill and antenna diodes
``srch.spef``              extracted parasitics, one RC set
``srch_func.sdc``          functional constraints
``srch_shift.sdc``         scan-shift constraints
``link_phy.lib``           timing view of the link PHY outputs that drive the lanes
=========================  ==================================================================

Timing models
-------------

Each model was written in a session of its own corner from the functional constraints, on the one set of
extracted parasitics with the clock trees propagated. The set_driving_cell lines were left out, since a driving
cell would be counted into every arc. The models carry no derates. The SRAMs have a typical view only (TT, 1.8 V,
25 C), which every corner reads, but no path from or to a port passes through an SRAM. Early times stand in the
timing groups that carry an sdf_cond.

Constraints
-----------

Both SDC files source ``/opt/signoff/sdc.tcl``, whose ``at_mean_arrival`` gives each port budget against the mean
clock arrival at the registers of the layout. Set ``::clock_tree_built`` to 1 before reading them on a layout
with clock trees, so that the budgets follow the trees.

Link PHY
--------

The PHY drives ``laneN_data[3:0]`` and ``laneN_ctl`` from the rising edge of its ``laneN_clk``, at the earliest
0.0 ns and at the latest 52.0 ns later, with a transition of 1.0 ns. ``laneN_rst_n`` is asynchronous and has no
arc. OpenSTA warns of each arc (STA-1212, STA-1214) because the lane clocks are outputs, and times them as
written. The behavioural model of the PHY is part of the testbench.
endef

$(BUILD)/handoff_readme.stamp: FORCE
	$(call stamp,flow/layout.mk,)

$(HANDOFF)/README.rst: export HANDOFF_README := $(HANDOFF_README)
$(HANDOFF)/README.rst: $(BUILD)/handoff_readme.stamp
	@mkdir -p $(@D)
	printf '%s\n' "$$HANDOFF_README" > $@
