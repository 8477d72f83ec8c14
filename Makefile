# SCP build

LEVEL ?= scp_lane
NUM_CORES ?= 8
export TMPDIR = /tmp

PYTHON_EXE ?= python3

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

# Inputs of each level
scp_lane_rtl ?= $(sort $(wildcard rtl/lane/*.v)) $(sort $(wildcard rtl/kit/ihp/*.v))
scp_lane_sdc ?= constraints/scp_lane_func.sdc
scp_top_rtl ?= $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/kit/ihp/*.v))
scp_top_sdc ?= constraints/scp_top_func.sdc

# Flow work area (ORFS WORK_HOME)
WORK := $(CURDIR)/build/flow
results = $(WORK)/results/ihp-sg13g2/$(1)/base
STAMPS = $(WORK)/stamps/$(LEVEL)
NETLIST_DIR ?= build/$(LEVEL)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $($(LEVEL)_rtl))" SDC_FILE=$(abspath $($(LEVEL)_sdc)) \
	FLOW_SDC=$(abspath $($(LEVEL)_sdc))
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# Content hashes
# A stage is redone when the content of its inputs changes, never for a file
# date, because the checkout is laid anew while build/ is kept. Each hash
# takes in the one before it, so a change reruns every later stage.
hash = $(shell (echo $(1) $(2); cat $(2) /dev/null) | sha256sum | cut -c1-16)

common_synth = flow/common/settings.mk
common_floorplan = flow/common/tracks.tcl flow/common/rows.tcl flow/common/pins.tcl \
	flow/common/scan.tcl flow/common/checks.tcl flow/common/check_floorplan_stage.tcl
common_place = flow/common/repair.tcl flow/common/modes.tcl flow/common/chains.tcl flow/common/spares.tcl \
	flow/common/checks.tcl flow/common/check_place_stage.tcl
common_report = flow/common/report.tcl flow/common/image.tcl

define level_hashes
$(1)_synth_hash := $$(call hash,$(2),$$($(1)_rtl) $$($(1)_sdc) $(common_synth) flow/$(1)/config.mk)
$(1)_floorplan_hash := $$(call hash,$$($(1)_synth_hash),$(common_floorplan) $$(wildcard flow/$(1)/*.tcl) $(3))
$(1)_place_hash := $$(call hash,$$($(1)_floorplan_hash),$(common_place))
$(1)_report_hash := $$(call hash,$$($(1)_place_hash),$(common_report))
$(1)_abstract_hash := $$(call hash,$$($(1)_place_hash),flow/common/abstract.tcl)
endef
# The top is placed from the routed lane's views, so their content is an
# input of its floorplan. The GDS, which carries its write date, joins only
# the final stage.
lane_views = $(addprefix build/scp_lane/views/,scp_lane.lef $(foreach corner,slow typ fast,scp_lane_$(corner).lib))
$(eval $(call level_hashes,scp_lane,))
$(eval $(call level_hashes,scp_top,$(scp_lane_abstract_hash),$(lane_views)))

STAGES = synth floorplan place report abstract
stamp = $(STAMPS)/$(1).$($(LEVEL)_$(1)_hash)

# Forget a stage and every stage after it
define forget
	@mkdir -p $(STAMPS)
	@for stage in $(wordlist $(1),9,$(STAGES)); do rm -f $(STAMPS)/$$stage.*; done
endef

.PHONY: ci help kit synth floorplan place report abstract ci-flow check-floorplan check-floorplan-bad lane-abstract

help:
	@echo "make ci                            the checks that CI runs"
	@echo "make signoff                       every level to GDS, sign-off and the project's own checks"
	@echo "make kit                           kit wrappers from the installed kits"
	@echo "make synth|floorplan|place LEVEL=scp_lane|scp_top"
	@echo "make ci-flow                       lane through placement and scan, with the floorplan check"
	@echo "make check-floorplan [LEVEL=...]   placed level against its floorplan and scan targets"
	@echo "make scan|cts|route|eco|final|views LEVEL=...   scan chains to GDS and the routed views"
	@echo "make check-scan|check-routed LEVEL=scp_lane      stitched chains and the routed level"
	@echo "make layout-picture LEVEL=...      picture of the final level in build/picture/LEVEL.png"
	@echo "make sky130 LEVEL=...              sky130 reference netlist"
	@echo "make xcheck                        four-state reset check of the IHP netlists"
	@echo "make check-tm2|check-tm2-bad       TopMetal2 wide-line spacing on the top's GDS, and its bad case"
	@echo "make scan-shift|scan-shift-bad LEVEL=...   scan shift simulation through every chain, and its bad cases"
	@echo "make flat-timing|flat-timing-bad   flat timing of the top with the lane netlists, and its bad cases"
	@echo "make check-views|check-views-bad LEVEL=...   the level's hand-off views against each other, and the bad case"
	@echo "make check-table-pins|check-table-pins-bad   table pin timing at a core reset in the bench, and its bad case"
	@echo "make spare-cells|spare-cells-bad LEVEL=...   spare cells of the final level with their leakage, and the bad cases"
	@echo "make check-clock-wires LEVEL=...|check-clock-wires-bad   clock wires through the eco stage, and the bad case"

kit:
	tclsh scripts/map_kit.tcl

# Synthesis
synth: $(call stamp,synth)

$(call stamp,synth): | $(if $(filter scp_top,$(LEVEL)),lane-abstract)
	$(call forget,1)
	@echo "== $(LEVEL): synthesis"
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@mkdir -p $(NETLIST_DIR)
	cp $(call results,$(LEVEL))/1_2_yosys.v $(NETLIST_DIR)/synth.v
	@awk '/=== design hierarchy ===/ { cells = 0; buffers = 0 } \
		$$NF ~ /^sg13g2_/ { cells += $$1; if ($$NF ~ /^sg13g2_buf_/) buffers += $$1 } \
		END { printf "Logic cells %d, without %d ABC buffers\n", cells - buffers, buffers }' \
		$(WORK)/reports/ihp-sg13g2/$(LEVEL)/base/synth_stat.txt | tee $(WORK)/reports/ihp-sg13g2/$(LEVEL)/base/synth_cells.txt
	@touch $@

lane-abstract:
	$(MAKE) --no-print-directory abstract LEVEL=scp_lane

# Floorplan, scan replacement and power grid
floorplan: $(call stamp,floorplan)

$(call stamp,floorplan): | $(call stamp,synth)
	$(call forget,2)
	@if [ "$(LEVEL)" = scp_top ] && [ ! -e build/scp_lane/views/scp_lane.gds ]; then \
		echo "The top needs the routed lane's views: run make views LEVEL=scp_lane first"; exit 1; fi
	@echo "== $(LEVEL): floorplan"
	$(ORFS) do-floorplan
	@touch $@

# Global placement, repair and timing repair
place: $(call stamp,place) $(call stamp,report)

$(call stamp,place): | $(call stamp,floorplan)
	$(call forget,3)
	@echo "== $(LEVEL): placement"
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing
	@touch $@

# Timing, utilization, congestion and a picture of the placed level
report: $(call stamp,report)

$(call stamp,report): | $(call stamp,place)
	@echo "== $(LEVEL): placement report"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=3_7_report
	@touch $@

# Lane abstract for the top, one corner a session
abstract: $(call stamp,abstract)

$(call stamp,abstract): | $(call stamp,place)
	@echo "== $(LEVEL): abstract"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=3_8_abstract_slow CORNERS=slow
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=3_8_abstract_fast CORNERS=fast
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=3_8_abstract_typ CORNERS=typ
	@mkdir -p build/$(LEVEL)/views
	@# Keep the routed level's views where make views has written them
	if [ ! -e build/$(LEVEL)/views/$(LEVEL).gds ]; then \
		cp $(call results,$(LEVEL))/$(LEVEL).lef $(foreach corner,slow typ fast,$(call results,$(LEVEL))/$(LEVEL)_$(corner).lib) build/$(LEVEL)/views/; fi
	@touch $@

# Continuous integration
ci:
	scripts/ci.sh

# Every level to GDS, then the sign-off command and the project's own checks.
# It takes hours, so it stays out of CI.
.PHONY: signoff release
signoff:
	scripts/signoff.sh

# The same, with the release bars on both IHP levels' sign-off runs, which
# compare the figures with the committed record of make signoff
release:
	SIGNOFF_RELEASE=1 scripts/signoff.sh

# The lane through placement and scan stitching, then its floorplan check
ci-flow:
	$(MAKE) --no-print-directory place LEVEL=scp_lane
	$(MAKE) --no-print-directory check-floorplan-bad LEVEL=scp_lane
	$(MAKE) --no-print-directory check-scan LEVEL=scp_lane

CHECK = CHECK_LEVEL=$(LEVEL) CHECK_DB=$(call results,$(LEVEL))/3_6_place_repair_timing.odb \
	$(OPENROAD) scripts/check_floorplan.tcl

check-floorplan:
	$(CHECK)

# The check must fail on a routing layer above the plan, and for that reason
check-floorplan-bad: LEVEL = scp_lane
check-floorplan-bad:
	@mkdir -p $(WORK)
	@echo "== check_floorplan on tests/cases/floorplan_wrong_layer.mk, expecting a failure"
	@if CHECK_SETTINGS="flow/common/settings.mk flow/scp_lane/config.mk tests/cases/floorplan_wrong_layer.mk" \
		$(CHECK) > $(WORK)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a wrong routing layer"; exit 1; fi
	@grep "^FAIL  layers .*TopMetal1" $(WORK)/check_floorplan_bad.log || \
		{ echo "check_floorplan failed, but not on the routing layer"; exit 1; }
	@echo "check_floorplan rejected the wrong routing layer, as it must"

# Scan, clock tree, routing and views of the routed level
# Each stage takes the previous one's stamp as a prerequisite, so a stage
# that reruns reruns every later one. The stamps are all in build/, where
# their dates are consistent.
common_scan = flow/common/scan_stitch.tcl
common_cts = flow/common/clock.tcl flow/common/chains.tcl flow/common/detour.tcl
common_route = flow/common/antenna_repair.tcl flow/common/macro_antenna.tcl flow/common/global_route_chains.tcl
common_eco = flow/common/eco.tcl flow/common/scale_spef.tcl $(wildcard constraints/*)
common_final = flow/common/route_report.tcl
common_views = flow/common/views.tcl flow/common/scale_spef.tcl flow/common/mode_sdc.tcl $(wildcard constraints/*)

define route_hashes
$(1)_scan_hash := $$(call hash,$$($(1)_place_hash),$(common_scan))
$(1)_cts_hash := $$(call hash,$$($(1)_scan_hash),$(common_cts))
$(1)_route_hash := $$(call hash,$$($(1)_cts_hash),$(common_route))
$(1)_eco_hash := $$(call hash,$$($(1)_route_hash),$(common_eco))
$(1)_final_hash := $$(call hash,$$($(1)_eco_hash),$(common_final) $(2))
$(1)_views_hash := $$(call hash,$$($(1)_final_hash),$(common_views))
endef
$(eval $(call route_hashes,scp_lane))
$(eval $(call route_hashes,scp_top,build/scp_lane/views/scp_lane.gds))

.PHONY: scan cts route eco final views check-scan check-routed

# Stitch the scan chains by location
scan: $(call stamp,scan)

$(call stamp,scan): $(call stamp,place)
	@echo "== $(LEVEL): scan stitching"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/scan_stitch.tcl RUN_LOG_NAME_STEM=3_9_scan
	@touch $@

# Build the clock tree, then repair setup and hold
cts: $(call stamp,cts)

$(call stamp,cts): $(call stamp,scan)
	@echo "== $(LEVEL): clock tree"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/clock.tcl RUN_LOG_NAME_STEM=4_1_cts
	@touch $@

# Route globally and in detail, repair antennas, then fill
route: $(call stamp,route)

$(call stamp,route): $(call stamp,cts)
	@echo "== $(LEVEL): routing"
	$(ORFS) do-route
	@touch $@

# Repair setup on the extracted routed level by sizing and pin swaps, and
# route the changed nets again (flow/common/eco.tcl)
eco: $(call stamp,eco)

$(call stamp,eco): $(call stamp,route)
	@echo "== $(LEVEL): timing repair on the routed level"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract ECO_PASS=extract
	for round in 1 2 3; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_repair_$$round \
			ECO_PASS=repair ECO_ROUND=$$round && \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_check_$$round \
			ECO_PASS=check ECO_ROUND=$$round || exit 1; \
		[ -f $(call results,$(LEVEL))/5_4_eco_open ] || break; \
	done
	@if [ -f $(call results,$(LEVEL))/5_4_eco_open ]; then \
		echo "eco: setup or hold still missed after three rounds"; exit 1; fi
	@touch $@

# Write the final database, its report and the GDS
final: $(call stamp,final)

$(call stamp,final): $(call stamp,eco)
	@echo "== $(LEVEL): final database and GDS"
	$(ORFS) do-finish do-gds
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_report.tcl RUN_LOG_NAME_STEM=6_9_report
	@mkdir -p build/$(LEVEL)
	cp $(call results,$(LEVEL))/6_final.odb build/$(LEVEL)/final.odb
	cp $(call results,$(LEVEL))/6_final.gds build/$(LEVEL)/final.gds
	@touch $@

# Write the routed level's views, one corner a session: the lane's feed the
# top, and the top's are the hand-off
views: $(call stamp,views)

$(call stamp,views): $(call stamp,final)
	@echo "== $(LEVEL): views of the routed level"
	rm -rf $(call results,$(LEVEL))/routed build/$(LEVEL)/views
	$(foreach corner,slow fast typ,$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
		RUN_LOG_NAME_STEM=6_9_views_$(corner) CORNERS=$(corner) &&) true
	$(foreach mode,func shift,$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/mode_sdc.tcl \
		RUN_LOG_NAME_STEM=6_9_sdc_$(mode) CORNERS=slow VIEWS_MODE=$(mode) &&) true
	@mkdir -p build/$(LEVEL)/views
	cp $(call results,$(LEVEL))/routed/* build/$(LEVEL)/views/
	cp build/$(LEVEL)/final.gds build/$(LEVEL)/views/$(LEVEL).gds
	@# Parasitics of each corner, with the capacitance scaled as the views read it
	$(foreach corner,slow typ fast,cp $(call results,$(LEVEL))/6_9_views_$(corner).spef build/$(LEVEL)/views/$(LEVEL)_$(corner).spef &&) true
	@touch $@

# Check the stitched chains, and the routed level against its plan
check-scan: $(call stamp,scan)
	CHECK_LEVEL=$(LEVEL) CHECK_DB=$(call results,$(LEVEL))/3_9_scan.odb $(OPENROAD) scripts/check_floorplan.tcl

check-routed: $(call stamp,final)
	CHECK_LEVEL=$(LEVEL) CHECK_STAGE=routed CHECK_DB=build/$(LEVEL)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

# Picture of the final level with its lanes, SRAMs and bus band labelled.
# It reads the GDS that make final has written and rebuilds nothing.
.PHONY: layout-picture
layout-picture:
	$(PYTHON_EXE) scripts/layout_picture --level $(LEVEL) build/$(LEVEL)/final.gds build/picture/$(LEVEL).png

# Buffers in series in one stage's database, and whether each is needed.
# The routed stages read the eco stage's extraction of each corner.
.PHONY: buffer-chains
CHAINS_STAGE ?= 6_final
chains_spef = $(if $(filter 5_route 6_final,$(CHAINS_STAGE)),$(foreach corner,slow fast,$(corner) \
	$(call results,$(LEVEL))/5_4_eco_after_$(corner).spef))

buffer-chains:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/buffer_chains RUN_LOG_NAME_STEM=buffer_chains_$(CHAINS_STAGE) \
		CHAINS_DB=$(call results,$(LEVEL))/$(CHAINS_STAGE).odb CHAINS_SPEF="$(chains_spef)"

# sky130 reference netlists
# The sky130 build is synthesized only, from the same RTL with the sky130 kit
# wrappers.
.PHONY: sky130 xcheck

sky130:
	@case "$(LEVEL)" in scp_lane|scp_top) ;; *) echo "LEVEL must be scp_lane or scp_top"; exit 1;; esac
	@mkdir -p build/$(LEVEL)_sky130
	@echo "== $(LEVEL): sky130 synthesis"
	SKY130_LEVEL=$(LEVEL) SKY130_OUT=build/$(LEVEL)_sky130 \
		yosys -q -l build/$(LEVEL)_sky130/synth.log -c scripts/synth_sky130.tcl

# Four-state reset check
# It runs on the IHP netlists that make synth writes for both levels, first on
# a copy with one flop's reset tied off, which it must reject.
xcheck:
	@mkdir -p build/xcheck
	@echo "== xcheck on a lane netlist with one flop's reset tied off, expecting a failure"
	@if scripts/xcheck --fault | tee build/xcheck/fault.log; then \
		echo "xcheck passed a flop without reset"; exit 1; fi
	@grep -q "^XCHECK FAIL: unknown outputs" build/xcheck/fault.log || \
		{ echo "xcheck failed, but not on an unknown output"; exit 1; }
	@echo "xcheck rejected the flop without reset, as it must"
	@echo "== xcheck on the IHP netlists"
	scripts/xcheck

# TopMetal2 wide-line spacing (TM2.bR) on the top's GDS
.PHONY: check-tm2 check-tm2-bad
check-tm2:
	$(PYTHON_EXE) scripts/check_tm2_spacing build/scp_top/final.gds --top scp_top --require-shapes

# The check must reject the three generated pairs that break the rule,
# among them a run of 50.005 um, and pass the pairs that keep it
check-tm2-bad:
	@mkdir -p build/tm2
	$(PYTHON_EXE) tests/cases/tm2_spacing_bad.py build/tm2/cases
	@echo "== check_tm2_spacing on tm2_spacing_bad.gds, expecting a failure"
	@if $(PYTHON_EXE) scripts/check_tm2_spacing build/tm2/cases/tm2_spacing_bad.gds --top scp_top \
		| tee build/tm2/bad.log; then echo "check_tm2_spacing passed wide lines 4 um apart"; exit 1; fi
	@grep -q "^TM2 FAIL: 3 TM2.bR violations" build/tm2/bad.log && grep -q "run 50.005 um" build/tm2/bad.log || \
		{ echo "check_tm2_spacing failed, but not on the three violating pairs"; exit 1; }
	@echo "check_tm2_spacing rejected the violating pairs, as it must"
	@echo "== check_tm2_spacing on the compliant pairs and a full-die grid"
	$(PYTHON_EXE) scripts/check_tm2_spacing build/tm2/cases/tm2_spacing_good.gds --top scp_top --require-shapes
	$(PYTHON_EXE) scripts/check_tm2_spacing build/tm2/cases/tm2_spacing_die.gds --top scp_top --require-shapes

# Scan shift simulation through every chain
# It runs on the level's final netlist, and the top's run on the lane's too.
# SCAN_LANE_NETLIST, SCAN_TOP_NETLIST, SCAN_LANE_CHAINS and SCAN_TOP_CHAINS
# point it at other netlists and chain reports.
.PHONY: scan-shift scan-shift-bad

scan-shift:
	@case "$(LEVEL)" in scp_lane|scp_top) ;; *) echo "LEVEL must be scp_lane or scp_top"; exit 1;; esac
	scripts/scan_shift $(LEVEL)

# The simulation must reject a broken chain link, naming the chain, and a
# lane reset driven from a chain flop
scan-shift-bad:
	@case "$(LEVEL)" in scp_lane|scp_top) ;; *) echo "LEVEL must be scp_lane or scp_top"; exit 1;; esac
	@mkdir -p build/scan_shift
	@echo "== scan_shift on a $(LEVEL) netlist with one chain link broken, expecting a failure"
	@if scripts/scan_shift --fault $(LEVEL) | tee build/scan_shift/$(LEVEL)_fault_link.log; then \
		echo "scan_shift passed a broken chain"; exit 1; fi
	@grep -q "^SCAN FAIL: 1 of [0-9]* chains wrong (chain [0-9]*)$$" build/scan_shift/$(LEVEL)_fault_link.log || \
		{ echo "scan_shift failed, but not on the broken chain alone"; exit 1; }
	@echo "== scan_shift on a $(LEVEL) netlist with the lane's reset taken from a chain flop, expecting a failure"
	@if scripts/scan_shift --fault-reset $(LEVEL) | tee build/scan_shift/$(LEVEL)_fault_reset.log; then \
		echo "scan_shift passed a reset driven from a chain"; exit 1; fi
	@grep -q "^SCAN FAIL: .*reset nets left 1 in shift" build/scan_shift/$(LEVEL)_fault_reset.log || \
		{ echo "scan_shift failed, but not on the reset nets"; exit 1; }
	@echo "scan_shift rejected both faults, as it must"

# Flat timing of the top with the lane netlists, every mode and corner
.PHONY: flat-timing flat-timing-bad
flat-timing:
	scripts/flat_timing

# The check must fail without a lane SPEF and with core_clk tightened
flat-timing-bad:
	@mkdir -p build/flat
	@echo "== flat_timing without the SPEF of u_lane3, expecting a failure"
	@if scripts/flat_timing --fault spef > build/flat/fault_spef.log 2>&1; then \
		echo "flat_timing passed without a lane SPEF"; exit 1; fi
	@grep "^FLAT FAIL: missing .*missing_u_lane3.spef" build/flat/fault_spef.log || \
		{ echo "flat_timing failed, but not on the missing SPEF"; exit 1; }
	@echo "== flat_timing with core_clk at 6.0 ns, expecting a failure"
	@if scripts/flat_timing --fault period > build/flat/fault_period.log 2>&1; then \
		echo "flat_timing passed core_clk at 6.0 ns"; exit 1; fi
	@grep "^FLAT FAIL: func slow: setup WNS -" build/flat/fault_period.log || \
		{ echo "flat_timing failed, but not on setup"; exit 1; }
	@echo "flat_timing rejected both faults, as it must"

# Views check
# It holds a level's LEF, Liberty corners and netlist to the same pins, the
# LEF's size to the routed die, and the GDS to one top cell of the level.
.PHONY: check-views check-views-bad
VIEWS_CHECK = build/views_check

check-views:
	@case "$(LEVEL)" in scp_lane|scp_top) ;; *) echo "LEVEL must be scp_lane or scp_top"; exit 1;; esac
	@mkdir -p $(VIEWS_CHECK)
	$(PYTHON_EXE) scripts/check_views $(LEVEL) | tee $(VIEWS_CHECK)/$(LEVEL).log

# The check must fail on a copy of the views whose LEF has lost scan_en.
# The other views are linked, not copied, since the top's GDS is 50 MB.
check-views-bad:
	@case "$(LEVEL)" in scp_lane|scp_top) ;; *) echo "LEVEL must be scp_lane or scp_top"; exit 1;; esac
	@rm -rf $(VIEWS_CHECK)/bad_$(LEVEL)
	@mkdir -p $(VIEWS_CHECK)/bad_$(LEVEL)
	@for view in build/$(LEVEL)/views/*; do ln -s $(CURDIR)/$$view $(VIEWS_CHECK)/bad_$(LEVEL)/; done
	@rm $(VIEWS_CHECK)/bad_$(LEVEL)/$(LEVEL).lef
	sed '/^  PIN scan_en$$/,/^  END scan_en$$/d' build/$(LEVEL)/views/$(LEVEL).lef > $(VIEWS_CHECK)/bad_$(LEVEL)/$(LEVEL).lef
	@echo "== check_views on $(LEVEL) views whose LEF lacks scan_en, expecting a failure"
	@if $(PYTHON_EXE) scripts/check_views --views $(VIEWS_CHECK)/bad_$(LEVEL) $(LEVEL) | tee $(VIEWS_CHECK)/$(LEVEL)_bad.log; then \
		echo "check_views passed a LEF without scan_en"; exit 1; fi
	@grep -q "^VIEWS FAIL: $(LEVEL): pin scan_en is missing from $(LEVEL).lef " $(VIEWS_CHECK)/$(LEVEL)_bad.log || \
		{ echo "check_views failed, but not on scan_en"; exit 1; }
	@echo "check_views rejected the missing pin, as it must"

# Table pin timing at a core reset
# The bench runs core_reset and workload with a checker bound to both
# coefficient tables. No table pin may change between core_clk edges.
.PHONY: check-table-pins check-table-pins-bad
TABLE_PINS = build/table_pins

check-table-pins:
	@mkdir -p $(TABLE_PINS)
	scripts/table_pins | tee $(TABLE_PINS)/check.log

# The check must fail on a copy of rtl/top whose table pin flops have their
# asynchronous reset back
check-table-pins-bad:
	@rm -rf $(TABLE_PINS)/bad
	@mkdir -p $(TABLE_PINS)/bad/rtl
	cp -r rtl/top $(TABLE_PINS)/bad/rtl/
	patch -s -p1 -d $(TABLE_PINS)/bad < tests/cases/table_pins_async.patch
	@echo "== table_pins on a top whose table pin flops take the asynchronous reset, expecting a failure"
	@if scripts/table_pins --rtl $(TABLE_PINS)/bad/rtl/top --work $(TABLE_PINS)/bad/work \
		| tee $(TABLE_PINS)/bad.log; then echo "table_pins passed table pins with asynchronous reset"; exit 1; fi
	@grep -q "^TABLE PINS FAIL: .*table pins moved" $(TABLE_PINS)/bad.log && \
		grep -q "^BENCH FAIL .*u_pin_check: table pins moved at " $(TABLE_PINS)/bad.log || \
		{ echo "table_pins failed, but not on moving table pins"; exit 1; }
	@echo "table_pins rejected the table pins with asynchronous reset, as it must"

# Workload power by group, unit and place in the clock tree, from the level's
# sign-off output
.PHONY: power-breakdown power-breakdown-bad stage-power
power-breakdown:
	@mkdir -p build/power
	$(PYTHON_EXE) scripts/power_breakdown $(LEVEL) --threads $(NUM_CORES) | tee build/power/$(LEVEL).log

# The breakdown must fail on a copy of the sign-off output with its instance
# table cut short
POWER_BAD = build/power/bad_$(LEVEL)
power-breakdown-bad:
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/power
	ln -s $(CURDIR)/build/signoff/$(LEVEL)/report.json $(POWER_BAD)/report.json
	for file in build/signoff/$(LEVEL)/power/*; do ln -s $(CURDIR)/$$file $(POWER_BAD)/power/; done
	rm $(POWER_BAD)/power/instances.tsv
	head -c 3000000 build/signoff/$(LEVEL)/power/instances.tsv > $(POWER_BAD)/power/instances.tsv
	@echo "== power_breakdown on a cut instance table, expecting a failure"
	@if $(PYTHON_EXE) scripts/power_breakdown $(LEVEL) --out $(POWER_BAD) --threads $(NUM_CORES) | tee $(POWER_BAD).log; then \
		echo "power_breakdown passed a cut instance table"; exit 1; fi
	@grep -q '^POWER FAIL: .*unparsed line' $(POWER_BAD).log || \
		{ echo "power_breakdown failed, but not on the cut table"; exit 1; }
	@echo "power_breakdown rejected the cut instance table, as it must"

# Workload power estimate of a flow stage's database, with the activity of the
# level's last sign-off run (STAGE=4_1_cts, for example)
STAGE ?= 4_1_cts
stage-power:
	@mkdir -p build/power
	STAGE_DB=$(call results,$(LEVEL))/$(STAGE).odb STAGE_LEVEL=$(LEVEL) \
		STAGE_ACTIVITY=build/signoff/$(LEVEL)/activity/activity.tcl \
		STAGE_LANE_LIB=build/scp_lane/views/scp_lane_typ.lib \
		$(OPENROAD) scripts/stage_power.tcl | tee build/power/$(LEVEL)_$(STAGE).log

# Spare cells
# The report lists the final level's spare cells by cluster with their
# leakage at the typical corner, and fails on a level without spares or on a
# spare that has lost dont_touch or drives a net.
.PHONY: spare-cells spare-cells-bad
SPARES = build/spares

spare-cells:
	@case "$(LEVEL)" in scp_lane|scp_top) ;; *) echo "LEVEL must be scp_lane or scp_top"; exit 1;; esac
	@mkdir -p $(SPARES)
	scripts/spare_cells $(LEVEL) | tee $(SPARES)/$(LEVEL).log

# The report must fail on the level placed before the spares are added, and
# on the final level with one spare's dont_touch taken off and another's
# output on a net
spare-cells-bad:
	@case "$(LEVEL)" in scp_lane|scp_top) ;; *) echo "LEVEL must be scp_lane or scp_top"; exit 1;; esac
	@mkdir -p $(SPARES)
	@echo "== spare_cells on $(LEVEL) placed before the spares, expecting a failure"
	@if scripts/spare_cells $(LEVEL) $(call results,$(LEVEL))/3_5_place_dp.odb | tee $(SPARES)/$(LEVEL)_none.log; then \
		echo "spare_cells passed a level without spares"; exit 1; fi
	@grep -q "^SPARES FAIL: no spare cells" $(SPARES)/$(LEVEL)_none.log || \
		{ echo "spare_cells failed, but not on the missing spares"; exit 1; }
	@echo "== spare_cells on $(LEVEL) with a spare's dont_touch off and a spare output on a net, expecting a failure"
	@if scripts/spare_cells --fault $(LEVEL) | tee $(SPARES)/$(LEVEL)_fault.log; then \
		echo "spare_cells passed the broken spares"; exit 1; fi
	@grep -q "^fault: .* lost dont_touch$$" $(SPARES)/$(LEVEL)_fault.log && \
		grep -q "^fault: .* drives the net spare_fault_net " $(SPARES)/$(LEVEL)_fault.log || \
		{ echo "spare_cells failed, but not on both broken spares"; exit 1; }
	@echo "spare_cells rejected the level without spares and the broken spares, as it must"

# Clock wires through the eco stage
# Every clock net must keep its wires, vias and non-default rule from the
# routed level (5_3_fillcell.odb) to the stage's result (5_route.odb).
.PHONY: check-clock-wires check-clock-wires-bad
CLOCK_WIRES = build/clock_wires

check-clock-wires: $(call stamp,eco)
	@case "$(LEVEL)" in scp_lane|scp_top) ;; *) echo "LEVEL must be scp_lane or scp_top"; exit 1;; esac
	@mkdir -p $(CLOCK_WIRES)
	scripts/check_clock_wires $(call results,$(LEVEL))/5_3_fillcell.odb $(call results,$(LEVEL))/5_route.odb \
		| tee $(CLOCK_WIRES)/$(LEVEL).log

# The check must fail on a copy of the routed lane with one leaf net's wire
# taken out and the root net's rule taken off, naming both nets
check-clock-wires-bad:
	@mkdir -p $(CLOCK_WIRES)/bad
	CLOCK_WIRES_SOURCE=$(call results,scp_lane)/5_3_fillcell.odb CLOCK_WIRES_BAD=$(CLOCK_WIRES)/bad/scp_lane_bad.odb \
		$(OPENROAD) tests/cases/clock_wires_bad.tcl
	@echo "== check_clock_wires on a lane with a clock wire taken out and a rule taken off, expecting a failure"
	@if scripts/check_clock_wires $(call results,scp_lane)/5_3_fillcell.odb $(CLOCK_WIRES)/bad/scp_lane_bad.odb \
		| tee $(CLOCK_WIRES)/bad.log; then echo "check_clock_wires passed a lane with a clock wire taken out"; exit 1; fi
	@grep -q "^CLOCK WIRES FAIL: 2 of [0-9]* clock nets changed" $(CLOCK_WIRES)/bad.log && \
		grep -q "^  clknet_leaf_1_core_clk_regs: [0-9]* shapes before, 0 after" $(CLOCK_WIRES)/bad.log && \
		grep -q "^  clknet_0_core_clk: rule .* before, none after" $(CLOCK_WIRES)/bad.log || \
		{ echo "check_clock_wires failed, but not on the two changed nets"; exit 1; }
	@echo "check_clock_wires rejected the changed clock nets, as it must"
