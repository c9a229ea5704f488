# HAND-OFF VIEWS
# Each level's views from its recovered database, in build/views/<level>:
# GDS, LEF, Liberty at SS, TT and FF, the Verilog netlist, SPEF and the SDC of
# each mode, with a list of their checksums. None of them is committed.
# The tile's Liberty and abstract are the views that the recovered top was
# built and signed off with; the top's are written by flow/common/handoff.tcl.
.PHONY: views tile-handoff top-handoff

HANDOFF := build/views
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/common/handoff.tcl flow/common/lef_pin_holes.py flow/common/platform.tcl \
	flow/common/checks.tcl

TILE_HANDOFF := $(HANDOFF)/det_tile/det_tile.gds $(HANDOFF)/det_tile/det_tile.lef $(HANDOFF)/det_tile/det_tile.v \
	$(HANDOFF)/det_tile/det_tile.spef $(foreach corner,$(TILE_CORNERS),$(HANDOFF)/det_tile/det_tile_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/det_tile/det_tile.$(mode).sdc)
TOP_HANDOFF := $(HANDOFF)/det_top/det_top.gds $(HANDOFF)/det_top/det_top.lef $(HANDOFF)/det_top/det_top.v \
	$(HANDOFF)/det_top/det_top.spef $(foreach corner,$(TILE_CORNERS),$(HANDOFF)/det_top/det_top_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/det_top/det_top.$(mode).sdc)

views: $(HANDOFF)/MANIFEST.sha256
tile-handoff: $(TILE_HANDOFF)
top-handoff: $(TOP_HANDOFF)

$(HANDOFF)/MANIFEST.sha256: $(TILE_HANDOFF) $(TOP_HANDOFF)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^) > MANIFEST.sha256
	cat $@

# DET_TILE
$(HANDOFF)/det_tile/det_tile.gds: $(TILE_ECO)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/det_tile/det_tile.v: $(TILE_ECO)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/det_tile/det_tile.spef: $(TILE_ECO)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/det_tile/det_tile.lef: $(TILE_ECO_VIEWS)/det_tile.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/det_tile/det_tile_%.lib: $(TILE_ECO_VIEWS)/det_tile_%.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/det_tile/det_tile.%.sdc: $(TILE_ECO)/6_final.odb constraints/det_tile.%.sdc $(HANDOFF_SCRIPTS)
	mkdir -p $(@D)
	LEVEL=det_tile VIEW=sdc MODE=$* DB=$< OUT=$@ THREADS=$(ECO_THREADS) \
		$(OPENROAD) -log $(@D)/det_tile.$*.sdc.log flow/common/handoff.tcl > /dev/null

# DET_TOP
$(HANDOFF)/det_top/det_top.gds: $(TOP_ECO)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/det_top/det_top.v: $(TOP_ECO)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/det_top/det_top.spef: $(TOP_ECO)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

TOP_HANDOFF_RUN = LEVEL=det_top DB=$(TOP_ECO)/6_final.odb SPEF=$(TOP_ECO)/6_final.spef TILE_VIEWS=$(TILE_ECO_VIEWS) \
	THREADS=$(ECO_THREADS)

$(HANDOFF)/det_top/det_top.lef: $(TOP_ECO)/6_final.odb $(TOP_ECO_TILE) $(HANDOFF_SCRIPTS)
	mkdir -p $(@D)
	$(TOP_HANDOFF_RUN) VIEW=lef OUT=$@ $(OPENROAD) -log $(@D)/det_top.lef.log flow/common/handoff.tcl > /dev/null

$(HANDOFF)/det_top/det_top_%.lib: $(TOP_ECO)/6_final.odb $(TOP_ECO_TILE) constraints/det_top.func.sdc $(HANDOFF_SCRIPTS)
	mkdir -p $(@D)
	$(TOP_HANDOFF_RUN) VIEW=lib CORNER=$* OUT=$@ $(OPENROAD) -log $(@D)/det_top_$*.lib.log \
		flow/common/handoff.tcl > /dev/null

$(HANDOFF)/det_top/det_top.%.sdc: $(TOP_ECO)/6_final.odb $(TOP_ECO_TILE) constraints/det_top.%.sdc $(HANDOFF_SCRIPTS)
	mkdir -p $(@D)
	$(TOP_HANDOFF_RUN) VIEW=sdc MODE=$* OUT=$@ $(OPENROAD) -log $(@D)/det_top.$*.sdc.log \
		flow/common/handoff.tcl > /dev/null
