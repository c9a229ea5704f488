THREADS ?= 6
ROUTE_THREADS ?= 12
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
export THREADS
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

STAMP := flow/common/stamp.sh
OPENROAD := $(CURDIR)/flow/common/fixed_env.sh openroad -no_init -exit
# Every OpenROAD stage's stamp holds the tool's version and the environment
# script that runs it, since the environment can move a stage's result
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null) env $(shell sha256sum flow/common/fixed_env.sh | cut -c1-16)
YOSYS_VERSION := $(shell yosys -V 2>/dev/null)
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)
COMMON := flow/common/platform.tcl flow/common/checks.tcl flow/common/scan.tcl
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: all ci bench tile-bench test-floorplan-check test-flow-checks test-eco-stage FORCE
.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-route-eco tile-final tile-views tile-signoff
.PHONY: tile-early tile-check tile-picture tile-route-picture tile-sizes
.PHONY: top-synth top-early

all: tile-place

# DET_TILE
TILE := build/det_tile
TILE_RTL := $(call design_files,designs/det_tile.json)

tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb
tile-cts: $(TILE)/4_cts.odb
tile-grt: $(TILE)/5_1_grt.odb
tile-route: $(TILE)/5_route.odb
tile-route-eco: $(TILE)/5_2_eco.odb
tile-final: $(TILE)/6_final.odb

$(TILE)/1_synth.stamp: FORCE
	@$(STAMP) $@ $(TILE_RTL) flow/det_tile/setup.tcl flow/det_tile/synth.tcl \
		flow/common/platform.tcl flow/common/synthesis.tcl -- "$(YOSYS_VERSION)"

$(TILE)/1_synth.v: $(TILE)/1_synth.stamp
	NETLIST=$@ yosys -q -l $(TILE)/1_synth.log -c flow/det_tile/synth.tcl

$(TILE)/2_floorplan.stamp: $(TILE)/1_synth.v FORCE
	@$(STAMP) $@ $< flow/det_tile/setup.tcl flow/det_tile/floorplan.tcl $(COMMON) -- "$(OPENROAD_VERSION)" $(THREADS)

$(TILE)/2_floorplan.odb: $(TILE)/2_floorplan.stamp
	$(OPENROAD) -log $(TILE)/2_floorplan.log flow/det_tile/floorplan.tcl > /dev/null

$(TILE)/3_place.stamp: $(TILE)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/det_tile/setup.tcl flow/det_tile/place.tcl constraints/det_tile.func.sdc $(COMMON) \
		-- "$(OPENROAD_VERSION)" $(THREADS)

$(TILE)/3_place.odb: $(TILE)/3_place.stamp
	$(OPENROAD) -log $(TILE)/3_place.log flow/det_tile/place.tcl > /dev/null

$(TILE)/4_cts.stamp: $(TILE)/3_place.odb FORCE
	@$(STAMP) $@ $< flow/det_tile/setup.tcl flow/det_tile/clock.tcl constraints/det_tile.func.sdc $(COMMON) \
		-- "$(OPENROAD_VERSION)" $(THREADS)

$(TILE)/4_cts.odb: $(TILE)/4_cts.stamp
	$(OPENROAD) -log $(TILE)/4_cts.log flow/det_tile/clock.tcl > /dev/null

$(TILE)/5_1_grt.stamp: $(TILE)/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/det_tile/setup.tcl flow/det_tile/global_route.tcl constraints/det_tile.func.sdc $(COMMON) \
		-- "$(OPENROAD_VERSION)" $(THREADS)

$(TILE)/5_1_grt.odb: $(TILE)/5_1_grt.stamp
	$(OPENROAD) -log $(TILE)/5_1_grt.log flow/det_tile/global_route.tcl > /dev/null

$(TILE)/5_route.stamp: $(TILE)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< flow/det_tile/setup.tcl flow/det_tile/route.tcl $(COMMON) -- "$(OPENROAD_VERSION)" $(ROUTE_THREADS)

# Detailed routing is most of the run, so it gets a thread count of its own
$(TILE)/5_route.odb: $(TILE)/5_route.stamp
	THREADS=$(ROUTE_THREADS) $(OPENROAD) -log $(TILE)/5_route.log flow/det_tile/route.tcl > /dev/null

# Repair on extracted parasitics, with an incremental detailed route in each
# round, so it takes the routing thread count
$(TILE)/5_2_eco.stamp: $(TILE)/5_route.odb FORCE
	@$(STAMP) $@ $< flow/det_tile/setup.tcl flow/det_tile/eco.tcl flow/common/route_eco.tcl \
		flow/common/eco_stage.sh constraints/det_tile.func.sdc $(COMMON) -- "$(OPENROAD_VERSION)" $(ROUTE_THREADS)

$(TILE)/5_2_eco.odb: $(TILE)/5_2_eco.stamp
	THREADS=$(ROUTE_THREADS) flow/common/eco_stage.sh $(TILE)/5_2_eco flow/det_tile/eco.tcl $(OPENROAD)

# Fill, the final database, netlist and parasitics, and the GDS with the cells
# kept as instances
$(TILE)/6_final.stamp: $(TILE)/5_2_eco.odb FORCE
	@$(STAMP) $@ $< flow/det_tile/setup.tcl flow/det_tile/final.tcl constraints/det_tile.func.sdc $(COMMON) \
		-- "$(OPENROAD_VERSION)" $(THREADS) "$(KLAYOUT_VERSION)"

$(TILE)/6_final.odb: $(TILE)/6_final.stamp
	$(OPENROAD) -log $(TILE)/6_final.log flow/det_tile/final.tcl > /dev/null

$(TILE)/6_final.gds $(TILE)/6_final.v $(TILE)/6_final.spef: $(TILE)/6_final.odb ;

# TILE VIEWS
# One session a corner, at the paths that the top's sign-off configuration names
TILE_VIEWS := build/det_top/views
TILE_CORNERS := SS TT FF

tile-views: $(TILE_VIEWS)/det_tile.lef $(TILE_VIEWS)/det_tile.v $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/det_tile_$(corner).lib)

$(TILE)/7_views.stamp: $(TILE)/6_final.odb FORCE
	@$(STAMP) $@ $< $(TILE)/6_final.spef flow/det_tile/setup.tcl flow/det_tile/views.tcl flow/common/lef_pin_holes.py \
		constraints/det_tile.func.sdc \
		$(COMMON) -- "$(OPENROAD_VERSION)" $(THREADS)

$(TILE_VIEWS)/det_tile_%.lib: $(TILE)/7_views.stamp
	mkdir -p $(TILE_VIEWS)
	CORNER=$* VIEWS=$(TILE_VIEWS) $(OPENROAD) -log $(TILE)/7_views_$*.log flow/det_tile/views.tcl > /dev/null

$(TILE_VIEWS)/det_tile.lef: $(TILE_VIEWS)/det_tile_SS.lib ;

$(TILE_VIEWS)/det_tile.v: $(TILE)/6_final.v
	mkdir -p $(TILE_VIEWS)
	cp $< $@

tile-signoff: $(TILE)/6_final.odb
	$(SIGNOFF) run signoff/det_tile.toml -j $(SIGNOFF_CORES) --record --out build/signoff/det_tile

tile-route-picture: $(TILE)/6_final.odb
	klayout -zz -rd layout=$(TILE)/6_final.gds -rd picture=$(TILE)/6_final.png -r flow/det_tile/route_picture.py
	mkdir -p runs/pictures
	cp $(TILE)/6_final.png runs/pictures/det_tile_route.png

tile-early: $(TILE)/3_place.odb
	$(SIGNOFF) run signoff/det_tile.toml --early $< --out build/flow/early_tile

tile-check: $(TILE)/3_place.odb
	LEVEL=det_tile SETTINGS=flow/det_tile/setup.tcl ODB=$< $(OPENROAD) -log $(TILE)/check_floorplan.log scripts/check_floorplan.tcl

tile-picture: $(TILE)/3_place.odb
	ODB=$< DEF=$(TILE)/3_place.def $(OPENROAD) flow/common/write_def.tcl > /dev/null
	klayout -zz -rd layout=$(TILE)/3_place.def -rd picture=$(TILE)/3_place.png -r flow/common/picture.py
	mkdir -p runs/pictures
	cp $(TILE)/3_place.png runs/pictures/det_tile_place.png

# Cell counts at the smaller list sizes, in scratch folders of their own
tile-sizes:
	for size in 3 2; do \
		mkdir -p build/flow/list_size_$$size; \
		NETLIST=build/flow/list_size_$$size/1_synth.v PARAMETERS=LIST_SIZE=$$size \
			yosys -q -l build/flow/list_size_$$size/1_synth.log -c flow/det_tile/synth.tcl; \
	done

# DET_TOP
TOP := build/det_top
TOP_RTL := $(call design_files,design.json)

top-synth: $(TOP)/1_synth.v

$(TOP)/1_synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) flow/det_top/setup.tcl flow/det_top/synth.tcl \
		flow/common/platform.tcl flow/common/synthesis.tcl -- "$(YOSYS_VERSION)"

$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	NETLIST=$@ yosys -q -l $(TOP)/1_synth.log -c flow/det_top/synth.tcl

top-early: $(TOP)/1_synth.v
	$(SIGNOFF) run signoff/det_top.toml --early $< --out build/flow/early_top

# CHECKS
bench:
	$(SIGNOFF) run signoff/det_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/ci/bench

# The tile's own testbench runs under the tile's configuration
tile-bench:
	$(SIGNOFF) run signoff/det_tile.toml --only bench -j $(SIGNOFF_CORES) --out build/ci/tile_bench

# Each case must make the floorplan check fail, and for its own reason
test-floorplan-check: $(TILE)/3_place.odb
	mkdir -p build/flow
	rm -f build/flow/check_wrong_layer.log build/flow/check_moved_pin.log build/flow/moved_pin.odb
	! LEVEL=det_tile SETTINGS=tests/cases/floorplan_check/wrong_layer.tcl ODB=$< \
		$(OPENROAD) -log build/flow/check_wrong_layer.log scripts/check_floorplan.tcl > /dev/null
	grep -q "FAIL signal_layers M2-M7 reaches above M6" build/flow/check_wrong_layer.log
	ODB=$< OUT=build/flow/moved_pin.odb $(OPENROAD) tests/cases/floorplan_check/moved_pin.tcl > /dev/null
	! LEVEL=det_tile SETTINGS=flow/det_tile/setup.tcl ODB=build/flow/moved_pin.odb \
		$(OPENROAD) -log build/flow/check_moved_pin.log scripts/check_floorplan.tcl > /dev/null
	grep -q "FAIL pin det_clk is on the north edge" build/flow/check_moved_pin.log
	@echo "floorplan check failed on both bad inputs"

# The flow's own checks must each stop a stage on a broken input
test-flow-checks: $(TILE)/3_place.odb
	mkdir -p build/flow
	ODB=$< $(OPENROAD) -log build/flow/test_flow_checks.log tests/cases/flow_checks/bad_inputs.tcl > /dev/null

# The repair stage's driver must resume a stage that hands over and stop one
# that hands over without a state, without end, or fails
test-eco-stage:
	tests/cases/eco_stage/run.sh build/flow/eco_stage

ci: bench tile-bench tile-place tile-check test-floorplan-check test-flow-checks tile-early top-early four-state test-flat-timing test-targets-tile \
	test-compare-builds test-eco-stage

# DET_TOP FLOORPLAN AND PLACEMENT
include flow/det_top/rules.mk

# OWN CHECKS: SCAN SHIFT AND FOUR-STATE SIMULATION
include scripts/checks.mk

# SIGN-OFF OF BOTH LEVELS
# Hours long, so outside CI. The top's levels check reads the tile's own run.
.PHONY: top-signoff signoff

top-signoff: $(TOP)/6_final.odb
	$(SIGNOFF) run signoff/det_top.toml -j $(SIGNOFF_CORES) --record --out build/signoff/det_top

# Then the leakage recovery of each level, the recovered levels' sign-off and
# own checks, and the hand-off views. One graph, run RELEASE_JOBS at a time: the
# tile's sign-off, recovery and checks go on beside the top's layout, which is
# the longest chain. Each stage keeps its pinned thread count, so the results do
# not depend on the order. -k makes every check that can run, run.
RELEASE_JOBS ?= 3
RELEASE_GOALS := tile-signoff top-signoff scan-shift-tile scan-shift-top four-state flat-timing \
	targets-tile targets-top tile-eco-signoff top-eco-signoff scan-shift-tile-eco scan-shift-top-eco \
	flat-timing-eco targets-tile-eco targets-top-eco views
.PHONY: release-graph

signoff:
	$(MAKE) -k -j$(RELEASE_JOBS) release-graph

# The top's layout is listed first so that it takes the first free slot
release-graph: top-final tile-views $(RELEASE_GOALS)

include flow/eco.mk
include flow/views.mk

# What each step reads beyond its own prerequisites: the checks read the final
# databases and the sign-off runs' folders, the recoveries their level's
# sign-off report, and each top run its tile's run. The edges hold only inside
# this graph, so that each check can still be made alone on what is built.
ifneq ($(filter release-graph,$(MAKECMDGOALS)),)
top-signoff: tile-signoff tile-views
scan-shift-tile targets-tile: $(TILE)/6_final.odb
scan-shift-top: $(TOP)/6_final.odb $(TILE)/6_final.odb
targets-top: $(TOP)/6_final.odb tile-views
flat-timing: tile-signoff top-signoff
$(TILE_ECO)/vt_recover.stamp: tile-signoff
$(TOP_ECO)/vt_recover.stamp: top-signoff
tile-eco-signoff: tile-eco-views tile-signoff
top-eco-signoff: tile-eco-signoff top-signoff
flat-timing-eco: tile-eco-signoff top-eco-signoff
endif
