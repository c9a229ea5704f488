.PHONY: top-views top-floorplan top-place top-route-check top-picture top-place-early
.PHONY: top-check test-top-floorplan-check
.PHONY: top-cts top-grt top-route top-route-eco top-mend top-final top-route-picture

TOP_VIEWS := $(TOP)/early_views
TOP_SCRIPTS := flow/det_top/setup.tcl flow/det_top/scan.tcl $(COMMON)

# The views that the top reads are named once, by tile_views in setup.tcl
TOP_TILE_VIEWS := $(shell sed -n 's/^set tile_views //p' flow/det_top/setup.tcl)
TOP_TILE_LEF := $(TOP_TILE_VIEWS)/det_tile.lef
TOP_TILE_LIBS := $(TOP_TILE_VIEWS)/det_tile_SS.lib $(TOP_TILE_VIEWS)/det_tile_FF.lib

top-views: $(TOP_VIEWS)/det_tile.lef $(TOP_VIEWS)/det_tile_SS.lib $(TOP_VIEWS)/det_tile_TT.lib $(TOP_VIEWS)/det_tile_FF.lib
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb

# TILE VIEWS AT THE CLOCK TREE
# One session a corner, and the abstract from the SS session. The top's
# floorplan and placement read these, so they can run while the tile routes.
# The clock tree and later stages read the final tile's views.
$(TOP_VIEWS)/det_tile.stamp: $(TILE)/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/det_tile/setup.tcl flow/det_top/tile_views.tcl flow/common/lef_pin_holes.py \
		constraints/det_tile.func.sdc $(COMMON) \
		-- "$(OPENROAD_VERSION)" $(THREADS)

$(TOP_VIEWS)/det_tile_%.lib: $(TOP_VIEWS)/det_tile.stamp
	CORNER=$* $(OPENROAD) -log $(TOP_VIEWS)/det_tile_$*.log flow/det_top/tile_views.tcl > /dev/null

$(TOP_VIEWS)/det_tile.lef: $(TOP_VIEWS)/det_tile_SS.lib ;

# SRAM VIEWS
# Run-time copies of the fakeram LEFs, with holes in the obstructions at the
# pins and the supply rails cut back from them
MACRO_LEFS := $(TOP)/macro_lefs/fakeram7_2048x39.lef $(TOP)/macro_lefs/fakeram_256x64.lef

# The options are part of the stamp, so a new margin makes new copies
MACRO_LEF_OPTIONS := --margin 0.2 --adjacent --rail-margin 0.12

# Kept, or make would delete them as intermediate files and copy again
.SECONDARY: $(MACRO_LEFS:.lef=.stamp)

$(TOP)/macro_lefs/%.stamp: FORCE
	@$(STAMP) $@ flow/common/lef_pin_holes.py $(FLOW_HOME)/platforms/asap7/lef/$*.lef -- "$(MACRO_LEF_OPTIONS)"

$(TOP)/macro_lefs/%.lef: $(TOP)/macro_lefs/%.stamp
	mkdir -p $(TOP)/macro_lefs
	python3 flow/common/lef_pin_holes.py $(FLOW_HOME)/platforms/asap7/lef/$*.lef $@ --macro $* \
		$(MACRO_LEF_OPTIONS)

# FLOORPLAN
$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.v $(TOP_VIEWS)/det_tile.lef $(TOP_VIEWS)/det_tile_SS.lib $(MACRO_LEFS) FORCE
	@$(STAMP) $@ $(TOP)/1_synth.v $(TOP_VIEWS)/det_tile.lef $(TOP_VIEWS)/det_tile_SS.lib $(MACRO_LEFS) \
		flow/det_top/floorplan.tcl $(TOP_SCRIPTS) -- "$(OPENROAD_VERSION)" $(THREADS)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	$(OPENROAD) -log $(TOP)/2_floorplan.log flow/det_top/floorplan.tcl > /dev/null

# PLACEMENT
$(TOP)/3_place.stamp: $(TOP)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/det_top/place.tcl constraints/det_top.func.sdc $(TOP_SCRIPTS) \
		-- "$(OPENROAD_VERSION)" $(THREADS)

$(TOP)/3_place.odb: $(TOP)/3_place.stamp
	$(OPENROAD) -log $(TOP)/3_place.log flow/det_top/place.tcl > /dev/null

# Global route of the placed top, to show that the turned SRAMs' pins are reached
top-route-check: $(TOP)/3_place.odb
	$(OPENROAD) -log $(TOP)/3_route_check.log flow/det_top/route_check.tcl > /dev/null

top-picture: $(TOP)/3_place.odb
	ODB=$< DEF=$(TOP)/3_place.def $(OPENROAD) flow/det_top/write_def.tcl > /dev/null
	klayout -zz -rd layout=$(TOP)/3_place.def -rd tile_lef=$(TOP_TILE_LEF) -rd picture=$(TOP)/3_place.png \
		-r flow/det_top/picture.py
	mkdir -p runs/pictures
	cp $(TOP)/3_place.png runs/pictures/det_top_place.png

# CLOCK TREE, ROUTING AND FINAL
# Their own thread counts, so that the placement stamps keep the Makefile's
TOP_THREADS ?= 6
TOP_ROUTE_THREADS ?= 12
TOP_STAGE_SCRIPTS := flow/det_top/setup.tcl flow/common/platform.tcl flow/common/checks.tcl

top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-route-eco: $(TOP)/5_2_eco.odb
top-mend: $(TOP)/5_3_mend.odb
top-final: $(TOP)/6_final.odb

$(TOP)/4_cts.stamp: $(TOP)/3_place.odb $(TOP_TILE_LEF) $(TOP_TILE_LIBS) FORCE
	@$(STAMP) $@ $< $(TOP_TILE_LEF) $(TOP_TILE_LIBS) flow/det_top/clock.tcl constraints/det_top.func.sdc \
		$(TOP_STAGE_SCRIPTS) -- "$(OPENROAD_VERSION)" $(TOP_THREADS)

$(TOP)/4_cts.odb: $(TOP)/4_cts.stamp
	THREADS=$(TOP_THREADS) $(OPENROAD) -log $(TOP)/4_cts.log flow/det_top/clock.tcl > /dev/null

$(TOP)/5_1_grt.stamp: $(TOP)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(TOP_TILE_LEF) $(TOP_TILE_LIBS) flow/det_top/global_route.tcl constraints/det_top.func.sdc \
		$(TOP_STAGE_SCRIPTS) -- "$(OPENROAD_VERSION)" $(TOP_THREADS)

# Status 76 is the router's stop in a repair round (global_route.tcl), and the
# stage is then made again with the repair on placement parasitics
$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.stamp
	rm -f $(TOP)/5_1_grt_stopped.log
	THREADS=$(TOP_THREADS) $(OPENROAD) -log $(TOP)/5_1_grt.log flow/det_top/global_route.tcl > /dev/null || { \
		test $$? -eq 76 && mv $(TOP)/5_1_grt.log $(TOP)/5_1_grt_stopped.log && \
		THREADS=$(TOP_THREADS) REPAIR_PARASITICS=placement $(OPENROAD) -log $(TOP)/5_1_grt.log \
			flow/det_top/global_route.tcl > /dev/null; }

# Router markers other than those at the fakeram pins stop the stage, unless
# TOP_ROUTE_ALLOWED_MARKERS lets a counted few through
TOP_ROUTE_ALLOWED_MARKERS ?= 0

$(TOP)/5_route.stamp: $(TOP)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< $(TOP_TILE_LEF) flow/det_top/route.tcl $(TOP_STAGE_SCRIPTS) \
		-- "$(OPENROAD_VERSION)" $(TOP_ROUTE_THREADS) $(TOP_ROUTE_ALLOWED_MARKERS)

$(TOP)/5_route.odb: $(TOP)/5_route.stamp
	THREADS=$(TOP_ROUTE_THREADS) ALLOWED_MARKERS=$(TOP_ROUTE_ALLOWED_MARKERS) $(OPENROAD) -log $(TOP)/5_route.log \
		flow/det_top/route.tcl > /dev/null

# Repair on extracted parasitics, with an incremental detailed route in each
# round, so it takes the routing thread count
$(TOP)/5_2_eco.stamp: $(TOP)/5_route.odb FORCE
	@$(STAMP) $@ $< $(TOP_TILE_LEF) $(TOP_TILE_LIBS) flow/det_top/eco.tcl flow/common/route_eco.tcl \
		flow/common/eco_stage.sh constraints/det_top.func.sdc $(TOP_STAGE_SCRIPTS) -- "$(OPENROAD_VERSION)" $(TOP_ROUTE_THREADS)

$(TOP)/5_2_eco.odb: $(TOP)/5_2_eco.stamp
	THREADS=$(TOP_ROUTE_THREADS) flow/common/eco_stage.sh $(TOP)/5_2_eco flow/det_top/eco.tcl $(OPENROAD)

# Repeaters on the repaired database for the nets whose routed wire is long
# (flow/common/route_mend.tcl), with an incremental detailed route in each
# round, so it takes the routing thread count too
$(TOP)/5_3_mend.stamp: $(TOP)/5_2_eco.odb FORCE
	@$(STAMP) $@ $< $(TOP_TILE_LEF) $(TOP_TILE_LIBS) flow/det_top/mend.tcl flow/common/route_mend.tcl \
		flow/common/route_eco.tcl flow/common/eco_stage.sh constraints/det_top.func.sdc $(TOP_STAGE_SCRIPTS) \
		-- "$(OPENROAD_VERSION)" $(TOP_ROUTE_THREADS)

$(TOP)/5_3_mend.odb: $(TOP)/5_3_mend.stamp
	THREADS=$(TOP_ROUTE_THREADS) flow/common/eco_stage.sh $(TOP)/5_3_mend flow/det_top/mend.tcl $(OPENROAD)

# The GDS takes the tile's own, so the tile's final stage comes first
$(TOP)/6_final.stamp: $(TOP)/5_3_mend.odb $(TILE)/6_final.gds FORCE
	@$(STAMP) $@ $< $(TILE)/6_final.gds $(TOP_TILE_LEF) $(TOP_TILE_LIBS) flow/det_top/final.tcl \
		constraints/det_top.func.sdc $(TOP_STAGE_SCRIPTS) -- "$(OPENROAD_VERSION)" $(TOP_THREADS) "$(KLAYOUT_VERSION)"

$(TOP)/6_final.odb: $(TOP)/6_final.stamp
	THREADS=$(TOP_THREADS) $(OPENROAD) -log $(TOP)/6_final.log flow/det_top/final.tcl > /dev/null

$(TOP)/6_final.gds $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb ;

top-route-picture: $(TOP)/5_route.odb
	ODB=$< DEF=$(TOP)/5_route.def $(OPENROAD) flow/det_top/write_def.tcl > /dev/null
	klayout -zz -rd layout=$(TOP)/5_route.def -rd tile_lef=$(TOP_TILE_LEF) -rd wires=1 \
		-rd picture=$(TOP)/5_route.png -r flow/det_top/picture.py
	mkdir -p runs/pictures
	cp $(TOP)/5_route.png runs/pictures/det_top_route.png

top-place-early: $(TOP)/3_place.odb
	$(SIGNOFF) run signoff/det_top.toml --early $< --out build/topflow/early

# CHECKS
TOP_CHECK := build/topcheck
TOP_CASES := tests/cases/floorplan_check
CHECK_TOP = LEVEL=det_top SETTINGS=$(1) ODB=$(2) $(OPENROAD) -log $(TOP_CHECK)/cases/check_$(3).log scripts/check_floorplan.tcl > /dev/null
EDIT_TOP = ODB=$(TOP)/3_place.odb OUT=$(TOP_CHECK)/cases/$(1).odb $(OPENROAD) $(TOP_CASES)/$(1).tcl > /dev/null

top-check: $(TOP)/3_place.odb
	mkdir -p $(TOP_CHECK)
	LEVEL=det_top SETTINGS=flow/det_top/setup.tcl ODB=$< $(OPENROAD) -log $(TOP_CHECK)/check_floorplan.log scripts/check_floorplan.tcl

# Each case must make the top check fail, and for its own reason. The edited
# databases go to the scratch folder and never over the placed top.
test-top-floorplan-check: $(TOP)/3_place.odb
	rm -rf $(TOP_CHECK)/cases
	mkdir -p $(TOP_CHECK)/cases
	! $(call CHECK_TOP,$(TOP_CASES)/wide_channel.tcl,$<,wide_channel)
	grep -qF "FAIL tile_channel 12.0 um is wider than 10.0 um" $(TOP_CHECK)/cases/check_wide_channel.log
	$(call EDIT_TOP,turned_ram)
	! $(call CHECK_TOP,flow/det_top/setup.tcl,$(TOP_CHECK)/cases/turned_ram.odb,turned_ram)
	grep -qF "in the upper SRAM row is turned R0, not R90" $(TOP_CHECK)/cases/check_turned_ram.log
	$(call EDIT_TOP,crossed_chain)
	! $(call CHECK_TOP,flow/det_top/setup.tcl,$(TOP_CHECK)/cases/crossed_chain.odb,crossed_chain)
	grep -qF "FAIL chain 0 passes through g_tile[1].u_tile scan_in[0], not g_tile[0].u_tile scan_in[0]" \
		$(TOP_CHECK)/cases/check_crossed_chain.log
	$(call EDIT_TOP,mixed_clock)
	! $(call CHECK_TOP,flow/det_top/setup.tcl,$(TOP_CHECK)/cases/mixed_clock.odb,mixed_clock)
	grep -qE "FAIL chain 0 mixes clocks, with 1 of its [0-9]+ flops on ring_clk instead of det_clk" \
		$(TOP_CHECK)/cases/check_mixed_clock.log
	$(call EDIT_TOP,synchronizer_last)
	! $(call CHECK_TOP,flow/det_top/setup.tcl,$(TOP_CHECK)/cases/synchronizer_last.odb,synchronizer_last)
	grep -qF "FAIL the last top flop of chain 16 is the synchronizer first stage" \
		$(TOP_CHECK)/cases/check_synchronizer_last.log
	@echo "top floorplan check failed on every bad input"

# The clock stage must refuse a top placed with another abstract than the
# final tile's. One obstruction is moved in a copy of the abstract.
.PHONY: test-abstract-check
test-abstract-check: $(TOP_TILE_LEF)
	rm -rf $(TOP_CHECK)/abstract
	mkdir -p $(TOP_CHECK)/abstract
	sed '0,/RECT 0.000 0.000 101.918 73.986/s//RECT 0.000 0.000 101.918 73.229/' $(TOP_TILE_LEF) \
		> $(TOP_CHECK)/abstract/det_tile.lef
	! cmp -s $(TOP_TILE_LEF) $(TOP_CHECK)/abstract/det_tile.lef
	! EARLY_TILE_VIEWS=$(TOP_CHECK)/abstract THREADS=1 $(OPENROAD) flow/det_top/clock.tcl > $(TOP_CHECK)/abstract/clock.log
	grep -qF "$(TOP_CHECK)/abstract/det_tile.lef and $(TOP_TILE_LEF) differ" $(TOP_CHECK)/abstract/clock.log
	@echo "the clock stage refused a different abstract"
