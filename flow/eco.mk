# LEAKAGE RECOVERY
# Vt swaps on copies of the closed tile and top. The closed databases are read
# and never written, and the recovered ones, their views and reports go to
# folders of their own.
.PHONY: tile-eco tile-eco-views top-eco targets-tile-eco targets-top-eco
.PHONY: tile-eco-signoff top-eco-signoff top-eco-bumps

TILE_ECO := build/det_tile_eco
TOP_ECO := build/det_top_eco
TILE_ECO_VIEWS := $(TILE_ECO)/views
ECO_THREADS ?= 4
ECO_SCRIPTS := flow/common/vt_recover.tcl flow/common/platform.tcl flow/common/checks.tcl

tile-eco: $(TILE_ECO)/6_final.odb
tile-eco-views: $(TILE_ECO_VIEWS)/det_tile.lef $(TILE_ECO_VIEWS)/det_tile.v \
	$(foreach corner,$(TILE_CORNERS),$(TILE_ECO_VIEWS)/det_tile_$(corner).lib)
top-eco: $(TOP_ECO)/6_final.odb

# DET_TILE
# The swaps keep the closed tile's slack as its sign-off run found it, so that
# run comes first (make tile-signoff)
TILE_SIGNOFF_REPORT := build/signoff/det_tile/report.json

$(TILE_ECO)/vt_recover.stamp: $(TILE)/6_final.odb FORCE
	@$(STAMP) $@ $< $(TILE)/6_final.spef $(TILE_SIGNOFF_REPORT) flow/det_tile/setup.tcl flow/det_tile/vt_recover.tcl \
		constraints/det_tile.func.sdc $(ECO_SCRIPTS) -- "$(OPENROAD_VERSION)" $(ECO_THREADS) "$(KLAYOUT_VERSION)"

$(TILE_ECO)/6_final.odb: $(TILE_ECO)/vt_recover.stamp
	START=$(TILE) ECO=$(TILE_ECO) SIGNOFF_REPORT=$(TILE_SIGNOFF_REPORT) THREADS=$(ECO_THREADS) \
		$(OPENROAD) -log $(TILE_ECO)/vt_recover.log flow/det_tile/vt_recover.tcl > /dev/null

$(TILE_ECO)/6_final.gds $(TILE_ECO)/6_final.v $(TILE_ECO)/6_final.spef: $(TILE_ECO)/6_final.odb ;

# RECOVERED TILE VIEWS
# Made as the tile-views rules make them, one corner a session. views.tcl
# reads the tile from build/det_tile, so each session runs in a scratch folder
# of links whose build/det_tile is the recovered tile.
$(TILE_ECO)/7_views.stamp: $(TILE_ECO)/6_final.odb FORCE
	@$(STAMP) $@ $< $(TILE_ECO)/6_final.spef flow/det_tile/setup.tcl flow/det_tile/views.tcl \
		flow/common/lef_pin_holes.py constraints/det_tile.func.sdc $(COMMON) -- "$(OPENROAD_VERSION)" $(ECO_THREADS)

$(TILE_ECO_VIEWS)/det_tile_%.lib: $(TILE_ECO)/7_views.stamp
	mkdir -p $(TILE_ECO_VIEWS)
	run=$$(mktemp -d); status=0; \
	mkdir $$run/build; \
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $$run; \
	ln -s $(abspath $(TILE_ECO)) $$run/build/det_tile; \
	(cd $$run && CORNER=$* VIEWS=$(abspath $(TILE_ECO_VIEWS)) THREADS=$(ECO_THREADS) \
		$(OPENROAD) -log $(abspath $(TILE_ECO))/7_views_$*.log flow/det_tile/views.tcl > /dev/null) || status=$$?; \
	rm -r $$run; \
	exit $$status

$(TILE_ECO_VIEWS)/det_tile.lef: $(TILE_ECO_VIEWS)/det_tile_SS.lib ;

$(TILE_ECO_VIEWS)/det_tile.v: $(TILE_ECO)/6_final.v
	mkdir -p $(TILE_ECO_VIEWS)
	cp $< $@

# DET_TOP
# Recovered with the recovered tile's views, and streamed with its GDS. The
# closed top's sign-off run comes first here too (make top-signoff).
TOP_SIGNOFF_REPORT := build/signoff/det_top/report.json
TOP_ECO_TILE := $(TILE_ECO_VIEWS)/det_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_ECO_VIEWS)/det_tile_$(corner).lib) \
	$(TILE_ECO)/6_final.gds

$(TOP_ECO)/vt_recover.stamp: $(TOP)/6_final.odb $(TOP_ECO_TILE) $(MACRO_LEFS) FORCE
	@$(STAMP) $@ $< $(TOP)/6_final.spef $(TOP_SIGNOFF_REPORT) $(TOP_ECO_TILE) $(MACRO_LEFS) flow/det_top/setup.tcl \
		flow/det_top/vt_recover.tcl constraints/det_top.func.sdc $(ECO_SCRIPTS) \
		-- "$(OPENROAD_VERSION)" $(ECO_THREADS) "$(KLAYOUT_VERSION)"

$(TOP_ECO)/6_final.odb: $(TOP_ECO)/vt_recover.stamp
	START=$(TOP) ECO=$(TOP_ECO) SIGNOFF_REPORT=$(TOP_SIGNOFF_REPORT) TILE_VIEWS=$(TILE_ECO_VIEWS) \
		TILE_GDS=$(TILE_ECO)/6_final.gds THREADS=$(ECO_THREADS) \
		$(OPENROAD) -log $(TOP_ECO)/vt_recover.log flow/det_top/vt_recover.tcl > /dev/null

$(TOP_ECO)/6_final.gds $(TOP_ECO)/6_final.v $(TOP_ECO)/6_final.spef: $(TOP_ECO)/6_final.odb ;

# TARGET FIGURES
# The Vt shares bind on the recovered databases
targets-tile-eco: $(TILE_ECO)/6_final.odb
	$(call TARGETS_TILE,$<,$(TILE_ECO)/6_final.spef,$(TILE_ECO)/targets,recovered)
	cat $(TILE_ECO)/targets.txt

targets-top-eco: $(TOP_ECO)/6_final.odb $(TOP_ECO_TILE)
	$(call TARGETS_CHANNELS,$<,$(TOP_ECO)/check_floorplan.log)
	$(call TARGETS_TOP,$<,$(TOP_ECO)/6_final.spef,$(TOP_ECO)/targets,recovered,$(TOP_ECO)/check_floorplan.log,\
		$(TILE_ECO_VIEWS))
	cat $(TOP_ECO)/targets.txt

# SIGN-OFF
# The top's levels check reads the recovered tile's own run
tile-eco-signoff: $(TILE_ECO)/6_final.odb
	$(SIGNOFF) run signoff/det_tile-eco.toml -j $(SIGNOFF_CORES) --record --out build/signoff/det_tile-eco

top-eco-signoff: $(TOP_ECO)/6_final.odb
	$(SIGNOFF) run signoff/det_top-eco.toml -j $(SIGNOFF_CORES) --record --out build/signoff/det_top-eco

top-eco-bumps: $(TOP_ECO)/6_final.odb
	python3 scripts/bump_sources.py --odb $< --config signoff/det_top-eco.toml

# OWN CHECKS ON THE RECOVERED DATABASES
# Flat timing reads what the recovered levels' sign-off runs leave, as it does
# for the closed ones; scan shift simulates the recovered netlists.
.PHONY: flat-timing-eco scan-shift-tile-eco scan-shift-top-eco

flat-timing-eco:
	$(MAKE) flat-timing FLAT=build/flat_eco FLAT_TILE=build/signoff/det_tile-eco FLAT_TOP=build/signoff/det_top-eco

scan-shift-tile-eco: $(TILE_ECO)/6_final.odb
	mkdir -p $(DFT)
	python3 scripts/scan_shift.py det_tile --netlist $(TILE_ECO)/6_final.v --work $(DFT)/scan_det_tile_eco 2>&1 \
		| tee $(DFT)/scan_shift_tile_eco.log

scan-shift-top-eco: $(TOP_ECO)/6_final.odb
	mkdir -p $(DFT)
	python3 scripts/scan_shift.py det_top --netlist $(TOP_ECO)/6_final.v --tile-netlist $(TILE_ECO)/6_final.v \
		--work $(DFT)/scan_det_top_eco 2>&1 | tee $(DFT)/scan_shift_top_eco.log
