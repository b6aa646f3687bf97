# Synthesis and placement flow, run from the repository's root

include tools/tools.mk

FLOW_BUILD ?= build/flow
SYNTH_BUILD ?= build/synth
SYNTH_RTL ?= rtl
NETLIST ?= $(SYNTH_BUILD)/osm_top.v
VIEWS = $(FLOW_BUILD)/views
STAMPS = $(FLOW_BUILD)/stamps
LOGS = $(FLOW_BUILD)/logs
FUNC_SDC = constraints/osm_top.func.sdc
SETUP = flow/setup.tcl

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

.PHONY: views synth floorplan scan_swap global_place scan_stitch detail_place timing flow flow-ci equiv-ci \
    early-ci floorplan-check-ci

MACRO_VIEW_FILES = $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(VIEWS)/sky130_sram_1kbyte_1rw1r_8x1024_8.lef \
    $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib $(VIEWS)/sky130_sram_1kbyte_1rw1r_8x1024_8.lib

views:
	$(call stage,views,scripts/macro_views.py,$(MACRO_VIEW_FILES),python3 scripts/macro_views.py $(VIEWS))

synth: views
	$(call stage,synth,tools/synth.tcl $(FUNC_SDC) $(sort $(wildcard $(SYNTH_RTL)/*.sv)) $(MACRO_VIEW_FILES),$(SYNTH_BUILD)/osm_top.v,$(SYNTH_RUN) $(SYNTH_BUILD) $(VIEWS) $(SYNTH_RTL))
	@cat $(SYNTH_BUILD)/unit_cells.txt

floorplan: synth
	$(call stage,floorplan,$(SETUP) flow/floorplan.tcl $(FUNC_SDC) $(NETLIST) $(MACRO_VIEW_FILES),$(FLOW_BUILD)/1_floorplan.odb,$(PNR_RUN) flow/floorplan.tcl)

scan_swap: floorplan
	$(call stage,scan_swap,$(SETUP) flow/scan_swap.tcl $(FLOW_BUILD)/1_floorplan.odb,$(FLOW_BUILD)/2_scan_swap.odb,$(PNR_RUN) flow/scan_swap.tcl)

global_place: scan_swap
	$(call stage,global_place,$(SETUP) flow/global_place.tcl $(FUNC_SDC) $(FLOW_BUILD)/2_scan_swap.odb,$(FLOW_BUILD)/3_global_place.odb,$(PNR_RUN) flow/global_place.tcl)

scan_stitch: global_place
	$(call stage,scan_stitch,$(SETUP) flow/scan_stitch.tcl $(FLOW_BUILD)/3_global_place.odb,$(FLOW_BUILD)/4_scan_stitch.odb $(FLOW_BUILD)/4_scan_stitch.v,$(PNR_RUN) flow/scan_stitch.tcl)

detail_place: scan_stitch
	$(call stage,detail_place,$(SETUP) flow/detail_place.tcl $(FUNC_SDC) $(FLOW_BUILD)/4_scan_stitch.odb,$(FLOW_BUILD)/5_detail_place.def,$(PNR_RUN) flow/detail_place.tcl)

timing: detail_place
	$(call stage,timing,$(SETUP) flow/timing_report.tcl $(FUNC_SDC) $(FLOW_BUILD)/5_detail_place.odb,$(FLOW_BUILD)/reports/clocks.rpt,$(PNR_RUN) flow/timing_report.tcl)
	@cat $(FLOW_BUILD)/reports/clocks.rpt $(FLOW_BUILD)/reports/pool_read.rpt

flow: timing

# For CI: the flow through placement, which stops on an untimed endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply; then equivalence of its netlist, the early
# sign-off of its layout, and the floorplan check on it and on a floorplan that must fail
flow-ci: detail_place

equiv-ci: detail_place
	$(call stage,equiv,tools/equiv.sh tools/tools.mk $(FLOW_BUILD)/5_detail_place.v $(sort $(wildcard $(SYNTH_RTL)/*.sv)),$(FLOW_BUILD)/equiv.pass,$(EQUIV_RUN) $(FLOW_BUILD)/5_detail_place.v $(SYNTH_BUILD) $(FLOW_BUILD)/equiv.pass $(SYNTH_RTL))

early-ci: detail_place
	signoff run signoff/osm_top.toml -j 4 --out $(FLOW_BUILD)/signoff_early --early $(FLOW_BUILD)/5_detail_place.def

floorplan-check-ci: detail_place
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/5_detail_place.def
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def > $(LOGS)/floorplan_bad.log 2>&1; then \
	    echo "check_floorplan: tests/cases/floorplan_bad.def was not rejected"; exit 1; \
	else \
	    echo "check_floorplan: tests/cases/floorplan_bad.def rejected, as it must be"; \
	fi
