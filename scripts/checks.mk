.PHONY: scan-shift-tile scan-shift-top four-state test-scan-shift test-four-state

DFT := build/dft
SCAN_CASES := tests/cases/scan_shift
SCAN_TOP_NETLIST = $(firstword $(wildcard build/det_top/6_final.v) $(shell ls -t build/det_top/4_cts.v build/det_top/3_place.v 2>/dev/null))
SCAN_TILE_NETLIST = $(firstword $(wildcard build/det_tile/6_final.v) $(shell ls -t build/det_tile/4_cts.v build/det_tile/3_place.v 2>/dev/null))

# SCAN SHIFT
scan-shift-tile:
	mkdir -p $(DFT)
	python3 scripts/scan_shift.py det_tile 2>&1 | tee $(DFT)/scan_shift_tile.log

scan-shift-top:
	mkdir -p $(DFT)
	python3 scripts/scan_shift.py det_top --netlist $(SCAN_TOP_NETLIST) 2>&1 | tee $(DFT)/scan_shift_top.log

# FOUR-STATE RESET
four-state:
	mkdir -p $(DFT)
	python3 scripts/four_state.py 2>&1 | tee $(DFT)/four_state.log

# BAD INPUTS
# Each edited copy must make its check fail, and for its own reason
SCAN_CASE = python3 $(SCAN_CASES)/bad_netlist.py $(1) $(SCAN_TILE_NETLIST) $(DFT)/cases/$(1).v > /dev/null && \
	! python3 scripts/scan_shift.py det_tile --netlist $(DFT)/cases/$(1).v --work $(DFT)/cases/$(1) \
		> $(DFT)/cases/$(1).log

test-scan-shift:
	rm -rf $(DFT)/cases/swapped_links* $(DFT)/cases/tied_scan_in* $(DFT)/cases/tied_enable*
	mkdir -p $(DFT)/cases
	$(call SCAN_CASE,swapped_links)
	grep -qE "FAIL 5 of [0-9]+ scan flops of det_tile are on no chain" $(DFT)/cases/swapped_links.log
	$(call SCAN_CASE,tied_scan_in)
	grep -qF "FAIL det_tile: the chain from scan_in[0] stops at net" $(DFT)/cases/tied_scan_in.log
	$(call SCAN_CASE,tied_enable)
	grep -qE "FAIL chain 0: .* bits wrong" $(DFT)/cases/tied_enable.log
	@echo "scan shift check failed on every bad input"

test-four-state:
	rm -rf $(DFT)/cases/no_llr_valid_reset
	mkdir -p $(DFT)/cases/no_llr_valid_reset
	cp -r rtl $(DFT)/cases/no_llr_valid_reset/
	sed -i -f tests/cases/four_state/no_llr_valid_reset.sed $(DFT)/cases/no_llr_valid_reset/rtl/top/det_gearbox.v
	! cmp -s rtl/top/det_gearbox.v $(DFT)/cases/no_llr_valid_reset/rtl/top/det_gearbox.v
	! python3 scripts/four_state.py --rtl $(DFT)/cases/no_llr_valid_reset --work $(DFT)/cases/no_llr_valid_reset/sim \
		> $(DFT)/cases/no_llr_valid_reset.log
	grep -qF "FAIL llr_valid is x in reset" $(DFT)/cases/no_llr_valid_reset.log
	@echo "four-state check failed on the bad input"

# BUMP FEED POINTS
# The top's power.sources follow the M9 straps of the database under the bump plan
.PHONY: top-bumps test-bump-sources

BUMP_ODB ?= $(TOP)/6_final.odb
BUMP_WORK ?= build/bumps

top-bumps:
	python3 scripts/bump_sources.py --odb $(BUMP_ODB) --config signoff/det_top.toml

# The edited database and configuration stay in the scratch folder
test-bump-sources:
	rm -rf $(BUMP_WORK)/cases
	mkdir -p $(BUMP_WORK)/cases
	ODB=$(BUMP_ODB) OUT=$(BUMP_WORK)/cases/no_vss_strap.odb \
		$(OPENROAD) -threads 1 tests/cases/bump_sources/no_vss_strap.tcl > /dev/null
	cp signoff/det_top.toml $(BUMP_WORK)/cases/det_top.toml
	! python3 scripts/bump_sources.py --odb $(BUMP_WORK)/cases/no_vss_strap.odb \
		--config $(BUMP_WORK)/cases/det_top.toml > $(BUMP_WORK)/cases/no_vss_strap.log
	grep -qE "FAIL VSS pad at \([0-9.]+, [0-9.]+\) holds no M9 strap of VSS" $(BUMP_WORK)/cases/no_vss_strap.log
	cmp signoff/det_top.toml $(BUMP_WORK)/cases/det_top.toml
	@echo "bump source generator failed on the bad input"

# FLAT TIMING
# Both levels' final netlists and parasitics as sign-off leaves them, one
# session a mode and corner: setup at SS, hold at FF
.PHONY: flat-timing test-flat-timing

FLAT := build/flat
FLAT_TILE ?= build/signoff/det_tile
FLAT_TOP ?= build/signoff/det_top
FLAT_THREADS ?= 2
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
STA := sta -no_init -no_splash -exit -threads $(FLAT_THREADS)
FLAT_RUN = MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) TILE_OUT=$(2) TOP_OUT=$(3) \
	REPORT=$(4)/$(1).rpt SUMMARY=$(4)/$(1).summary $(STA) scripts/flat_timing.tcl > $(4)/$(1).log 2>&1

# Every run is made even when one fails, and the summary names the failed ones
flat-timing:
	mkdir -p $(FLAT)
	rm -f $(FLAT)/summary.txt $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).summary)
	failed=0; \
	$(foreach run,$(FLAT_RUNS),$(call FLAT_RUN,$(run),$(FLAT_TILE),$(FLAT_TOP),$(FLAT)) || failed=1;) \
	for run in $(FLAT_RUNS); do \
		cat $(FLAT)/$$run.summary 2>/dev/null || echo "$$run FAIL, see $(FLAT)/$$run.log"; \
	done > $(FLAT)/summary.txt; \
	cat $(FLAT)/summary.txt; \
	exit $$failed

# TARGET FIGURES
# Utilization, channels, clock latency and the Vt mix, which sign-off does not
# measure. The Vt shares bind once VT_STAGE=recovered.
.PHONY: targets-tile targets-top test-targets test-targets-tile test-targets-top

TARGETS := build/targets
TARGETS_TILE_ODB ?= $(TILE)/6_final.odb
TARGETS_TILE_SPEF ?= $(TILE)/6_final.spef
TARGETS_TOP_ODB ?= $(TOP)/6_final.odb
TARGETS_TOP_SPEF ?= $(TOP)/6_final.spef
TARGETS_VIEWS ?= $(TOP)/views
VT_STAGE ?= baseline
TARGETS_TILE_PLACE_REPORT ?= $(TILE)/3_place.rpt
TARGETS_TILE = LEVEL=det_tile ODB=$(1) SPEF=$(2) TABLE=$(3).txt VT_STAGE=$(4) PLACE_REPORT=$(if $(5),$(5),$(TARGETS_TILE_PLACE_REPORT)) \
	$(OPENROAD) -threads 1 -log $(3).log scripts/targets.tcl > /dev/null
TARGETS_TOP = LEVEL=det_top ODB=$(1) SPEF=$(2) TABLE=$(3).txt VT_STAGE=$(4) FLOORPLAN_LOG=$(strip $(5)) TILE_VIEWS=$(strip $(6)) \
	$(OPENROAD) -threads 1 -log $(3).log scripts/targets.tcl > /dev/null

# The floorplan check runs here for its channel widths alone, and its own
# failures are left to top-check. A log that stops short of the widths fails
# the targets.
TARGETS_CHANNELS = rm -f $(2) && \
	{ LEVEL=det_top SETTINGS=flow/det_top/setup.tcl ODB=$(1) $(OPENROAD) -threads 1 -log $(2) \
		scripts/check_floorplan.tcl > /dev/null || true; }

targets-tile:
	mkdir -p $(TARGETS)
	$(call TARGETS_TILE,$(TARGETS_TILE_ODB),$(TARGETS_TILE_SPEF),$(TARGETS)/det_tile,$(VT_STAGE))
	cat $(TARGETS)/det_tile.txt

targets-top:
	mkdir -p $(TARGETS)
	$(call TARGETS_CHANNELS,$(TARGETS_TOP_ODB),$(TARGETS)/check_floorplan_top.log)
	$(call TARGETS_TOP,$(TARGETS_TOP_ODB),$(TARGETS_TOP_SPEF),$(TARGETS)/det_top,$(VT_STAGE),\
		$(TARGETS)/check_floorplan_top.log,$(TARGETS_VIEWS))
	cat $(TARGETS)/det_top.txt

# BAD INPUTS FOR FLAT TIMING
# Made from the placed tile and the synthesized top, which CI builds. The
# netlists stand in for final ones, and a SPEF without nets for the parasitics.
# Timed without parasitics, the same netlists violate both setup and hold by
# nanoseconds, because det_clk has no clock tree yet and reaches its clock gates
# and registers through one unbuffered net.
FLAT_CASES := $(FLAT)/cases
FLAT_TEST_TILE_ODB ?= $(TILE)/3_place.odb
FLAT_TEST_TOP_NETLIST ?= $(TOP)/1_synth.v

test-flat-timing: $(FLAT_TEST_TILE_ODB) $(FLAT_TEST_TOP_NETLIST)
	rm -rf $(FLAT_CASES)
	mkdir -p $(FLAT_CASES)/missing_netlist/det_tile $(FLAT_CASES)/missing_netlist/det_top/layout
	cp $(FLAT_TEST_TOP_NETLIST) $(FLAT_CASES)/missing_netlist/det_top/layout/final.v
	! $(call FLAT_RUN,func_SS,$(FLAT_CASES)/missing_netlist/det_tile,$(FLAT_CASES)/missing_netlist/det_top,$(FLAT_CASES)/missing_netlist)
	grep -qF "FAIL $(FLAT_CASES)/missing_netlist/det_tile/layout/final.v is missing" $(FLAT_CASES)/missing_netlist/func_SS.log
	mkdir -p $(FLAT_CASES)/no_parasitics/det_tile/layout $(FLAT_CASES)/no_parasitics/det_top/layout
	ODB=$(FLAT_TEST_TILE_ODB) NETLIST=$(FLAT_CASES)/no_parasitics/det_tile/layout/final.v \
		$(OPENROAD) -threads 1 tests/cases/flat_timing/write_netlist.tcl > /dev/null
	cp $(FLAT_TEST_TOP_NETLIST) $(FLAT_CASES)/no_parasitics/det_top/layout/final.v
	! $(call FLAT_RUN,func_FF,$(FLAT_CASES)/no_parasitics/det_tile,$(FLAT_CASES)/no_parasitics/det_top,$(FLAT_CASES)/no_parasitics)
	grep -qF "FAIL no parasitics at $(FLAT_CASES)/no_parasitics/det_top/parasitics/FF.spef," $(FLAT_CASES)/no_parasitics/func_FF.log
	mkdir -p $(FLAT_CASES)/no_nets
	cp -r $(FLAT_CASES)/no_parasitics/det_tile $(FLAT_CASES)/no_parasitics/det_top $(FLAT_CASES)/no_nets/
	for level in det_tile det_top; do \
		mkdir -p $(FLAT_CASES)/no_nets/$$level/parasitics; \
		cp tests/cases/flat_timing/no_nets.spef $(FLAT_CASES)/no_nets/$$level/parasitics/SS.spef; \
	done
	! $(call FLAT_RUN,shift_SS,$(FLAT_CASES)/no_nets/det_tile,$(FLAT_CASES)/no_nets/det_top,$(FLAT_CASES)/no_nets)
	grep -qE "FAIL [0-9]+ loaded drivers have no or partial parasitics, more than 10" $(FLAT_CASES)/no_nets/shift_SS.log
	mkdir -p $(FLAT_CASES)/negative_slack
	! ALLOW_UNANNOTATED=1 $(call FLAT_RUN,func_SS,$(FLAT_CASES)/no_parasitics/det_tile,$(FLAT_CASES)/no_parasitics/det_top,$(FLAT_CASES)/negative_slack)
	grep -qE "^FAIL worst setup slack -[0-9]+\.[0-9] ps is below zero$$" $(FLAT_CASES)/negative_slack/func_SS.log
	grep -qE "^FAIL worst setup slack across a tile pin -[0-9]+\.[0-9] ps is below zero$$" $(FLAT_CASES)/negative_slack/func_SS.log
	grep -qF "flat timing func SS: 2 failures" $(FLAT_CASES)/negative_slack/func_SS.log
	grep -qE "^func SS setup FAIL: worst -[0-9]+\.[0-9] ps," $(FLAT_CASES)/negative_slack/func_SS.summary
	! ALLOW_UNANNOTATED=1 $(call FLAT_RUN,shift_FF,$(FLAT_CASES)/no_parasitics/det_tile,$(FLAT_CASES)/no_parasitics/det_top,$(FLAT_CASES)/negative_slack)
	grep -qE "^FAIL worst hold slack -[0-9]+\.[0-9] ps is below zero$$" $(FLAT_CASES)/negative_slack/shift_FF.log
	grep -qE "^FAIL worst hold slack across a tile pin -[0-9]+\.[0-9] ps is below zero$$" $(FLAT_CASES)/negative_slack/shift_FF.log
	grep -qF "flat timing shift FF: 2 failures" $(FLAT_CASES)/negative_slack/shift_FF.log
	grep -qE "^shift FF hold FAIL: worst -[0-9]+\.[0-9] ps," $(FLAT_CASES)/negative_slack/shift_FF.summary
	@echo "flat timing failed on every bad input"

# BAD INPUTS FOR THE TARGET FIGURES
# The tile cases need the placed tile, which CI builds. The top cases need the
# placed top and its tile views, which CI does not build.
TARGETS_CASES := $(TARGETS)/cases
TARGETS_TEST_TILE_ODB ?= $(TILE)/3_place.odb
TARGETS_TEST_TOP_ODB ?= $(TOP)/3_place.odb
TARGETS_TEST_VIEWS ?= $(TOP)/early_views

test-targets: test-targets-tile test-targets-top

test-targets-tile: $(TARGETS_TEST_TILE_ODB)
	rm -rf $(TARGETS_CASES)/tile
	mkdir -p $(TARGETS_CASES)/tile
	! $(call TARGETS_TILE,$<,$(TARGETS_CASES)/tile/none.spef,$(TARGETS_CASES)/tile/missing_spef,baseline)
	grep -qF "FAIL $(TARGETS_CASES)/tile/none.spef is missing" $(TARGETS_CASES)/tile/missing_spef.log
	ODB=$< OUT=$(TARGETS_CASES)/tile/all_slvt.odb $(OPENROAD) -threads 1 tests/cases/targets/all_slvt.tcl > /dev/null
	! $(call TARGETS_TILE,$(TARGETS_CASES)/tile/all_slvt.odb,,$(TARGETS_CASES)/tile/all_slvt,recovered)
	grep -qE "FAIL SLVT share 100.0% of [0-9]+ cells, not <= 25.0%" $(TARGETS_CASES)/tile/all_slvt.log
	grep -v "^utilization_pct" $(TARGETS_TILE_PLACE_REPORT) > $(TARGETS_CASES)/tile/no_utilization.rpt
	! $(call TARGETS_TILE,$<,,$(TARGETS_CASES)/tile/no_utilization,baseline,$(TARGETS_CASES)/tile/no_utilization.rpt)
	grep -qF "FAIL $(TARGETS_CASES)/tile/no_utilization.rpt has no utilization_pct line" $(TARGETS_CASES)/tile/no_utilization.log
	@echo "tile targets failed on every bad input"

test-targets-top: $(TARGETS_TEST_TOP_ODB)
	rm -rf $(TARGETS_CASES)/top
	mkdir -p $(TARGETS_CASES)/top
	$(call TARGETS_CHANNELS,$<,$(TARGETS_CASES)/top/check_floorplan.log)
	grep -v "^channels:" $(TARGETS_CASES)/top/check_floorplan.log > $(TARGETS_CASES)/top/check_no_channels.log
	! $(call TARGETS_TOP,$<,,$(TARGETS_CASES)/top/no_channels,baseline,$(TARGETS_CASES)/top/check_no_channels.log,$(TARGETS_TEST_VIEWS))
	grep -qF "FAIL $(TARGETS_CASES)/top/check_no_channels.log has no channel widths" $(TARGETS_CASES)/top/no_channels.log
	ODB=$< OUT=$(TARGETS_CASES)/top/wide_channel.odb $(OPENROAD) -threads 1 tests/cases/targets/wide_channel.tcl > /dev/null
	$(call TARGETS_CHANNELS,$(TARGETS_CASES)/top/wide_channel.odb,$(TARGETS_CASES)/top/check_wide_channel.log)
	! $(call TARGETS_TOP,$(TARGETS_CASES)/top/wide_channel.odb,,$(TARGETS_CASES)/top/wide_channel,baseline,\
		$(TARGETS_CASES)/top/check_wide_channel.log,$(TARGETS_TEST_VIEWS))
	grep -qF "FAIL a channel between tiles is 12.00 um wide, more than 10.0 um" $(TARGETS_CASES)/top/wide_channel.log
	ODB=$< OUT=$(TARGETS_CASES)/top/late_register.odb $(OPENROAD) -threads 1 tests/cases/targets/late_register.tcl > /dev/null
	! $(call TARGETS_TOP,$(TARGETS_CASES)/top/late_register.odb,,$(TARGETS_CASES)/top/late_register,baseline,\
		$(TARGETS_CASES)/top/check_floorplan.log,$(TARGETS_TEST_VIEWS))
	grep -qE "FAIL det_clk latency at registers at (SS|FF) has a register [0-9.]+ ps from the mean, more than 58.8 ps" \
		$(TARGETS_CASES)/top/late_register.log
	@echo "top targets failed on every bad input"

# UNIT SIZES
# The top synthesized as the flow does it but with its hierarchy kept, counted
# by unit against the flow's flat count
.PHONY: top-unit-sizes test-top-unit-sizes

UNIT_SIZES := build/unit_sizes
UNIT_SIZES_FLAT ?= $(TOP)/synth_stat.rpt
UNIT_SIZES_FLAT_NETLIST ?= $(TOP)/1_synth.v
UNIT_SIZES_REPORT = python3 scripts/unit_sizes.py --hierarchy $(1) --flat $(2)

top-unit-sizes:
	mkdir -p $(UNIT_SIZES)
	rm -f $(UNIT_SIZES)/unit_stat.json $(UNIT_SIZES)/unit_sizes.txt
	WORK=$(UNIT_SIZES) yosys -q -l $(UNIT_SIZES)/synth.log -c scripts/unit_sizes.tcl
	$(call UNIT_SIZES_REPORT,$(UNIT_SIZES)/unit_stat.json,$(UNIT_SIZES_FLAT)) | tee $(UNIT_SIZES)/unit_sizes.txt

# BAD INPUTS FOR THE UNIT SIZES
# Made from the statistics of top-unit-sizes and of the flow's synthesis
UNIT_CASES := $(UNIT_SIZES)/cases

test-top-unit-sizes: $(UNIT_SIZES)/unit_stat.json $(UNIT_SIZES_FLAT) $(UNIT_SIZES_FLAT_NETLIST)
	rm -rf $(UNIT_CASES)
	mkdir -p $(UNIT_CASES)
	grep -v " cells$$" $(UNIT_SIZES_FLAT) > $(UNIT_CASES)/no_total.rpt
	! $(call UNIT_SIZES_REPORT,$(UNIT_SIZES)/unit_stat.json,$(UNIT_CASES)/no_total.rpt) > $(UNIT_CASES)/no_total.log
	grep -qF "FAIL $(UNIT_CASES)/no_total.rpt has no cell total for det_top" $(UNIT_CASES)/no_total.log
	sed 's/"INVx1_ASAP7_75t_R"/"INVx1_OTHER"/' $(UNIT_SIZES)/unit_stat.json > $(UNIT_CASES)/unknown_cell.json
	! $(call UNIT_SIZES_REPORT,$(UNIT_CASES)/unknown_cell.json,$(UNIT_SIZES_FLAT)) > $(UNIT_CASES)/unknown_cell.log
	grep -qE "FAIL unknown cell type INVx1_OTHER in det_" $(UNIT_CASES)/unknown_cell.log
	yosys -q -p "read_verilog $(UNIT_SIZES_FLAT_NETLIST); tee -q -o $(UNIT_CASES)/flat.json stat -json"
	! $(call UNIT_SIZES_REPORT,$(UNIT_CASES)/flat.json,$(UNIT_SIZES_FLAT)) > $(UNIT_CASES)/flat.log
	grep -qF "FAIL det_top has no submodules, the hierarchy was not kept" $(UNIT_CASES)/flat.log
	@echo "unit sizes failed on every bad input"

# REORDER UNIT BENCH
# The write arbitration of det_reorder against the round robin of the Specification
.PHONY: reorder-bench test-reorder-bench

REORDER := build/reorder

reorder-bench:
	mkdir -p $(REORDER)
	python3 scripts/reorder_bench.py --work $(REORDER) 2>&1 | tee $(REORDER)/reorder_bench.log

# Mutant 7 of the top's mutant check must fail it, on the order of the grants
test-reorder-bench:
	rm -rf $(REORDER)/cases/mutant_7
	mkdir -p $(REORDER)/cases/mutant_7
	cp -r rtl $(REORDER)/cases/mutant_7/
	sed -i -f tests/cases/reorder/mutant_7.sed $(REORDER)/cases/mutant_7/rtl/top/det_reorder.v
	! cmp -s rtl/top/det_reorder.v $(REORDER)/cases/mutant_7/rtl/top/det_reorder.v
	! python3 scripts/reorder_bench.py --rtl $(REORDER)/cases/mutant_7 --work $(REORDER)/cases/mutant_7/sim \
		> $(REORDER)/cases/mutant_7.log
	grep -qE "FAIL test=.* granted to tile [0-7] after tile [0-7], passing tile [0-7], which asks" \
		$(REORDER)/cases/mutant_7.log
	@echo "reorder bench failed on mutant 7"

# MUTANT PROOFS
# Surviving mutants that no legal input shows, each proved equivalent to the RTL
.PHONY: mutant-proofs test-mutant-proofs

PROOFS := build/proofs
MUTANT_PROOFS := top_17 top_21 tile_103

# Every proof runs even when one fails
mutant-proofs:
	mkdir -p $(PROOFS)
	failed=0; \
	for case in $(MUTANT_PROOFS); do \
		python3 scripts/mutant_proof.py $$case --work $(PROOFS) > $(PROOFS)/$$case.log 2>&1 || failed=1; \
		grep -E "^(PROVED|FAIL) " $(PROOFS)/$$case.log || echo "FAIL $$case: no verdict, see $(PROOFS)/$$case.log"; \
	done; \
	exit $$failed

# One mutation that the benches catch for each kind of harness, which must fail on a
# counterexample and not on a tool error
MUTANT_PROOF_CASE = ! python3 scripts/mutant_proof.py $(1) --work $(PROOFS) > $(PROOFS)/$(1).log 2>&1 && \
	grep -qE "^FAIL $(1): an output or an invariant fails in cycle [0-9]+$$" $(PROOFS)/$(1).log

test-mutant-proofs:
	mkdir -p $(PROOFS)
	$(call MUTANT_PROOF_CASE,bad_tile_9)
	$(call MUTANT_PROOF_CASE,bad_acs_valid)
	$(call MUTANT_PROOF_CASE,bad_top_reset)
	@echo "mutant proofs failed on every bad input"

# PIN TABLES
# The south and west pin order of det_top, from the placed floorplan, for the
# integration notes. The table is generated and committed with its generator.
.PHONY: pin-table test-pin-table

PIN_TABLE := doc/generated/det_top_pins.rst
PIN_TABLE_ODB ?= $(TOP)/2_floorplan.odb
PIN_CASES := build/topcheck/pin_table

pin-table:
	mkdir -p $(dir $(PIN_TABLE))
	ODB=$(PIN_TABLE_ODB) TABLE=$(PIN_TABLE) $(OPENROAD) -threads 1 scripts/pin_table.tcl

# A pin moved into the die must stop the generator, and leave no table
test-pin-table:
	rm -rf $(PIN_CASES)
	mkdir -p $(PIN_CASES)
	ODB=$(PIN_TABLE_ODB) OUT=$(PIN_CASES)/off_edge.odb $(OPENROAD) -threads 1 tests/cases/pin_table/off_edge.tcl > /dev/null
	! ODB=$(PIN_CASES)/off_edge.odb TABLE=$(PIN_CASES)/off_edge.rst $(OPENROAD) -threads 1 scripts/pin_table.tcl \
		> $(PIN_CASES)/off_edge.log 2>&1
	grep -qF "pin sample_valid at (200.000, 100.000) is on neither the south nor the west edge" $(PIN_CASES)/off_edge.log
	@echo "pin table generator failed on the bad input"

# BUILD COMPARISON
# A rebuild's files against the build that a result came from, equal in bytes
# or, where only dates or the database's own layout differ, in content
.PHONY: test-compare-builds

COMPARE_CASES := build/compare/cases
COMPARE_TEST_ODB ?= $(TILE)/3_place.odb

# Dates alone must pass; a moved box, a changed capacitance and a moved cell
# must each fail
test-compare-builds: $(COMPARE_TEST_ODB)
	rm -rf $(COMPARE_CASES)
	mkdir -p $(COMPARE_CASES)
	python3 tests/cases/compare_builds/make_cases.py $(COMPARE_CASES)
	python3 scripts/compare_builds.py $(COMPARE_CASES)/first $(COMPARE_CASES)/second dated.gds dated.spef \
		> $(COMPARE_CASES)/dated.log
	! python3 scripts/compare_builds.py $(COMPARE_CASES)/first $(COMPARE_CASES)/second moved.gds loaded.spef \
		> $(COMPARE_CASES)/changed.log
	grep -qF "FAIL moved.gds: differs as GDS without dates" $(COMPARE_CASES)/changed.log
	grep -qF "FAIL loaded.spef: differs as SPEF without *DATE" $(COMPARE_CASES)/changed.log
	cp $< $(COMPARE_CASES)/first/place.odb
	ODB=$< OUT=$(COMPARE_CASES)/second/place.odb $(OPENROAD) -threads 1 tests/cases/compare_builds/moved_cell.tcl \
		> /dev/null
	! python3 scripts/compare_builds.py $(COMPARE_CASES)/first $(COMPARE_CASES)/second place.odb \
		> $(COMPARE_CASES)/moved_cell.log
	grep -qF "FAIL place.odb: differs as DEF" $(COMPARE_CASES)/moved_cell.log
	@echo "build comparison failed on every changed input"
