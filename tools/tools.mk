# synthesis
SYNTHESIS := gatesyn
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTHESIS_THREADS := 4

# placement and the power grid
LAYOUT := laypnr -threads 4 -no_init -no_splash -exit
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
# options of its own, which the layout scripts read: more annealing after legalization, and a global route that keeps
# to the tracks, so that a crowded placement shows its overflow
export IMPROVE_PLACEMENT_OPTIONS := -effort 4
export GLOBAL_ROUTE_OPTIONS := -keep_to_tracks
# procedures for the steps that need commands of its own: tree skew bound, trials, net layers, wiring check
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# pictures and the floorplan check
OPENROAD := openroad -no_init -no_splash -exit
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)

# equivalence
include tools/eqcheck.mk

# sign-off
SIGNOFF := signoff

# simulation, four-state
SIMULATOR_SIM := poppy sim --threads 4 --build-threads 4
SIMULATOR_VERSION := $(shell poppy --version 2>/dev/null)

# excerpts of the layout tool's logs: trees as built, global-route capacity, antenna repair, detailed-route passes
LAYOUT_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)
.PHONY: layout-excerpts
layout-excerpts:
	test -s $(BUILD)/final.def
	mkdir -p tools/excerpts
	{ echo "Excerpts of the layout tool's logs from the build of commit $(LAYOUT_COMMIT) (final.def md5 $$(md5sum < $(BUILD)/final.def | cut -d' ' -f1)),"; \
	echo "written by make layout-excerpts from build/srch/cts.log, route.log and final.log."; echo; \
	echo "== cts.log: trees"; grep -E "CTS-0901|^cts: (tree built|root of core)" $(BUILD)/cts.log | head -8; echo; \
	echo "== route.log: global route, antennas, detailed route"; \
	grep -E "GRT-9010|GRT-0012|GRT-0015|GRT-0302|DRT-0199|Total wire length =|^route:" $(BUILD)/route.log; echo; \
	echo "== final.log: checks after fill"; grep -E "^finish:|Design area" $(BUILD)/final.log; \
	} > tools/excerpts/layout-$(LAYOUT_COMMIT).txt
