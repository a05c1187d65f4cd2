include tools/tools.mk

BUILD := build/srch
export BUILD_DIR := $(BUILD)
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# kit views
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
VIEW_LIBS := $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram)_TT_1p8V_25C.lib)
VIEW_LEFS := $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram).lef)

# run-time copies of the SRAM views: no 0.04 ns pin slew limit, which no cell meets, and antenna gate area on every input
DROP_SLEW_LIMIT := sed -e '/max_transition *: *0\.04 *;/d'
ADD_GATE_AREA := awk '{ print } /DIRECTION INPUT/ { print "    ANTENNAGATEAREA 0.06 ;" }'

# design
DESIGN := design.json
DESIGN_FIELD = $(shell python3 -c 'import json, sys; value = json.load(open("$(DESIGN)")).get("$(1)") or []; print(" ".join(value) if isinstance(value, list) else value)' 2>/dev/null)
TOP := $(call DESIGN_FIELD,top)
RTL_FILES := $(call DESIGN_FIELD,files)
RTL_INCLUDES := $(call DESIGN_FIELD,inc)
FUNC_SDC := constraints/func.sdc
SYNTH_DONT_USE := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*

# A stamp holds the hash of a stage's inputs and is rewritten only when that changes, so that a stage is redone
# for new content and never for a new date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.sums
	@echo '$(subst ',,$(2))' >> $@.sums
	@sha256sum < $@.sums > $@.new && rm $@.sums
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place groute xcheck equivalence revision-equivalence picture early floorplan-check ci ci-function ci-layout clean FORCE \
	route-check scan-shift gray-report phy-view-check signoff signoff-release-1.2 signoff-release-1.3 views base-identity refused-sources refused-layout refused-masks refused-xcheck bridge-reset-order refused-picture \
	bridge-sources bridge-layout bridge-masks bridge-xcheck bridge-picture reset-order bridge-net-report

all: place $(BUILD)/placed.png

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/placed.def

# views
$(BUILD)/views.stamp: FORCE
	$(call stamp,$(SRAM_LIBS) $(SRAM_LEFS),$(DROP_SLEW_LIMIT) $(ADD_GATE_AREA))

$(BUILD)/views/%.lib: $(BUILD)/views.stamp
	@mkdir -p $(@D)
	$(DROP_SLEW_LIMIT) $(SRAM_DIR)/lib/$(@F) > $@

$(BUILD)/views/%.lef: $(BUILD)/views.stamp
	@mkdir -p $(@D)
	$(ADD_GATE_AREA) $(SRAM_DIR)/lef/$(@F) > $@

# synthesis of the RTL files given second into the folder given first
SYNTH_INPUTS = $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(SLOW_LIB) $(TECH_LEF) $(CELL_LEF) $(VIEW_LIBS) $(VIEW_LEFS)
define synthesize
	SYNTH_BUILD=$(1) SYNTH_THREADS=$(SYNTHESIS_THREADS) SYNTH_TOP=$(TOP) \
	SYNTH_FILES="$(2)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_LIB=$(SLOW_LIB) SYNTH_MACRO_LIBS="$(VIEW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(VIEW_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTHESIS) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@tail -4 $(1)/synth_results.txt
endef

$(BUILD)/synth.stamp: FORCE $(VIEW_LIBS) $(VIEW_LEFS)
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN) lists no RTL"; exit 1; }
	$(call stamp,$(DESIGN) $(RTL_FILES) $(SYNTH_INPUTS),$(SYNTHESIS_VERSION) $(SYNTH_DONT_USE))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(call synthesize,$(BUILD),$(RTL_FILES))

# layout stages, each from the database of the one before
$(BUILD)/floorplan.stamp: FORCE $(BUILD)/synth.v
	$(call stamp,$(BUILD)/synth.v flow/floorplan.tcl flow/settings.tcl constraints/pins.txt tools/tools.mk $(VIEW_LIBS) $(VIEW_LEFS),$(LAYOUT_VERSION))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(LAYOUT) -log $(BUILD)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -20 $(BUILD)/floorplan.log; exit 1; }

$(BUILD)/scan.stamp: FORCE $(BUILD)/floorplan.odb
	$(call stamp,$(BUILD)/floorplan.odb flow/scan.tcl flow/settings.tcl tools/tools.mk,$(LAYOUT_VERSION))

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(LAYOUT) -log $(BUILD)/scan.log flow/scan.tcl > /dev/null || { tail -20 $(BUILD)/scan.log; exit 1; }

$(BUILD)/pdn.stamp: FORCE $(BUILD)/scan.odb
	$(call stamp,$(BUILD)/scan.odb flow/pdn.tcl flow/settings.tcl tools/tools.mk,$(LAYOUT_VERSION))

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(LAYOUT) -log $(BUILD)/pdn.log flow/pdn.tcl > /dev/null || { tail -20 $(BUILD)/pdn.log; exit 1; }

$(BUILD)/place.stamp: FORCE $(BUILD)/pdn.odb
	$(call stamp,$(BUILD)/pdn.odb flow/place.tcl flow/first_route.tcl flow/settings.tcl scripts/route_usage.py $(FUNC_SDC) $(PLATFORM)/setRC.tcl tools/tools.mk,$(LAYOUT_VERSION))

$(BUILD)/placed.def: $(BUILD)/place.stamp
	FIRST_ROUTER="$(LAYOUT)" $(LAYOUT) -log $(BUILD)/place.log flow/place.tcl > /dev/null || { tail -20 $(BUILD)/place.log; exit 1; }

# global route of the placement, kept when it overflows so that its congestion map can be read
$(BUILD)/groute.stamp: FORCE $(BUILD)/placed.def
	$(call stamp,$(BUILD)/placed.def flow/groute.tcl flow/settings.tcl $(FUNC_SDC) $(PLATFORM)/setRC.tcl tools/tools.mk,$(LAYOUT_VERSION))

$(BUILD)/groute.odb: $(BUILD)/groute.stamp
	$(LAYOUT) -log $(BUILD)/groute.log flow/groute.tcl > /dev/null || { tail -20 $(BUILD)/groute.log; exit 1; }

groute: $(BUILD)/groute.odb
	@grep '^groute:' $(BUILD)/groute.log
	@grep -q '^groute: overflow 0 ' $(BUILD)/groute.log || grep -qs '^groute_overflow ' signoff/pending || \
	{ echo "groute: the placement does not route"; exit 1; }
	@grep -q '^groute: overflow 0 ' $(BUILD)/groute.log || echo "groute: the overflow is an open item of signoff/pending"

# placed netlist, without taps
$(BUILD)/netlist.stamp: FORCE $(BUILD)/placed.def
	$(call stamp,$(BUILD)/placed.def flow/netlist.tcl flow/settings.tcl tools/tools.mk,$(LAYOUT_VERSION))

$(BUILD)/placed.v: $(BUILD)/netlist.stamp
	$(LAYOUT) -log $(BUILD)/netlist.log flow/netlist.tcl > /dev/null || { tail -20 $(BUILD)/netlist.log; exit 1; }

# routed netlist, without taps, fill and diodes
$(BUILD)/final_netlist.stamp: FORCE $(BUILD)/final.def
	$(call stamp,$(BUILD)/final.def flow/netlist.tcl flow/settings.tcl tools/tools.mk,$(LAYOUT_VERSION))

$(BUILD)/final.v: $(BUILD)/final_netlist.stamp
	NETLIST_DB=$(BUILD)/final.odb NETLIST=$@ $(LAYOUT) -log $(BUILD)/final_netlist.log flow/netlist.tcl > /dev/null || \
	{ tail -20 $(BUILD)/final_netlist.log; exit 1; }

# equivalence of the routed netlist to the RTL in functional mode
equivalence: $(BUILD)/synth.v $(BUILD)/final.v
	EQUIVALENCE_BUILD=$(BUILD) EQUIVALENCE_DESIGN=$(DESIGN) EQUIVALENCE_LIBS="$(SLOW_LIB) $(VIEW_LIBS)" \
	EQUIVALENCE_SYNTHESIZED=$(BUILD)/synth.v EQUIVALENCE_LAYOUT=$(BUILD)/final.v $(EQUIVALENCE)

# the RTL of this revision against that of release 1.0, unit by unit, clock gates taken as enables and resets free
# in every cycle
RELEASE_1_0 := d9060d9
revision-equivalence:
	$(REVISION_EQUIVALENCE) --release $(RELEASE_1_0) --work $(BUILD)/revision_eq

# four-state simulation from power-up: no control output unknown after reset
xcheck:
	SIMULATOR_SIM="$(SIMULATOR_SIM)" scripts/xcheck.sh

# picture of the placed design
$(BUILD)/picture.stamp: FORCE $(BUILD)/placed.def
	$(call stamp,$(BUILD)/placed.def flow/picture.tcl tools/tools.mk,$(OPENROAD_VERSION))

$(BUILD)/placed.png: $(BUILD)/picture.stamp
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BUILD)/picture.log flow/picture.tcl > /dev/null
	convert $(BUILD)/placed_full.png -resize 800x -colors 32 PNG8:$@

# picture of the routed design
$(BUILD)/layout_picture.stamp: FORCE $(BUILD)/final.def
	$(call stamp,$(BUILD)/final.def flow/picture.tcl tools/tools.mk,$(OPENROAD_VERSION))

$(BUILD)/layout.png: $(BUILD)/layout_picture.stamp
	PICTURE_DEF=$(BUILD)/final.def PICTURE=$(BUILD)/layout_full.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -log $(BUILD)/layout_picture.log flow/picture.tcl > /dev/null
	convert $(BUILD)/layout_full.png -resize 800x -colors 32 PNG8:$@

picture: $(BUILD)/placed.png $(BUILD)/layout.png
	cp $(BUILD)/placed.png doc/placed.png
	cp $(BUILD)/layout.png doc/layout.png

# checks
early: $(BUILD)/placed.def
	$(SIGNOFF) run signoff/srch.toml --early $(BUILD)/placed.def

# usage of each gcell on met1 to met3 in the routing stage's global route
$(BUILD)/route_usage.txt: $(BUILD)/route.odb scripts/route_usage.py flow/settings.tcl
	python3 scripts/route_usage.py --def $(BUILD)/placed.def --tech-lef $(TECH_LEF) \
	$(foreach lef,$(VIEW_LEFS),--macro-lef $(lef)) --segments $(BUILD)/route_segments.txt --settings flow/settings.tcl \
	--report $(BUILD)/route_congestion.rpt --output $@

# the placed design by default; a metal-only change gives its routed DEF
FLOORPLAN_DEF ?= $(BUILD)/placed.def
floorplan-check: $(FLOORPLAN_DEF) $(BUILD)/route_usage.txt
	PLACED_DEF=$(FLOORPLAN_DEF) ROUTE_USAGE=$(BUILD)/route_usage.txt $(OPENROAD) -log $(BUILD)/floorplan_check.log scripts/check_floorplan.tcl > /dev/null || \
	{ grep -E '^(PASS|FAIL|floorplan:|scan chains|spare groups)' $(BUILD)/floorplan_check.log; exit 1; }
	@grep -E '^(PASS|FAIL|floorplan:|starting|scan chains|spare groups)' $(BUILD)/floorplan_check.log

# routed design: router DRC, wiring, unrouted nets, antennas, and slack that signoff/pending does not list
route-check: $(BUILD)/final.def
	python3 scripts/check_route.py --summary $(BUILD)/final_summary.txt

# scan shift through every chain of the routed netlist, against the lengths that placement stitched
scan-shift: $(BUILD)/final.v $(BUILD)/placed.def
	SIMULATOR_SIM="$(SIMULATOR_SIM)" scripts/scan_shift.sh $(BUILD)/final.v $(BUILD)/place.log $(BUILD)/scan_shift

# Gray pointers: data path and arrival spread across bits at every corner, from the routed layout
# A spread miss passes as an open item only while signoff/pending lists it; any other miss, or a report that did
# not finish, fails.
gray-report: $(BUILD)/final.def
	@$(LAYOUT) -log $(BUILD)/gray_report.log scripts/gray_report.tcl > /dev/null; status=$$?; \
	cat $(BUILD)/gray_report.txt 2>/dev/null; grep -E '^(gray_report|Error)' $(BUILD)/gray_report.log; \
	if [ $$status -ne 0 ]; then \
		grep -q '^gray_report: FAIL' $(BUILD)/gray_report.log && \
		! grep '^gray_report: FAIL' $(BUILD)/gray_report.log | grep -vq ': spread ' && \
		grep -qs '^gray_report_spread ' signoff/pending || exit 1; \
		echo "gray-report: the spread is an open item of signoff/pending"; \
	fi

# hashes of the placement, of the GDS base layers and of each routed layer; a later metal-only change starts only from
# a rebuild that matches the released ones in signoff/base_identity.txt
BASE_IDENTITY := signoff/base_identity.txt
base-identity: $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/base_identity.py --def $(BUILD)/final.def --gds $(BUILD)/final.gds --output $(BUILD)/base_identity.txt \
	--expect $(BASE_IDENTITY)

# the link PHY's Liberty view against the lane budgets of the functional constraints
phy-view-check:
	sta -no_init -no_splash -exit scripts/check_phy_view.tcl

# the whole sign-off of release 1.2, then the project's own checks and the hand-off views; every one runs, and any
# failure fails the target
OWN_CHECKS := revision-equivalence route-check clock-report gray-report scan-shift xcheck floorplan-check phy-view-check views lef-check \
	handoff-timing base-identity bridge-reset-order
# the function checks and the layout run side by side, each with its own build folder
ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function:
	$(SIGNOFF) run signoff/srch.toml --only lock,design,bench,coverage,mutants -j 6
	$(MAKE) xcheck
	$(MAKE) refused-sources
	$(SIGNOFF) run signoff/srch-refused.toml --only lock,design,bench --out build/signoff/srch-refused-function
	$(MAKE) bridge-sources
	$(SIGNOFF) run signoff/srch-bridge.toml --only lock,design,bench --out build/signoff/srch-bridge-function

ci-layout:
	$(MAKE) place
	$(MAKE) groute
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) gds
	$(MAKE) route-check
	$(MAKE) equivalence
	$(MAKE) revision-equivalence
	$(MAKE) clock-report
	$(MAKE) gray-report
	$(MAKE) scan-shift
	$(MAKE) phy-view-check
	$(MAKE) base-identity
	$(MAKE) refused-layout REFUSED_PROVE=0
	$(REFUSED_MAKE) route-check
	$(MAKE) refused-masks REFUSED_PROVE=0
	$(MAKE) bridge-layout BRIDGE_PROVE=0
	$(BRIDGE_MAKE) route-check
	$(MAKE) bridge-masks BRIDGE_PROVE=0

clean:
	rm -rf $(BUILD)

# clock trees, routing, finishing and the GDS
include flow/layout.mk

# revision 1.3: the refused-transfer flag, made as a metal-only change on the release 1.2 layout
# The release's RTL, model and testbench stay as they are; the revision's changes are patches applied to a copy.
REFUSED := build/refused
REFUSED_PATCHES := $(wildcard eco/refused/*.patch)
REFUSED_SOURCES := $(DESIGN) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py)
REFUSED_DESIGN := $(REFUSED)/design.json
REFUSED_LAYOUT := $(REFUSED)/layout

$(REFUSED)/sources.stamp: FORCE
	$(call stamp,$(REFUSED_SOURCES) $(REFUSED_PATCHES) scripts/revision_design.py,)

# a revision's copy of the RTL, testbench and model with its patches applied in order, and its design file
define revision_sources
	rm -rf $(1)/rtl $(1)/tb $(1)/model
	mkdir -p $(1)
	cp -r rtl tb model $(1)/
	for patch in $(2); do \
		patch --quiet --no-backup-if-mismatch -d $(1) -p1 < $$patch || { echo "$(1): $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/revision_design.py --design $(DESIGN) --copy $(1) --output $@
endef

$(REFUSED_DESIGN): $(REFUSED)/sources.stamp
	$(call revision_sources,$(REFUSED),$(REFUSED_PATCHES))

refused-sources: $(REFUSED_DESIGN)

# the patched RTL, synthesized as release 1.2 was, for the proof of the edited netlist
REFUSED_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REFUSED_DESIGN)"))["files"]))' 2>/dev/null)

$(REFUSED)/synth.stamp: FORCE $(REFUSED_DESIGN) $(VIEW_LIBS) $(VIEW_LEFS)
	$(call stamp,$(REFUSED_DESIGN) $(REFUSED_RTL) $(SYNTH_INPUTS),$(SYNTHESIS_VERSION) $(SYNTH_DONT_USE))

$(REFUSED)/synth.v: $(REFUSED)/synth.stamp
	$(call synthesize,$(REFUSED),$(REFUSED_RTL))

# the rebuilt start must be the release: placement, base layers and every routed layer
$(REFUSED)/start.stamp: FORCE $(BUILD)/final.gds
	$(call stamp,$(BUILD)/final.def $(BUILD)/final.gds $(BASE_IDENTITY) scripts/base_identity.py,$(KLAYOUT_VERSION))

$(REFUSED)/start_identity.txt: $(REFUSED)/start.stamp
	$(PYTHON_EXE) scripts/base_identity.py --def $(BUILD)/final.def --gds $(BUILD)/final.gds --output $@ --expect $(BASE_IDENTITY)

# nets of the release netlist that the change taps, found by their function
$(REFUSED)/taps.stamp: FORCE $(BUILD)/final.v
	$(call stamp,$(BUILD)/final.v eco/refused/taps.py $(LIBRARY_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib,)

$(REFUSED)/taps.txt: $(REFUSED)/taps.stamp
	python3 eco/refused/taps.py --netlist $(BUILD)/final.v --liberty $(LIBRARY_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib --output $@

# A metal-only change runs its script twice on the start's routed database: once to the edited netlist alone, which
# sign-off's equiv and rtl prove against the patched RTL, and once to the routed layout, whose edit must be the proved
# one. The arguments are the script, the start folder, the output folder, the script's own environment, and then the
# configuration and proof folder, or the proof flag, the edit folder and the revision's folder.
define eco_proof
	rm -rf $(3)
	mkdir -p $(3)
	ECO_EDIT_ONLY=1 ECO_START=$(2) ECO_LAYOUT=$(3) $(4) $(LAYOUT) -log $(3)/eco.log $(1) > /dev/null || \
	{ tail -20 $(3)/eco.log; exit 1; }
	$(SIGNOFF) run $(5) --only equiv,rtl -D layout_def=$(3)/edit.def --out $(6)
	touch $@
endef

define eco_route
	rm -rf $(3)
	mkdir -p $(3)
	ECO_START=$(2) ECO_LAYOUT=$(3) $(4) $(LAYOUT) -log $(3)/eco.log $(1) > /dev/null || { tail -20 $(3)/eco.log; exit 1; }
	$(if $(filter 1,$(5)),cmp $(6)/edit.def $(3)/edit.def || { echo "$(1): the routed change is not the proved edit"; exit 1; })
	cp $(foreach copy,$(REFUSED_COPIES),$(2)/$(copy)) $(7)/synth.v $(3)/
	cp -r $(2)/views $(7)/stages $(3)/
	@grep -E '^eco: ([0-9]+ (nets|antenna)|spare group|through)' $(3)/eco.log
	touch $@
endef

# The change on the routed database writes the edited netlist (edit.def) and the routed layout (final.odb, final.def,
# final.spef) into the revision's layout folder, beside copies of the release files that the checks there read.
REFUSED_COPIES := placed.def place.log synth_cells.txt route_usage.txt
$(REFUSED)/eco.stamp: FORCE $(REFUSED)/start_identity.txt $(REFUSED)/taps.txt $(REFUSED)/synth.v
	$(call stamp,$(BUILD)/final.odb $(REFUSED)/start_identity.txt $(REFUSED)/taps.txt $(REFUSED)/synth.v eco/refused/eco.tcl $(STAGE_INPUTS),$(LAYOUT_VERSION))

# the edited netlist alone, proved against the patched RTL before the layout is touched
REFUSED_EDIT := $(REFUSED)/edit
REFUSED_PROOF := build/signoff/srch-refused-edit
$(REFUSED)/proof.done: $(REFUSED)/eco.stamp
	$(call eco_proof,eco/refused/eco.tcl,$(BUILD),$(REFUSED_EDIT),ECO_TAPS=$(REFUSED)/taps.txt,signoff/srch-refused.toml,$(REFUSED_PROOF))

# CI makes the change without the proof (REFUSED_PROVE=0), which the sign-off run gives
REFUSED_PROVE ?= 1
$(REFUSED)/eco.done: $(if $(filter 1,$(REFUSED_PROVE)),$(REFUSED)/proof.done,$(REFUSED)/eco.stamp) \
	$(foreach copy,$(REFUSED_COPIES),$(BUILD)/$(copy))
	$(call eco_route,eco/refused/eco.tcl,$(BUILD),$(REFUSED_LAYOUT),ECO_TAPS=$(REFUSED)/taps.txt,$(REFUSED_PROVE),$(REFUSED_EDIT),$(REFUSED))

# The revision's own make runs in its layout folder, where the files of the change and the release copies stand
# for the stages that made them in the release's folder.
revision_make = $(MAKE) --no-print-directory BUILD=$(1) DESIGN=$(2) SIGNOFF_PARASITICS=build/signoff/$(3)/parasitics \
	FLOORPLAN_DEF=$(1)/final.def $(foreach file,final.def final.odb final.spef synth.v $(REFUSED_COPIES),-o $(1)/$(file))
REFUSED_MAKE := $(call revision_make,$(REFUSED_LAYOUT),$(REFUSED_DESIGN),srch-refused)

refused-layout: $(REFUSED)/eco.done
	$(REFUSED_MAKE) $(REFUSED_LAYOUT)/final.gds $(REFUSED_LAYOUT)/final.v

# the masks that the change draws anew: its GDS against the release identity, where only the layers of a metal-only
# change may differ
REFUSED_LAYERS := mcon met1 via met2 via2 met3
refused-masks: refused-layout
	$(PYTHON_EXE) scripts/base_identity.py --def $(REFUSED_LAYOUT)/final.def --gds $(REFUSED_LAYOUT)/final.gds \
	--output $(REFUSED_LAYOUT)/base_identity.txt --expect $(BASE_IDENTITY) --mask-table $(REFUSED_LAYOUT)/masks.txt \
	--may-change $(REFUSED_LAYERS)

# sign-off of release 1.3: the release 1.2 database is rebuilt and matched to the release identity, the change is
# proved, made and signed off, and the project's own checks run on its layout; every one runs, and any failure fails
# the target
REFUSED_CHECKS := route-check clock-report gray-report scan-shift floorplan-check phy-view-check views lef-check \
	handoff-timing equivalence
# queued reads across a release of hresetn ahead of core_rst_n, each answer against its own register; a miss passes as an
# open item only while signoff/pending lists it
BRIDGE_RTL ?= rtl
bridge-reset-order:
	@SIMULATOR_SIM="$(SIMULATOR_SIM)" scripts/bridge_reset_order.sh $(BRIDGE_RTL) $(dir $(BUILD))bridge-reset-order || \
	{ grep -qs '^bridge_reset_order ' signoff/pending || exit 1; \
	echo "bridge-reset-order: the miss is an open item of signoff/pending"; }

# four-state simulation of the patched RTL from power-up, with the flag read back after reset
refused-xcheck: $(REFUSED_DESIGN)
	SIMULATOR_SIM="$(SIMULATOR_SIM)" scripts/xcheck.sh $(REFUSED)/rtl $(REFUSED)/xcheck

# picture of the change: the nets that it routed again, over the region of its three spare groups
$(REFUSED_LAYOUT)/change.png: $(REFUSED)/eco.done eco/picture.tcl
	PICTURE_DEF=$(REFUSED_LAYOUT)/final.def PICTURE_NETS=$(REFUSED_LAYOUT)/eco_nets.txt PICTURE=$(REFUSED_LAYOUT)/change_full.png \
	PICTURE_AREA="2170 0 2530 260" QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(REFUSED_LAYOUT)/change_picture.log \
	eco/picture.tcl > /dev/null
	convert $(REFUSED_LAYOUT)/change_full.png -resize 800x -colors 64 PNG8:$@

refused-picture: $(REFUSED_LAYOUT)/change.png
	cp $< doc/refused_change.png


# revision 1.4: the reset order of the AHB bridge, fixed as a metal-only change on the release 1.3 layout
BRIDGE := build/bridge
BRIDGE_PATCHES := $(wildcard eco/bridge/*.patch)
BRIDGE_DESIGN := $(BRIDGE)/design.json
BRIDGE_LAYOUT := $(BRIDGE)/layout

$(BRIDGE)/sources.stamp: FORCE
	$(call stamp,$(REFUSED_SOURCES) $(REFUSED_PATCHES) $(BRIDGE_PATCHES) scripts/revision_design.py,)

$(BRIDGE_DESIGN): $(BRIDGE)/sources.stamp
	$(call revision_sources,$(BRIDGE),$(REFUSED_PATCHES) $(BRIDGE_PATCHES))

bridge-sources: $(BRIDGE_DESIGN)

BRIDGE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BRIDGE_DESIGN)"))["files"]))' 2>/dev/null)

$(BRIDGE)/synth.stamp: FORCE $(BRIDGE_DESIGN) $(VIEW_LIBS) $(VIEW_LEFS)
	$(call stamp,$(BRIDGE_DESIGN) $(BRIDGE_RTL_FILES) $(SYNTH_INPUTS),$(SYNTHESIS_VERSION) $(SYNTH_DONT_USE))

$(BRIDGE)/synth.v: $(BRIDGE)/synth.stamp
	$(call synthesize,$(BRIDGE),$(BRIDGE_RTL_FILES))

# the start: release 1.3 rebuilt on the rebuilt release 1.2, each matched to its release's identity, the change of 1.3
# made without its proof, which its release gave
BRIDGE_IDENTITY := signoff/refused_identity.txt
$(BRIDGE)/start.stamp: FORCE
	$(MAKE) --no-print-directory refused-layout REFUSED_PROVE=0
	$(call stamp,$(REFUSED_LAYOUT)/final.def $(REFUSED_LAYOUT)/final.gds $(BRIDGE_IDENTITY) scripts/base_identity.py,$(KLAYOUT_VERSION))

$(BRIDGE)/start_identity.txt: $(BRIDGE)/start.stamp
	$(PYTHON_EXE) scripts/base_identity.py --def $(REFUSED_LAYOUT)/final.def --gds $(REFUSED_LAYOUT)/final.gds --output $@ \
	--expect $(BRIDGE_IDENTITY)

# the netlist edit, proved against the patched RTL before any wire is laid
$(BRIDGE)/eco.stamp: FORCE $(BRIDGE)/start_identity.txt $(BRIDGE)/synth.v
	$(call stamp,$(REFUSED_LAYOUT)/final.odb $(BRIDGE)/start_identity.txt $(BRIDGE)/synth.v eco/bridge/eco.tcl eco/procs.tcl $(STAGE_INPUTS),$(LAYOUT_VERSION))

BRIDGE_EDIT := $(BRIDGE)/edit
BRIDGE_PROOF := build/signoff/srch-bridge-edit
$(BRIDGE)/proof.done: $(BRIDGE)/eco.stamp
	$(call eco_proof,eco/bridge/eco.tcl,$(REFUSED_LAYOUT),$(BRIDGE_EDIT),,signoff/srch-bridge.toml,$(BRIDGE_PROOF))

# CI makes the change without the proof (BRIDGE_PROVE=0), which the sign-off run gives
BRIDGE_PROVE ?= 1
$(BRIDGE)/eco.done: $(if $(filter 1,$(BRIDGE_PROVE)),$(BRIDGE)/proof.done,$(BRIDGE)/eco.stamp)
	$(call eco_route,eco/bridge/eco.tcl,$(REFUSED_LAYOUT),$(BRIDGE_LAYOUT),,$(BRIDGE_PROVE),$(BRIDGE_EDIT),$(BRIDGE))

# the routed change as a build folder of its own, in which the layout's own targets write the GDS, the netlist and the
# hand-off set and run the checks
BRIDGE_MAKE := $(call revision_make,$(BRIDGE_LAYOUT),$(BRIDGE_DESIGN),srch-bridge)

bridge-layout: $(BRIDGE)/eco.done
	$(BRIDGE_MAKE) $(BRIDGE_LAYOUT)/final.gds $(BRIDGE_LAYOUT)/final.v

# changed masks by layer, against release 1.3 and against release 1.2
BRIDGE_LAYERS := mcon met1 via met2 via2 met3
bridge-masks: bridge-layout
	$(PYTHON_EXE) scripts/base_identity.py --def $(BRIDGE_LAYOUT)/final.def --gds $(BRIDGE_LAYOUT)/final.gds \
	--output $(BRIDGE_LAYOUT)/base_identity.txt --expect $(BRIDGE_IDENTITY) --mask-table $(BRIDGE_LAYOUT)/masks.txt \
	--may-change $(BRIDGE_LAYERS)
	$(PYTHON_EXE) scripts/base_identity.py --def $(BRIDGE_LAYOUT)/final.def --gds $(BRIDGE_LAYOUT)/final.gds \
	--expect $(BASE_IDENTITY) --mask-table $(BRIDGE_LAYOUT)/masks_1.2.txt --may-change $(BRIDGE_LAYERS)

# sign-off of revision 1.4: releases 1.2 and 1.3 are rebuilt and matched to their identities, the change is proved,
# made and signed off, and the project's own checks run on its layout, the reset-order run with no open item to fall
# back on; every one runs, and any failure fails the target
BRIDGE_CHECKS := $(REFUSED_CHECKS)
signoff: bridge-layout
	@status=0; \
	$(SIGNOFF) run signoff/srch-bridge.toml --record || status=1; \
	$(MAKE) --no-print-directory bridge-masks || { echo "signoff: bridge-masks failed"; status=1; }; \
	$(MAKE) --no-print-directory bridge-xcheck || { echo "signoff: bridge-xcheck failed"; status=1; }; \
	$(MAKE) --no-print-directory reset-order || { echo "signoff: reset-order failed"; status=1; }; \
	for check in $(BRIDGE_CHECKS); do \
		$(BRIDGE_MAKE) -j3 $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory bridge-net-report || { echo "signoff: bridge-net-report failed"; status=1; }; \
	exit $$status

# four-state simulation of the patched RTL from power-up
bridge-xcheck: $(BRIDGE_DESIGN)
	SIMULATOR_SIM="$(SIMULATOR_SIM)" scripts/xcheck.sh $(BRIDGE)/rtl $(BRIDGE)/xcheck

# picture of the change: the nets that it routed again, over the region of its spare group
$(BRIDGE_LAYOUT)/change.png: $(BRIDGE)/eco.done eco/picture.tcl
	PICTURE_DEF=$(BRIDGE_LAYOUT)/final.def PICTURE_NETS=$(BRIDGE_LAYOUT)/eco_nets.txt PICTURE=$(BRIDGE_LAYOUT)/change_full.png \
	PICTURE_AREA="$(BRIDGE_PICTURE_AREA)" QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BRIDGE_LAYOUT)/change_picture.log \
	eco/picture.tcl > /dev/null
	convert $(BRIDGE_LAYOUT)/change_full.png -resize 800x -colors 64 PNG8:$@

BRIDGE_PICTURE_AREA := 650 0 870 125
bridge-picture: $(BRIDGE_LAYOUT)/change.png
	cp $< doc/bridge_change.png

# the reset-order run of revision 1.4: the patched bench's reset run on the patched RTL with late first-stage resolution
# over four seeds, on the routed netlist, and on release 1.3's RTL, which carries the fault and must fail it
reset-order: bridge-layout $(REFUSED_DESIGN)
	@mkdir -p build/reset-order
	SIMULATOR_SIM="$(SIMULATOR_SIM)" scripts/reset_order.sh $(BRIDGE)/rtl build/reset-order/rtl
	SIMULATOR_SIM="$(SIMULATOR_SIM)" scripts/reset_order.sh $(BRIDGE_LAYOUT)/final.v build/reset-order/netlist 1 2
	@if SIMULATOR_SIM="$(SIMULATOR_SIM)" scripts/reset_order.sh $(REFUSED)/rtl build/reset-order/release-1.3 \
		> build/reset-order/release-1.3.log 2>&1; then \
		echo "reset-order: FAIL, the run passes on release 1.3's RTL, which carries the fault"; exit 1; fi
	@grep -q 'BENCH FAIL lines' build/reset-order/release-1.3.log || \
		{ echo "reset-order: FAIL, the run on release 1.3's RTL failed without a bench failure"; exit 1; }
	@grep -E '^reset_order: (seed [0-9]+ (FAIL|PASS)|FAIL)' build/reset-order/release-1.3.log
	@echo "reset-order: release 1.3's RTL fails the run, as it must"

# each net that revision 1.4 routed again, on sign-off's parasitics: worst slew at ss and worst setup and hold through
# its driver at ss and ff in every mode, from the hand-off constraints
BRIDGE_REPORT := $(BRIDGE_LAYOUT)/net_report
BRIDGE_PARASITICS ?= build/signoff/srch-bridge/parasitics
bridge-net-report:
	@mkdir -p $(BRIDGE_REPORT)
	@for mode in func shift capture; do for corner in ss_100C_1v60 ff_n40C_1v95; do \
		for file in $(BRIDGE_LAYOUT)/final.v $(BRIDGE_LAYOUT)/eco_nets.txt $(BRIDGE_PARASITICS)/$$corner.spef \
			$(BRIDGE_LAYOUT)/handoff/srch_$$mode.sdc; do \
			test -s $$file || { echo "bridge-net-report: $$file is missing"; exit 1; }; \
		done; \
		BUILD_DIR=$(BRIDGE_LAYOUT) REPORT_CORNER=$$corner REPORT_NETLIST=$(BRIDGE_LAYOUT)/final.v \
		REPORT_SPEF=$(BRIDGE_PARASITICS)/$$corner.spef REPORT_SDC=$(BRIDGE_LAYOUT)/handoff/srch_$$mode.sdc \
		REPORT_NETS=$(BRIDGE_LAYOUT)/eco_nets.txt REPORT_OUT=$(BRIDGE_REPORT)/$${mode}_$$corner.txt \
		$(HANDOFF_TIMER) eco/net_report.tcl > $(BRIDGE_REPORT)/$${mode}_$$corner.log 2>&1 || \
		{ tail -5 $(BRIDGE_REPORT)/$${mode}_$$corner.log; echo "bridge-net-report: $$mode $$corner failed"; exit 1; }; \
		echo "== $$mode $$corner"; column -t $(BRIDGE_REPORT)/$${mode}_$$corner.txt; \
	done; done

# Releases 1.2, 1.3 and 1.4, each signed off as released by make in a checkout of its own commit under build/releases,
# since rtl/ and tb/ move on; the checkout needs the repository's history. After the release's own sign-off, its
# final.def must equal the released one.
RELEASES := build/releases
RELEASE_COMMIT_1.2 := 9b73a88
RELEASE_COMMIT_1.3 := 87d7c63
RELEASE_COMMIT_1.4 := c9c0c5f
RELEASE_DEF_1.2 := build/srch/final.def
RELEASE_DEF_1.3 := build/refused/layout/final.def
RELEASE_DEF_1.4 := build/bridge/layout/final.def
RELEASE_MD5_1.2 := 1ee13e04c9ec485a59d54ad448e46f19
RELEASE_MD5_1.3 := c3b06bb48a8546f161f1098019c3ebf6
RELEASE_MD5_1.4 := b88ea7ad74930a051ce389d8e4db5cae
RELEASE_NAMES := 1.2 1.3 1.4
.PHONY: $(foreach release,$(RELEASE_NAMES),release-checkout-$(release) signoff-release-$(release))

$(addprefix release-checkout-,$(RELEASE_NAMES)): release-checkout-%:
	@test -n "$(RELEASE_COMMIT_$*)" || { echo "release $*: no such release"; exit 1; }
	@commit=$$(git rev-parse --verify -q "$(RELEASE_COMMIT_$*)^{commit}") || \
		{ echo "release $*: commit $(RELEASE_COMMIT_$*) is not in this repository's history"; exit 1; }; \
	if [ "$$(git -C $(RELEASES)/$* rev-parse --show-toplevel 2>/dev/null)" != "$$(cd $(RELEASES)/$* 2>/dev/null && pwd -P)" ] || \
		[ "$$(git -C $(RELEASES)/$* rev-parse HEAD 2>/dev/null)" != "$$commit" ]; then \
		rm -rf $(RELEASES)/$*; git worktree prune; mkdir -p $(RELEASES); \
		git worktree add --detach -q $(RELEASES)/$* $$commit || exit 1; \
	fi; \
	echo "release $*: checkout of commit $(RELEASE_COMMIT_$*) in $(RELEASES)/$*"

$(addprefix signoff-release-,$(RELEASE_NAMES)): signoff-release-%: release-checkout-%
	@status=0; \
	(cd $(RELEASES)/$* && env -u MAKEFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u BUILD_DIR $(MAKE) --no-print-directory signoff) || status=1; \
	def=$(RELEASES)/$*/$(RELEASE_DEF_$*); \
	md5=$$(md5sum $$def 2>/dev/null | cut -d' ' -f1); \
	if [ "$$md5" = "$(RELEASE_MD5_$*)" ]; then echo "release $*: final.def md5 $$md5, the released one"; \
	else echo "release $*: FAIL, final.def md5 '$$md5' is not the released $(RELEASE_MD5_$*)"; status=1; fi; \
	exit $$status
