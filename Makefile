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
.PHONY: all synth floorplan place groute xcheck equivalence fold-equivalence picture early floorplan-check ci ci-function ci-layout \
	clean FORCE route-check scan-shift gray-report phy-view-check signoff views base-identity reset-order chip-ratio chip-ratio-check \
	net-report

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
	@python3 scripts/check_chip_ratio.py --design $(DESIGN) --sdc $(FUNC_SDC)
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

# the RTL against release 1.4's, which was the RTL of its commit with the patches of revisions 1.3 and 1.4 applied:
# each changed unit and the whole design, registers paired by name, resets and every other input free in every cycle
RELEASE_PATCHES_1.4 := eco/refused/rtl.patch eco/bridge/rtl.patch
fold-equivalence:
	$(REVISION_EQUIVALENCE) --release $(RELEASE_COMMIT_1.4) --patch $(RELEASE_PATCHES_1.4) --work $(BUILD)/fold_eq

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
# A spare group beside a crowded gcell of the routing stage passes as an open item only while signoff/pending lists it;
# any other miss, or a check that did not finish, fails.
FLOORPLAN_DEF ?= $(BUILD)/placed.def
floorplan-check: $(FLOORPLAN_DEF) $(BUILD)/route_usage.txt
	@PLACED_DEF=$(FLOORPLAN_DEF) ROUTE_USAGE=$(BUILD)/route_usage.txt $(OPENROAD) -log $(BUILD)/floorplan_check.log \
	scripts/check_floorplan.tcl > /dev/null; status=$$?; \
	grep -E '^(PASS|FAIL|floorplan:|starting|scan chains|spare groups)' $(BUILD)/floorplan_check.log; \
	if [ $$status -ne 0 ]; then \
		items=$$(sed -n 's/^FAIL spares: //p' $(BUILD)/floorplan_check.log | sed 's/; /\n/g'); \
		grep -Eq '^floorplan: [0-9]+ passed, 1 failed$$' $(BUILD)/floorplan_check.log && [ -n "$$items" ] && \
		! printf '%b\n' "$$items" | grep -qvE '^spare group [a-z0-9_]+ at [0-9.]+ [0-9.]+ um stands in or beside a gcell at [0-9]+% on met1 to met3$$' && \
		grep -qs '^spare_crowding ' signoff/pending || exit 1; \
		echo "floorplan-check: the crowded gcells beside spare groups are an open item of signoff/pending"; \
	fi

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
# a rebuild that matches the released ones in signoff/base_identity.txt, which scripts/base_identity.py --output wrote
# from the build of the release
BASE_IDENTITY := signoff/base_identity.txt
base-identity: $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/base_identity.py --def $(BUILD)/final.def --gds $(BUILD)/final.gds --output $(BUILD)/base_identity.txt \
	--expect $(BASE_IDENTITY)

# the link PHY's Liberty view against the lane budgets of the functional constraints
phy-view-check:
	sta -no_init -no_splash -exit scripts/check_phy_view.tcl

# the proof of the RTL before any layout, then the whole sign-off, the project's own checks and the hand-off views;
# every one runs, and any failure fails the target
OWN_CHECKS := route-check clock-report gray-report scan-shift xcheck floorplan-check phy-view-check views lef-check handoff-timing \
	scan-enable-report base-identity reset-order chip-ratio net-report
signoff:
	@status=0; \
	$(MAKE) --no-print-directory fold-equivalence || { echo "signoff: fold-equivalence failed"; status=1; }; \
	$(MAKE) --no-print-directory $(BUILD)/final.gds $(BUILD)/final.v || exit 1; \
	$(SIGNOFF) run signoff/srch.toml --record || status=1; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -j3 $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# the function checks and the layout run side by side, each with its own build folder
ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function:
	$(SIGNOFF) run signoff/srch.toml --only lock,design,bench,coverage,mutants -j 6
	$(MAKE) xcheck
	$(MAKE) fold-equivalence
	$(MAKE) chip-ratio

ci-layout:
	$(MAKE) place
	$(MAKE) groute
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) gds
	$(MAKE) route-check
	$(MAKE) equivalence
	$(MAKE) clock-report
	$(MAKE) gray-report
	$(MAKE) scan-shift
	$(MAKE) phy-view-check
	$(MAKE) base-identity
	$(MAKE) reset-order

clean:
	rm -rf $(BUILD)

# clock trees, routing, finishing and the GDS
include flow/layout.mk

# the reset-order run: the resets run with late first-stage resolution of the bridge's and the lane crossings'
# synchronizers over four seeds of the RTL and one of the routed netlist, then one seed on the RTL with release 1.2's
# srch.sv, whose bridge carries the reset-order fault and must fail it
RESET_ORDER := $(dir $(BUILD))reset-order
FAULTY_BRIDGE_RELEASE := 9b73a88
reset-order: $(BUILD)/final.v
	@mkdir -p $(RESET_ORDER)
	SIMULATOR_SIM="$(SIMULATOR_SIM)" scripts/reset_order.sh rtl $(RESET_ORDER)/rtl 1 2 3 4
	SIMULATOR_SIM="$(SIMULATOR_SIM)" scripts/reset_order.sh $(BUILD)/final.v $(RESET_ORDER)/netlist 1
	@rm -rf $(RESET_ORDER)/faulty_bridge && mkdir -p $(RESET_ORDER)/faulty_bridge && cp rtl/*.sv $(RESET_ORDER)/faulty_bridge/
	@git show $(FAULTY_BRIDGE_RELEASE):rtl/srch.sv > $(RESET_ORDER)/faulty_bridge/srch.sv || \
		{ echo "reset-order: FAIL, no srch.sv of release 1.2 in this repository's history"; exit 1; }
	@if SIMULATOR_SIM="$(SIMULATOR_SIM)" scripts/reset_order.sh $(RESET_ORDER)/faulty_bridge $(RESET_ORDER)/faulty_bridge_run 1 \
		> $(RESET_ORDER)/faulty_bridge.log 2>&1; then \
		echo "reset-order: FAIL, the run passes with release 1.2's bridge, which carries the fault"; exit 1; fi
	@grep -q 'BENCH FAIL lines' $(RESET_ORDER)/faulty_bridge.log || \
		{ echo "reset-order: FAIL, the run with release 1.2's bridge failed without a bench failure"; exit 1; }
	@grep -E '^reset_order: (seed [0-9]+ (FAIL|PASS)|FAIL)' $(RESET_ORDER)/faulty_bridge.log
	@echo "reset-order: release 1.2's bridge fails the run, as it must"

# the testbench at the 122.88 MHz grade: every run with the RTL at 32 cycles a chip and 8.138 ns, and the resets run
# at 28 cycles and 8.138 ns, which must fail on the frame timer check alone
chip-ratio:
	SIMULATOR_SIM="$(SIMULATOR_SIM)" scripts/chip_ratio.sh rtl $(dir $(BUILD))chip-ratio

# the core period that the constraints set, times the cycles a chip of the RTL, against the chip time
chip-ratio-check:
	python3 scripts/check_chip_ratio.py --design $(DESIGN) --sdc $(FUNC_SDC)

# slew, setup and hold of chosen nets on sign-off's parasitics, at ss and ff in every mode, from the hand-off
# constraints: by default the nets that the registers of the folded fixes drive, and for a metal-only change the nets
# that it routed again (NET_REPORT_NETS, one net or pin pattern a line)
NET_REPORT_NETS ?= eco/fold_nets.txt
NET_REPORT := $(BUILD)/net_report
net-report: $(BUILD)/final.v
	@mkdir -p $(NET_REPORT)
	@for mode in func shift capture; do for corner in ss_100C_1v60 ff_n40C_1v95; do \
		for file in $(BUILD)/final.v $(NET_REPORT_NETS) $(SIGNOFF_PARASITICS)/$$corner.spef $(HANDOFF)/srch_$$mode.sdc; do \
			test -s $$file || { echo "net-report: $$file is missing"; exit 1; }; \
		done; \
		BUILD_DIR=$(BUILD) REPORT_CORNER=$$corner REPORT_NETLIST=$(BUILD)/final.v \
		REPORT_SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef REPORT_SDC=$(HANDOFF)/srch_$$mode.sdc \
		REPORT_NETS=$(NET_REPORT_NETS) REPORT_OUT=$(NET_REPORT)/$${mode}_$$corner.txt \
		$(HANDOFF_TIMER) eco/net_report.tcl > $(NET_REPORT)/$${mode}_$$corner.log 2>&1 || \
		{ tail -5 $(NET_REPORT)/$${mode}_$$corner.log; echo "net-report: $$mode $$corner failed"; exit 1; }; \
		echo "== $$mode $$corner"; column -t $(NET_REPORT)/$${mode}_$$corner.txt; \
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
