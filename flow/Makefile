# Synthesis and placement flow, run from the repository's root

include tools/tools.mk

# Configuration: osm_top (32 flows) or osm_top_64, each in its own build folder
CONFIG ?= osm_top
ifndef CONFIG_BUILD
include flow/config/$(CONFIG).mk
endif
OSM_CONFIG := $(CONFIG)
export OSM_CONFIG OSM_DEFINES

FLOW_BUILD ?= $(CONFIG_BUILD)/flow
SYNTH_BUILD ?= $(CONFIG_BUILD)/synth
SYNTH_RTL ?= rtl
NETLIST ?= $(SYNTH_BUILD)/osm_top.v
VIEWS = $(FLOW_BUILD)/views
STAMPS = $(FLOW_BUILD)/stamps
LOGS = $(FLOW_BUILD)/logs
FUNC_SDC = constraints/osm_top.func.sdc
SETUP = flow/setup.tcl flow/config/$(CONFIG).tcl

export FLOW_BUILD NETLIST

# Run a stage only when the content of its inputs differs from the sum in its stamp, or an output is
# missing: $(1) stage name, $(2) inputs, $(3) outputs, $(4) command
define stage
	@mkdir -p $(STAMPS) $(LOGS)
	@sum=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(STAMPS)/$(1).sum ] && [ "$$(cat $(STAMPS)/$(1).sum)" = "$$sum" ] && ls $(3) >/dev/null 2>&1; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(STAMPS)/$(1).sum; \
	    echo "$(1): running, log in $(LOGS)/$(1).log"; \
	    start=$$(date +%s); \
	    if $(4) > $(LOGS)/$(1).log 2>&1; then \
	        echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	        echo $$sum > $(STAMPS)/$(1).sum; \
	    else \
	        tail -20 $(LOGS)/$(1).log; echo "$(1): failed"; exit 1; \
	    fi; \
	fi
endef

.PHONY: views synth floorplan scan_swap global_place scan_stitch spares detail_place timing flow flow-ci equiv-ci \
    early-ci floorplan-check-ci clock_tree clock_repair global_route decap detail_route antenna_check antenna_eco \
    fill antenna_final final_timing gds picture clock_picture layout rule_offenders rule_repair spare-selftest decap-selftest flow-selftest

MACRO_VIEW_FILES = $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(VIEWS)/sky130_sram_1kbyte_1rw1r_8x1024_8.lef \
    $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib $(VIEWS)/sky130_sram_1kbyte_1rw1r_8x1024_8.lib

views:
	$(call stage,views,scripts/macro_views.py,$(MACRO_VIEW_FILES),python3 scripts/macro_views.py $(VIEWS))

synth: views
	$(call stage,synth,tools/synth.tcl flow/config/$(CONFIG).mk $(FUNC_SDC) $(sort $(wildcard $(SYNTH_RTL)/*.sv)) $(MACRO_VIEW_FILES),$(SYNTH_BUILD)/osm_top.v,$(SYNTH_RUN) $(SYNTH_BUILD) $(VIEWS) $(SYNTH_RTL))
	@cat $(SYNTH_BUILD)/unit_cells.txt

floorplan: synth
	$(call stage,floorplan,$(SETUP) flow/floorplan.tcl flow/supply_rules.tcl $(FUNC_SDC) $(NETLIST) $(MACRO_VIEW_FILES),$(FLOW_BUILD)/1_floorplan.odb,$(PNR_RUN) flow/floorplan.tcl)

scan_swap: floorplan
	$(call stage,scan_swap,$(SETUP) flow/scan_swap.tcl $(FLOW_BUILD)/1_floorplan.odb,$(FLOW_BUILD)/2_scan_swap.odb,$(PNR_RUN) flow/scan_swap.tcl)

global_place: scan_swap
	$(call stage,global_place,$(SETUP) flow/global_place.tcl $(FUNC_SDC) $(FLOW_BUILD)/2_scan_swap.odb,$(FLOW_BUILD)/3_global_place.odb,$(PNR_RUN) flow/global_place.tcl)

# The spares come before the stitch, so that their flops join their domain's chains
spares: global_place
	$(call stage,spares,$(SETUP) flow/spares.tcl flow/spare_nets.tcl $(FLOW_BUILD)/3_global_place.odb,$(FLOW_BUILD)/3_spares.odb $(FLOW_BUILD)/spare_cells.txt,$(PNR_RUN) flow/spares.tcl)
	@grep -E "^spares: [0-9]+ " $(LOGS)/spares.log

scan_stitch: spares
	$(call stage,scan_stitch,$(SETUP) flow/scan_stitch.tcl $(FLOW_BUILD)/3_spares.odb,$(FLOW_BUILD)/4_scan_stitch.odb $(FLOW_BUILD)/4_scan_stitch.v,$(PNR_RUN) flow/scan_stitch.tcl)
	@grep -E "^scan stitch: chain " $(LOGS)/scan_stitch.log

detail_place: scan_stitch
	$(call stage,detail_place,$(SETUP) flow/detail_place.tcl flow/spare_nets.tcl $(FUNC_SDC) $(FLOW_BUILD)/4_scan_stitch.odb $(FLOW_BUILD)/spare_cells.txt,$(FLOW_BUILD)/5_detail_place.def,$(PNR_RUN) flow/detail_place.tcl)
	@grep -E "^spares: " $(LOGS)/detail_place.log

timing: detail_place
	$(call stage,timing,$(SETUP) flow/timing_report.tcl $(FUNC_SDC) $(FLOW_BUILD)/5_detail_place.odb,$(FLOW_BUILD)/reports/clocks.rpt,$(PNR_RUN) flow/timing_report.tcl)
	@cat $(FLOW_BUILD)/reports/clocks.rpt $(FLOW_BUILD)/reports/pool_read.rpt

flow: timing

# Clock trees, routing, fill and GDS
CLOCK_TCL = flow/clock_checks.tcl flow/clock_plan.tcl flow/clock_gates.tcl flow/port_buffers.tcl
TIMED_TCL = $(CLOCK_TCL) flow/corners.tcl flow/slack_report.tcl constraints/osm_top.shift.sdc constraints/osm_top.capture.sdc
GDS = $(FLOW_BUILD)/osm_top.gds
LAYOUT_BUILD ?= $(CONFIG_BUILD)/layout
PICTURE_RUN = env QT_QPA_PLATFORM=offscreen openroad -exit

clock_tree: detail_place
	$(call stage,clock_tree,$(SETUP) flow/clock_tree.tcl $(CLOCK_TCL) $(FUNC_SDC) $(FLOW_BUILD)/5_detail_place.odb,$(FLOW_BUILD)/6_clock_tree.def $(FLOW_BUILD)/reports/clock_tree.rpt,$(PNR_RUN) flow/clock_tree.tcl)
	@head -40 $(FLOW_BUILD)/reports/clock_tree.rpt

clock_repair: clock_tree
	$(call stage,clock_repair,$(SETUP) flow/clock_repair.tcl $(TIMED_TCL) $(FUNC_SDC) $(FLOW_BUILD)/6_clock_tree.odb,$(FLOW_BUILD)/7_clock_repair.def,$(PNR_RUN) flow/clock_repair.tcl)
	@cat $(FLOW_BUILD)/reports/clock_repair.slack.rpt

global_route: clock_repair
	$(call stage,global_route,$(SETUP) flow/global_route.tcl $(TIMED_TCL) $(FUNC_SDC) $(MACRO_VIEW_FILES) $(FLOW_BUILD)/7_clock_repair.odb,$(FLOW_BUILD)/8_global_route.def $(FLOW_BUILD)/8_global_route.guide,$(PNR_RUN) flow/global_route.tcl)
	@cat $(FLOW_BUILD)/reports/global_route.slack.rpt

decap: global_route
	$(call stage,decap,$(SETUP) flow/decap.tcl $(FLOW_BUILD)/8_global_route.odb,$(FLOW_BUILD)/8_decap.odb $(FLOW_BUILD)/reports/decap.rpt,$(PNR_RUN) flow/decap.tcl)
	@cat $(FLOW_BUILD)/reports/decap.rpt

detail_route: decap
	$(call stage,detail_route,$(SETUP) flow/detail_route.tcl $(CLOCK_TCL) $(FUNC_SDC) $(FLOW_BUILD)/8_decap.odb $(FLOW_BUILD)/8_global_route.guide,$(FLOW_BUILD)/9_detail_route.def,$(PNR_RUN) flow/detail_route.tcl)

# Antenna repair against the sign-off antenna check, which reads long met4 wires into small gates
# harder than the router's own check: find the pins on the routed DEF, buffer them, check again
ANTENNA_CHECK = scripts/antenna_check.tcl scripts/antenna_pins.py

antenna_check: detail_route
	$(call stage,antenna_check,$(ANTENNA_CHECK) $(FLOW_BUILD)/9_detail_route.def $(MACRO_VIEW_FILES),$(FLOW_BUILD)/reports/antenna_pins.txt,python3 scripts/antenna_pins.py $(FLOW_BUILD)/9_detail_route.def $(VIEWS) $(FLOW_BUILD)/reports/antenna_pins.txt)

antenna_eco: antenna_check
	$(call stage,antenna_eco,$(SETUP) flow/antenna_eco.tcl $(CLOCK_TCL) $(FUNC_SDC) $(FLOW_BUILD)/9_detail_route.odb $(FLOW_BUILD)/reports/antenna_pins.txt,$(FLOW_BUILD)/9_antenna_eco.def,$(PNR_RUN) flow/antenna_eco.tcl)

# Clock rule repair, in a configuration that sets RULE_REPAIR = yes. The clock rule check on the
# routed layout names the signal nets that came inside a rule's spacing, and fails on any other
# fault; the metal-only ECO of the make include eco.mk routes them again with every other net held
# (specification, section Clock trees). Fill then takes the repaired database. With no such net the
# routed database goes on unchanged.
RULE_LEFS = $(filter %.lef,$(MACRO_VIEW_FILES))
RULE_OFFENDERS = $(FLOW_BUILD)/rule_offenders.txt
FILL_INPUT = $(if $(filter yes,$(RULE_REPAIR)),9_rule_repair,9_antenna_eco)

rule_offenders: antenna_eco
	$(call stage,rule_offenders,scripts/clock_rule_check.py $(FLOW_BUILD)/9_antenna_eco.def $(RULE_LEFS),$(RULE_OFFENDERS),python3 scripts/clock_rule_check.py $(FLOW_BUILD)/9_antenna_eco.def $(addprefix --lef ,$(RULE_LEFS)) --offenders $(RULE_OFFENDERS) --report $(FLOW_BUILD)/reports/rule_offenders.txt)
	@tail -2 $(FLOW_BUILD)/reports/rule_offenders.txt

rule_repair: rule_offenders
	@if [ -s $(RULE_OFFENDERS) ]; then \
	    $(MAKE) --no-print-directory -f Makefile eco-final CONFIG=$(CONFIG) ECO_BASE=$(FLOW_BUILD) \
	        ECO_BUILD=$(FLOW_BUILD)/rule_repair ECO_BASE_DB=9_antenna_eco ECO_OUT=$(FLOW_BUILD)/9_rule_repair \
	        ECO_PLAN=flow/rule_repair_plan.tcl ECO_PLAN_INPUTS=$(RULE_OFFENDERS) RULE_OFFENDERS=$(RULE_OFFENDERS); \
	else \
	    echo "rule_repair: no signal net inside a rule's spacing, the routed database goes on"; \
	    cmp -s $(FLOW_BUILD)/9_antenna_eco.odb $(FLOW_BUILD)/9_rule_repair.odb || \
	        cp $(FLOW_BUILD)/9_antenna_eco.odb $(FLOW_BUILD)/9_rule_repair.odb; \
	fi

fill: $(if $(filter yes,$(RULE_REPAIR)),rule_repair,antenna_eco)
	$(call stage,fill,$(SETUP) flow/fill.tcl $(FLOW_BUILD)/$(FILL_INPUT).odb,$(FLOW_BUILD)/10_fill.def $(FLOW_BUILD)/10_fill.v,FILL_INPUT=$(FILL_INPUT) $(PNR_RUN) flow/fill.tcl)

antenna_final: fill
	$(call stage,antenna_final,$(ANTENNA_CHECK) $(FLOW_BUILD)/10_fill.def $(MACRO_VIEW_FILES),$(FLOW_BUILD)/reports/antenna_final.txt,python3 scripts/antenna_pins.py $(FLOW_BUILD)/10_fill.def $(VIEWS) $(FLOW_BUILD)/reports/antenna_final.txt --final)

# Extracted timing of the final database, one corner to a session
final_timing: fill
	$(call stage,final_timing_slow,$(SETUP) flow/final_timing.tcl $(TIMED_TCL) $(FUNC_SDC) $(FLOW_BUILD)/10_fill.odb,$(FLOW_BUILD)/reports/final_slow.slack.rpt,REPORT_CORNER=slow $(PNR_RUN) flow/final_timing.tcl)
	$(call stage,final_timing_fast,$(SETUP) flow/final_timing.tcl $(TIMED_TCL) $(FUNC_SDC) $(FLOW_BUILD)/10_fill.odb,$(FLOW_BUILD)/reports/final_fast.slack.rpt,REPORT_CORNER=fast $(PNR_RUN) flow/final_timing.tcl)

gds: fill
	$(call stage,gds,scripts/gds_merge.py $(FLOW_BUILD)/10_fill.def $(MACRO_VIEW_FILES),$(GDS),python3 scripts/gds_merge.py $(FLOW_BUILD)/10_fill.def $(VIEWS) $(GDS))

picture: fill
	@mkdir -p $(LAYOUT_BUILD)
	$(call stage,picture,scripts/layout_picture.tcl $(FLOW_BUILD)/10_fill.def,$(LAYOUT_BUILD)/routed.png,env PICTURE_DEF=$(FLOW_BUILD)/10_fill.def PICTURE_VIEWS=$(VIEWS) PICTURE_PNG=$(LAYOUT_BUILD)/routed.png $(PICTURE_RUN) scripts/layout_picture.tcl)

# Placement by unit, with the macros and main units labelled (needs ImageMagick)
unit_picture: fill
	@mkdir -p $(LAYOUT_BUILD)
	$(call stage,unit_picture,scripts/unit_picture.py $(FLOW_BUILD)/10_fill.def $(MACRO_VIEW_FILES),$(LAYOUT_BUILD)/units.png,python3 scripts/unit_picture.py $(FLOW_BUILD)/10_fill.def $(LAYOUT_BUILD)/units.png $(addprefix --lef ,$(filter %.lef,$(MACRO_VIEW_FILES))))

# The clock trees: rule nets' wiring and the tree cells by stage (needs ImageMagick)
clock_picture: fill
	@mkdir -p $(LAYOUT_BUILD)
	$(call stage,clock_picture,scripts/clock_picture.py $(FLOW_BUILD)/10_fill.def $(MACRO_VIEW_FILES),$(LAYOUT_BUILD)/clocks.png,python3 scripts/clock_picture.py $(FLOW_BUILD)/10_fill.def $(LAYOUT_BUILD)/clocks.png $(addprefix --lef ,$(filter %.lef,$(MACRO_VIEW_FILES))))

layout: final_timing gds picture unit_picture clock_picture antenna_final

# For CI: the flow through placement, which stops on an untimed endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply; then equivalence of its netlist, the early
# sign-off of its layout, and the floorplan check on it and on floorplans that must fail
flow-ci: detail_place

equiv-ci: detail_place
	$(call stage,equiv,tools/equiv.sh tools/tools.mk flow/config/$(CONFIG).mk $(FLOW_BUILD)/5_detail_place.v $(sort $(wildcard $(SYNTH_RTL)/*.sv)),$(FLOW_BUILD)/equiv.pass,$(EQUIV_RUN) $(FLOW_BUILD)/5_detail_place.v $(SYNTH_BUILD) $(FLOW_BUILD)/equiv.pass $(SYNTH_RTL))

early-ci: detail_place
	signoff run signoff/$(CONFIG).toml -j 4 --out $(FLOW_BUILD)/signoff_early --early $(FLOW_BUILD)/5_detail_place.def

# The floorplan and scan check holds the placed design to its configuration's settings. Its cases
# must fail: this layout against another configuration's settings on the outline alone, settings
# without a logic band, and the two bad floorplans drawn in osm_top's outline.
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --views $(VIEWS)
OTHER_CONFIG = $(firstword $(filter-out flow/config/$(CONFIG).tcl,$(sort $(wildcard flow/config/*.tcl))))

floorplan-check-ci: detail_place
	$(FLOORPLAN_CHECK) --config flow/config/$(CONFIG).tcl $(FLOW_BUILD)/5_detail_place.def
	@[ -n "$(OTHER_CONFIG)" ] || { echo "check_floorplan: no other configuration to hold the layout to"; exit 1; }
	@status=0; \
	$(FLOORPLAN_CHECK) --config $(OTHER_CONFIG) $(FLOW_BUILD)/5_detail_place.def > $(LOGS)/floorplan_other_config.log 2>&1 \
	    || status=$$?; \
	grep "^FAIL" $(LOGS)/floorplan_other_config.log; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL  core .*, $(notdir $(OTHER_CONFIG)) sets " $(LOGS)/floorplan_other_config.log || \
	        ! grep -q "^FAIL  die " $(LOGS)/floorplan_other_config.log || \
	        grep "^FAIL" $(LOGS)/floorplan_other_config.log | grep -q -v -E "^FAIL  (core|die|logic band) "; then \
	    echo "check_floorplan: the layout against $(OTHER_CONFIG) did not fail on its outline alone"; exit 1; \
	else \
	    echo "check_floorplan: the layout against $(OTHER_CONFIG) failed on its outline alone, as it must"; \
	fi
	@if $(FLOORPLAN_CHECK) --config tests/cases/floorplan_no_band.tcl $(FLOW_BUILD)/5_detail_place.def \
	        > $(LOGS)/floorplan_no_band.log 2>&1 || \
	        ! grep -q "^FAIL  tests/cases/floorplan_no_band.tcl sets no logic_band$$" $(LOGS)/floorplan_no_band.log; then \
	    echo "check_floorplan: tests/cases/floorplan_no_band.tcl did not fail on its missing logic band"; exit 1; \
	else \
	    echo "check_floorplan: tests/cases/floorplan_no_band.tcl rejected for its missing logic band, as it must be"; \
	fi
	@if $(FLOORPLAN_CHECK) --config flow/config/osm_top.tcl tests/cases/floorplan_bad.def > $(LOGS)/floorplan_bad.log 2>&1; then \
	    echo "check_floorplan: tests/cases/floorplan_bad.def was not rejected"; exit 1; \
	else \
	    echo "check_floorplan: tests/cases/floorplan_bad.def rejected, as it must be"; \
	fi
	@$(FLOORPLAN_CHECK) --config flow/config/osm_top.tcl tests/cases/floorplan_spare_bad.def > $(LOGS)/floorplan_spare_bad.log 2>&1; \
	if ! grep -q "^FAIL  2 flops without scan (spare_pacer_core_1_dfrtp_0, u_regs.ctrl_q)" $(LOGS)/floorplan_spare_bad.log || \
	        ! grep -q "^FAIL  1 of 2 spare scan flops in a chain .*, outside: spare_pacer_core_0_sdfrtp_1$$" $(LOGS)/floorplan_spare_bad.log || \
	        ! grep -q "^FAIL  1 of 2 spare scan flops reset .*, not: spare_pacer_core_0_sdfrtp_0$$" $(LOGS)/floorplan_spare_bad.log || \
	        ! grep -q "^pass  chain 0: 1 flops on {'core_clk': 1}" $(LOGS)/floorplan_spare_bad.log; then \
	    echo "check_floorplan: tests/cases/floorplan_spare_bad.def did not fail on exactly its unscanned flops, its unchained spare and its tied reset"; exit 1; \
	else \
	    echo "check_floorplan: tests/cases/floorplan_spare_bad.def failed on the unscanned spare and plain flop, the unchained spare and the tied reset"; \
	fi

# The decap floor, the spare check of detailed placement and the constrained-pin check, each on a
# bad copy of its input database in a scratch folder: a global route with every free site filled,
# and the stitched database with a spare gate removed, a spare flop clocked from its tie net, or a
# spare flop reset from a tie cell. Each stage must stop.
CASE_BUILD = $(FLOW_BUILD)/cases

# Run detailed placement on a bad copy of the stitched database and look for the miss:
# $(1) case script, $(2) pattern that the log must hold, $(3) what the case holds
define spare_case
	@rm -rf $(CASE_BUILD)/spare && mkdir -p $(CASE_BUILD)/spare
	@ln -s $(abspath $(VIEWS)) $(CASE_BUILD)/spare/views
	@cp $(FLOW_BUILD)/spare_cells.txt $(CASE_BUILD)/spare/
	@echo "spare-selftest: $(1), $(3)"
	@FLOW_BUILD=$(CASE_BUILD)/spare CASE_SOURCE=$(FLOW_BUILD) $(PNR_RUN) $(1) > $(CASE_BUILD)/spare/case.log 2>&1 \
	    || { tail -5 $(CASE_BUILD)/spare/case.log; exit 1; }
	@grep " case: " $(CASE_BUILD)/spare/case.log
	@if FLOW_BUILD=$(CASE_BUILD)/spare $(PNR_RUN) flow/detail_place.tcl > $(CASE_BUILD)/spare/detail_place.log 2>&1; then \
	    echo "spare-selftest: $(3) was not caught"; exit 1; \
	fi
	@grep -E "$(2)" $(CASE_BUILD)/spare/detail_place.log || { tail -5 $(CASE_BUILD)/spare/detail_place.log; \
	    echo "spare-selftest: detailed placement failed without naming $(3)"; exit 1; }
	@echo "spare-selftest: $(3) was caught"
endef

spare-selftest: scan_stitch
	$(call spare_case,tests/cases/spare_removed.tcl,spare cells lost,a removed spare gate)
	$(call spare_case,tests/cases/unclocked_flop.tcl,check_setup: [0-9]+ unconstrained or unclocked: .*spare_ahb_fabric_0_sdfrtp_0,a spare flop without a clock)
	$(call spare_case,tests/cases/spare_reset_tied.tcl,spare_pacer_core_0_sdfrtp_1 RESET_B not from the core_rst_n synchronizer,a spare flop reset from a tie)

decap-selftest: global_route
	@rm -rf $(CASE_BUILD)/decap && mkdir -p $(CASE_BUILD)/decap
	@ln -s $(abspath $(VIEWS)) $(CASE_BUILD)/decap/views
	@FLOW_BUILD=$(CASE_BUILD)/decap CASE_SOURCE=$(FLOW_BUILD) $(PNR_RUN) tests/cases/decap_full_rows.tcl \
	    > $(CASE_BUILD)/decap/case.log 2>&1 || { tail -5 $(CASE_BUILD)/decap/case.log; exit 1; }
	@if FLOW_BUILD=$(CASE_BUILD)/decap $(PNR_RUN) flow/decap.tcl > $(CASE_BUILD)/decap/decap.log 2>&1; then \
	    echo "decap-selftest: the full rows were not caught"; exit 1; \
	fi
	@grep -E "under the .* nF required" $(CASE_BUILD)/decap/decap.log || { tail -5 $(CASE_BUILD)/decap/decap.log; \
	    echo "decap-selftest: the decap stage failed without the capacitance miss"; exit 1; }
	@echo "decap-selftest: the full rows were caught"

flow-selftest: spare-selftest decap-selftest
