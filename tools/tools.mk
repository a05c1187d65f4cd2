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
