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

.PHONY: cts route eco final gds clock-report

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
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

# the kit's RC rules of each corner: the slow corner takes the maximum, the fast one the minimum
RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_ss_100C_1v60 := max
RC_tt_025C_1v80 := nom
RC_ff_n40C_1v95 := min
rc_rules = $(RC_RULES_DIR)/rules.openrcx.sky130A.$(RC_$(1)).calibre
# Parasitics come from OpenROAD's extractor on the DEF, as sign-off extracts them. The router's own extraction reads
# short nets about a quarter heavier than sign-off does, and put one accumulator path 0.48 ns behind sign-off's.
RC_EXTRACTOR := $(OPENROAD) -threads 4
RC_INPUTS := flow/extract.tcl $(TECH_LEF) $(CELL_LEF) $(VIEW_LEFS)

$(BUILD)/eco.stamp: FORCE $(BUILD)/route.odb
	$(call stamp,$(BUILD)/route.odb flow/eco.tcl $(call rc_rules,ss_100C_1v60) $(call rc_rules,ff_n40C_1v95) $(RC_INPUTS) $(STAGE_INPUTS),$(LAYOUT_VERSION) $(OPENROAD_VERSION))

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	RC_EXTRACTOR="$(RC_EXTRACTOR)" $(LAYOUT) -log $(BUILD)/eco.log flow/eco.tcl > /dev/null || \
	{ tail -20 $(BUILD)/eco.log; exit 1; }
	@grep -E '^eco: [0-9]+ (hold cells|crossing branches|cells sized|cells added|nets routed)|^eco: .* worst slack' $(BUILD)/eco.log

$(BUILD)/final.stamp: FORCE $(BUILD)/eco.odb
	$(call stamp,$(BUILD)/eco.odb flow/finish.tcl flow/checks.tcl $(STAGE_INPUTS),$(LAYOUT_VERSION))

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

# insertion delay and skew of every clock, at each corner and mode. A miss of scan_clk's insertion over all roots
# passes as an open item only while signoff/pending lists it; any other miss, or a report that did not finish, fails.
clock-report: $(BUILD)/final.def
	@CLOCK_INSERTION_NS="$(CLOCK_INSERTION_NS)" CLOCK_SKEW_NS="$(CLOCK_SKEW_NS)" \
	$(LAYOUT) -log $(BUILD)/clock_report.log scripts/clock_report.tcl > /dev/null; status=$$?; \
	cat $(BUILD)/clock_report.txt 2>/dev/null; grep -E '^(clock_report|Error)' $(BUILD)/clock_report.log; \
	if [ $$status -ne 0 ]; then \
		grep -q '^clock_report: FAIL' $(BUILD)/clock_report.log && \
		! grep '^clock_report: FAIL' $(BUILD)/clock_report.log | grep -vq 'scan_clk at all: insertion' && \
		grep -qs '^clock_report_scan_insertion ' signoff/pending || exit 1; \
		echo "clock-report: scan_clk's insertion is an open item of signoff/pending"; \
	fi

# hand-off views: abstract, timing models by mode and corner, routed netlist, parasitics by corner, constraints by
# mode, the PHY view and the pin order
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_CELL_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(LIBRARY_DIR)/sky130_fd_sc_hd__$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/srch_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/srch_$(mode).sdc)
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/srch_$(mode)_$(corner).lib))
HANDOFF_SLACK := $(foreach mode,$(HANDOFF_MODES),$(BUILD)/handoff_slack_$(mode).txt)
# stamps and logs of pattern rules, which make would otherwise delete as intermediate files
HANDOFF_KEPT := $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/handoff_rc_$(corner).stamp) \
	$(foreach mode,$(HANDOFF_MODES),$(BUILD)/handoff_sdc_$(mode).stamp $(BUILD)/handoff_slack_$(mode)_committed.log \
	$(BUILD)/handoff_slack_$(mode)_written.log)
.SECONDARY: $(HANDOFF_KEPT)

# the committed constraints source the sign-off SDC procedures, whose port budgets follow the routed trees
SDC_PROCEDURES := /opt/signoff/sdc.tcl
TIMER := sta -threads 4 -no_init -no_splash -exit
TIMER_VERSION := $(shell sta -version 2>/dev/null)
ROUTED_TIMING := HANDOFF_DIR=$(HANDOFF) VIEW_CORNERS="$(HANDOFF_CORNERS)" VIEW_NETLIST=$(BUILD)/final.v
ROUTED_TIMING_INPUTS := $(BUILD)/final.v $(HANDOFF_SPEFS) $(HANDOFF_CELL_LIBS) $(VIEW_LIBS) flow/routed_timing.tcl \
	flow/settings.tcl

# each copy as NAME:SOURCE
HANDOFF_COPIES := srch.gds:$(BUILD)/final.gds srch.v:$(BUILD)/final.v link_phy.lib:views/link_phy.lib \
	pins.txt:constraints/pins.txt
copy_name = $(firstword $(subst :, ,$(1)))
copy_source = $(lastword $(subst :, ,$(1)))
HANDOFF_FILES := $(HANDOFF)/srch.lef $(HANDOFF_MODELS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) \
	$(foreach copy,$(HANDOFF_COPIES),$(HANDOFF)/$(call copy_name,$(copy))) $(HANDOFF)/README.rst

.PHONY: views lef-check

views: $(HANDOFF_FILES) $(HANDOFF_SLACK)
	@cat $(HANDOFF_SLACK)
	@cd $(HANDOFF) && ls -l $(notdir $(HANDOFF_FILES))

# abstract: every layer in use obstructed, then opened around the pins
$(BUILD)/handoff_lef.stamp: FORCE $(BUILD)/final.def
	$(call stamp,$(BUILD)/final.odb $(BUILD)/final.def flow/views.tcl flow/abstract.py flow/settings.tcl $(TECH_LEF) tools/tools.mk $(LAYOUT_HOOKS),$(LAYOUT_VERSION))

$(HANDOFF)/srch.lef: $(BUILD)/handoff_lef.stamp
	HANDOFF_DIR=$(HANDOFF) $(LAYOUT) -log $(BUILD)/handoff_lef.log flow/views.tcl > /dev/null || \
	{ tail -20 $(BUILD)/handoff_lef.log; exit 1; }
	python3 flow/abstract.py --lef $(BUILD)/handoff_covered.lef --tech $(TECH_LEF) --def $(BUILD)/final.def --output $@

# parasitics, one session for each corner
$(BUILD)/handoff_rc_%.stamp: FORCE $(BUILD)/final.def
	$(call stamp,$(BUILD)/final.def $(RC_INPUTS) flow/settings.tcl $(call rc_rules,$*) tools/tools.mk,$(OPENROAD_VERSION))

$(HANDOFF)/srch_%.spef: $(BUILD)/handoff_rc_%.stamp
	@mkdir -p $(@D)
	RC_LAYOUT=$(BUILD)/final.def RC_RUNS="$(call rc_rules,$*) $@" \
	$(RC_EXTRACTOR) -log $(BUILD)/handoff_rc_$*.log flow/extract.tcl > /dev/null || \
	{ tail -20 $(BUILD)/handoff_rc_$*.log; exit 1; }

# constraints, one session for each mode, with the procedures' results written in
$(BUILD)/handoff_sdc_%.stamp: FORCE $(BUILD)/final.v $(HANDOFF_SPEFS) $(VIEW_LIBS)
	$(call stamp,$(ROUTED_TIMING_INPUTS) constraints/$*.sdc $(SDC_PROCEDURES) flow/write_sdc.tcl flow/sdc_slack.tcl,$(TIMER_VERSION))

$(HANDOFF)/srch_%.sdc: $(BUILD)/handoff_sdc_%.stamp
	VIEW_MODE=$* VIEW_SDC=constraints/$*.sdc $(ROUTED_TIMING) $(TIMER) flow/write_sdc.tcl > $(BUILD)/handoff_sdc_$*.log 2>&1 || \
	{ rm -f $@; grep -v '^Warning' $(BUILD)/handoff_sdc_$*.log | tail -20; exit 1; }
	@! grep -n -E '^\s*(source|proc)\b|at_mean_arrival|clock_arrival|clock_tree_built' $@ || \
	{ echo "views: $@ still calls the sign-off procedures"; rm -f $@; exit 1; }
	@grep '^write_sdc: .* mean arrival' $(BUILD)/handoff_sdc_$*.log

# each written file read back in a fresh session beside the committed constraints: the worst slack of every corner
# must match, and the written file must read without a warning
$(BUILD)/handoff_slack_%_committed.log: $(BUILD)/handoff_sdc_%.stamp
	VIEW_SDC=constraints/$*.sdc $(ROUTED_TIMING) $(TIMER) flow/sdc_slack.tcl > $@.new 2>&1 || \
	{ grep -v '^Warning' $@.new | tail -20; exit 1; }
	mv $@.new $@

$(BUILD)/handoff_slack_%_written.log: $(BUILD)/handoff_sdc_%.stamp $(HANDOFF)/srch_%.sdc
	VIEW_SDC=$(HANDOFF)/srch_$*.sdc $(ROUTED_TIMING) $(TIMER) flow/sdc_slack.tcl > $@.new 2>&1 || \
	{ grep -v '^Warning' $@.new | tail -20; exit 1; }
	mv $@.new $@

$(BUILD)/handoff_slack_%.txt: $(BUILD)/handoff_slack_%_committed.log $(BUILD)/handoff_slack_%_written.log
	@{ echo "$*: worst slack in ns, committed constraints, then srch_$*.sdc"; \
	grep '^sdc_slack: .* setup' $(BUILD)/handoff_slack_$*_committed.log; \
	grep '^sdc_slack: .* setup' $(BUILD)/handoff_slack_$*_written.log; } > $@.new
	@test $$(grep -c '^sdc_slack: .* setup' $@.new) -eq $$((2 * $(words $(HANDOFF_CORNERS)))) || \
	{ cat $@.new; echo "views: slack missing for $*"; exit 1; }
	@grep '^sdc_slack: .* setup' $(BUILD)/handoff_slack_$*_committed.log > $@.committed
	@grep '^sdc_slack: .* setup' $(BUILD)/handoff_slack_$*_written.log > $@.written
	@cmp -s $@.committed $@.written || \
	{ cat $@.new; echo "views: srch_$*.sdc times differently from constraints/$*.sdc"; exit 1; }
	@rm $@.committed $@.written
	@! sed -n '/^sdc_slack: reading/,/^sdc_slack: read /p' $(BUILD)/handoff_slack_$*_written.log | grep -E '^(Warning|Error)' || \
	{ echo "views: srch_$*.sdc does not read cleanly"; exit 1; }
	@mv $@.new $@

# timing models, one session for each mode and corner
define handoff_model
$(BUILD)/handoff_model_$(1)_$(2).stamp: FORCE $(HANDOFF)/srch_$(1).sdc $(HANDOFF)/srch_$(2).spef $(VIEW_LIBS)
	$$(call stamp,$(BUILD)/final.odb $(HANDOFF)/srch_$(1).sdc $(HANDOFF)/srch_$(2).spef flow/views.tcl flow/settings.tcl \
	$(LIBRARY_DIR)/sky130_fd_sc_hd__$(2).lib $(VIEW_LIBS) tools/tools.mk $(LAYOUT_HOOKS),$(LAYOUT_VERSION))

$(HANDOFF)/srch_$(1)_$(2).lib: $(BUILD)/handoff_model_$(1)_$(2).stamp
	VIEW_MODE=$(1) VIEW_CORNER=$(2) HANDOFF_DIR=$(HANDOFF) $(LAYOUT) -log $(BUILD)/handoff_model_$(1)_$(2).log \
	flow/views.tcl > /dev/null || { tail -20 $(BUILD)/handoff_model_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# the nominal parasitics come with the routed DEF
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

=================================  ========  ============  ====================================================
File                               Mode      Corner        Content
=================================  ========  ============  ====================================================
``srch.gds``                                               layout with the cells and SRAMs merged
``srch.lef``                                               abstract with pins, supply pins VPWR and VGND, and
                                                           obstructions open only around the pins
``srch.v``                                                 routed netlist, without taps, fill and antenna diodes
``srch_ss_100C_1v60.spef``                   ss_100C_1v60  parasitics from the maximum RC rules
``srch_tt_025C_1v80.spef``                   tt_025C_1v80  parasitics from the nominal RC rules
``srch_ff_n40C_1v95.spef``                   ff_n40C_1v95  parasitics from the minimum RC rules
``srch_func.sdc``                  func                    functional constraints
``srch_shift.sdc``                 shift                   scan-shift constraints
``srch_capture.sdc``               capture                 scan-capture constraints
``srch_MODE_CORNER.lib``           each      each          timing model, nine in all
``link_phy.lib``                                           timing view of the link PHY outputs that drive the lanes
``pins.txt``                                               pin order of the south edge, west to east
=================================  ========  ============  ====================================================

Constraints
-----------

The SDC files are plain SDC and read without any other file. Each port budget counts from the clock arrival at one
register of its clock (``-reference_pin``), the register whose arrival is nearest the mean arrival of the routed tree
at all three corners, so that one file serves every corner. Read them with the clocks propagated, on the routed
netlist and the SPEF of the corner. Each file was read back beside the constraints that it was written from, and the
worst setup and hold slack agreed at every corner.

Timing models
-------------

Each model was written in a session of its own mode and corner, on the SPEF of that corner with the clock trees
propagated, from the mode's SDC without its set_driving_cell lines, since a driving cell would be counted into every
arc. The models carry no derates. The SRAMs have a typical view only (TT, 1.8 V, 25 C), which every corner reads, but
no path from or to a port passes through an SRAM. Early times stand in the timing groups that carry an sdf_cond.
The shift and capture models have the same arcs, since both modes time every port with the same budgets, scan_en
included, and the scan flops' Liberty checks the data input whatever the scan enable holds.

Parasitics
----------

The SPEF files hold the antenna diodes, which the netlist leaves out, so a timer reports their nodes as not found.
The diodes load their nets by less than their wires do.

Link PHY
--------

The PHY drives ``laneN_data[3:0]`` and ``laneN_ctl`` from the rising edge of its ``laneN_clk``, at the earliest
3.5 ns and at the latest 52.0 ns later, with a transition of 1.0 ns. ``laneN_rst_n`` is asynchronous and has no
arc. OpenSTA warns of each arc (STA-1212, STA-1214) because the lane clocks are outputs, and times them as
written. The behavioural model of the PHY is part of the testbench.
endef

$(BUILD)/handoff_readme.stamp: FORCE
	$(call stamp,flow/layout.mk,)

$(HANDOFF)/README.rst: export HANDOFF_README := $(HANDOFF_README)
$(HANDOFF)/README.rst: $(BUILD)/handoff_readme.stamp
	@mkdir -p $(@D)
	printf '%s\n' "$$HANDOFF_README" > $@

# the abstract against the layout, the pin order and the points where the chip grid joins the block
LEF_CHECK_INPUT ?= $(HANDOFF)/srch.lef
lef-check: $(LEF_CHECK_INPUT) $(BUILD)/final.def
	python3 scripts/check_lef.py --lef $(LEF_CHECK_INPUT) --def $(BUILD)/final.def --tech $(TECH_LEF) \
	--pins constraints/pins.txt --power signoff/srch-common.toml

# hand-off timing against sign-off's parasitics
# Each mode and corner is timed in two fresh sessions on the routed netlist and the written SDC, one on the hand-off
# SPEF as chip integration reads it and one on the sign-off's SPEF of that corner. Any negative slack of the hand-off
# set fails (setup at ss and tt, hold at every corner), and so does a port endpoint or an endpoint near the worst of
# either reading whose two slacks differ by more than the limit. HANDOFF_TIMING_SPEF_<corner> names another hand-off
# SPEF for the sessions of one corner.
.PHONY: handoff-timing
SIGNOFF_PARASITICS ?= build/signoff/srch/parasitics
HANDOFF_TIMING_LIMIT_NS ?= 0.050
HANDOFF_TIMING_WINDOW_NS ?= 0.5
HANDOFF_SETUP_CORNERS := ss_100C_1v60 tt_025C_1v80
$(foreach corner,$(HANDOFF_CORNERS),$(eval HANDOFF_TIMING_SPEF_$(corner) ?= $(HANDOFF)/srch_$(corner).spef))
HANDOFF_TIMING := $(BUILD)/handoff_timing
HANDOFF_TIMING_REPORT := $(BUILD)/handoff_timing.txt
# one thread each, since make runs the sessions side by side
HANDOFF_TIMER := sta -threads 1 -no_init -no_splash -exit

# one session: mode, corner, reading, SPEF
define handoff_timing_session
$(HANDOFF_TIMING)/$(1)_$(2)_$(3).txt: FORCE
	@mkdir -p $$(@D)
	@for file in $(BUILD)/final.v $(4) $(HANDOFF)/srch_$(1).sdc $(LIBRARY_DIR)/sky130_fd_sc_hd__$(2).lib $(VIEW_LIBS); do \
		test -s $$$$file || { echo "handoff-timing: $$$$file is missing"; exit 1; }; \
	done
	@TIMING_CORNER=$(2) TIMING_NETLIST=$(BUILD)/final.v TIMING_SPEF=$(4) TIMING_SDC=$(HANDOFF)/srch_$(1).sdc \
	TIMING_SLACKS=$$@ $(HANDOFF_TIMER) flow/handoff_timing.tcl > $$(basename $$@).log 2>&1 || \
	{ grep -v '^Warning' $$(basename $$@).log | tail -20; echo "handoff-timing: $(1) $(2) $(3) session failed"; exit 1; }
	@grep '^handoff_timing: ' $$(basename $$@).log | sed 's/^/$(1) $(2) $(3): /'
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_timing_session,$(mode),$(corner),handoff,$(HANDOFF_TIMING_SPEF_$(corner)))) \
	$(eval $(call handoff_timing_session,$(mode),$(corner),signoff,$(SIGNOFF_PARASITICS)/$(corner).spef))))

handoff-timing: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_TIMING)/$(mode)_$(corner)_handoff.txt $(HANDOFF_TIMING)/$(mode)_$(corner)_signoff.txt))
	@rm -f $(HANDOFF_TIMING_REPORT)
	@TIMING_DIR=$(HANDOFF_TIMING) TIMING_MODES="$(HANDOFF_MODES)" TIMING_CORNERS="$(HANDOFF_CORNERS)" \
	TIMING_SETUP_CORNERS="$(HANDOFF_SETUP_CORNERS)" TIMING_LIMIT=$(HANDOFF_TIMING_LIMIT_NS) \
	TIMING_WINDOW=$(HANDOFF_TIMING_WINDOW_NS) TIMING_REPORT=$(HANDOFF_TIMING_REPORT) \
	$(HANDOFF_TIMER) flow/handoff_timing.tcl > $(HANDOFF_TIMING)/compare.log 2>&1; status=$$?; \
	if [ -s $(HANDOFF_TIMING_REPORT) ]; then cat $(HANDOFF_TIMING_REPORT); \
	else tail -5 $(HANDOFF_TIMING)/compare.log; fi; \
	if [ $$status -ne 0 ]; then echo "handoff-timing: FAIL"; exit 1; fi
