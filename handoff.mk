# Hand-off views of the routed block

ifndef PNR_RUN
include tools/tools.mk
endif

# Views of each configuration in its own folder, from that configuration's layout
CONFIG ?= osm_top
ifndef CONFIG_BUILD
include flow/config/$(CONFIG).mk
endif
FLOW_BUILD ?= $(CONFIG_BUILD)/flow
HANDOFF_BUILD ?= $(CONFIG_BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_BUILD)/logs
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_SDC_MODES = $(HANDOFF_MODES) capture
HANDOFF_ENV = FLOW_BUILD=$(FLOW_BUILD) HANDOFF_BUILD=$(HANDOFF_BUILD)
LAYOUT_FILES = $(FLOW_BUILD)/10_fill.odb $(FLOW_BUILD)/10_fill.def $(FLOW_BUILD)/osm_top.gds
LAYOUT_COPIES = $(HANDOFF_BUILD)/osm_top.odb $(HANDOFF_BUILD)/osm_top.def

.PHONY: handoff handoff-layout handoff-netlist handoff-abstract handoff-spef handoff-liberty handoff-sdc \
    handoff-compare handoff-check handoff-selftest

# The lane table document holds osm_top's figures, so another configuration's hand-off writes its
# lane table in its own build folder and leaves the document alone
HANDOFF_LANE_TABLE = $(if $(filter osm_top,$(CONFIG)),lane-table-doc,lane-table)

# Every view, the lane table, then the check of the views against one another
handoff: handoff-layout handoff-netlist handoff-abstract handoff-spef handoff-sdc handoff-liberty \
    handoff-compare $(HANDOFF_LANE_TABLE)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check

# Run one session with its log and print its progress lines: $(1) name, $(2) command. The empty
# line at the end keeps sessions apart when the call is repeated by foreach.
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	@echo "$(1): running, log in $(HANDOFF_LOGS)/$(1).log"
	@if $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; then grep -h -E "^(hand-off|compare)" $(HANDOFF_LOGS)/$(1).log || true; \
	else tail -20 $(HANDOFF_LOGS)/$(1).log; echo "$(1): failed"; exit 1; fi

endef

# Build the layout where the flow has not yet
$(LAYOUT_FILES):
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gds

# Routed database, DEF and GDS
$(HANDOFF_BUILD)/osm_top.odb: $(FLOW_BUILD)/10_fill.odb
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BUILD)/osm_top.def: $(FLOW_BUILD)/10_fill.def
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BUILD)/osm_top.gds: $(FLOW_BUILD)/osm_top.gds
	@mkdir -p $(@D)
	cp $< $@

handoff-layout: $(LAYOUT_COPIES) $(HANDOFF_BUILD)/osm_top.gds

# Netlists, with and without supply pins
handoff-netlist: handoff-layout
	$(call handoff_session,netlist,$(HANDOFF_ENV) $(PNR_RUN) flow/handoff_netlist.tcl)

# LEF abstract
handoff-abstract: handoff-layout
	$(call handoff_session,abstract,$(HANDOFF_ENV) $(PNR_RUN) flow/handoff_abstract.tcl)

# Parasitics, one corner to a session
handoff-spef: handoff-layout
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,spef_$(corner),$(HANDOFF_ENV) HANDOFF_CORNER=$(corner) \
	    $(PNR_RUN) flow/handoff_spef.tcl))

# Stand-alone constraints of each mode, the capture mode's too, written at ss and read back alone.
# Capture gets no timing view: the chip times its test patterns with this SDC on the netlist.
handoff-sdc: handoff-spef
	$(foreach mode,$(HANDOFF_SDC_MODES),$(call handoff_session,sdc_$(mode),$(HANDOFF_ENV) HANDOFF_CORNER=ss HANDOFF_MODE=$(mode) \
	    $(PNR_RUN) flow/handoff_sdc.tcl))
	$(foreach mode,$(HANDOFF_SDC_MODES),$(call handoff_session,sdc_$(mode)_again,$(HANDOFF_ENV) HANDOFF_CORNER=ss \
	    HANDOFF_MODE=$(mode) HANDOFF_SDC_AGAIN=1 $(PNR_RUN) flow/handoff_sdc.tcl))

# Timing views, one corner and mode to a session
handoff-liberty: handoff-spef
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,liberty_$(mode)_$(corner),\
	    $(HANDOFF_ENV) HANDOFF_CORNER=$(corner) HANDOFF_MODE=$(mode) $(PNR_RUN) flow/handoff_liberty.tcl)))

# Port timing of each functional view against the routed design
handoff-compare: handoff-liberty handoff-netlist
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,compare_$(corner)_design,$(HANDOFF_ENV) \
	    HANDOFF_CORNER=$(corner) HANDOFF_SIDE=design $(PNR_RUN) flow/handoff_compare.tcl))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,compare_$(corner)_view,$(HANDOFF_ENV) \
	    HANDOFF_CORNER=$(corner) HANDOFF_SIDE=view $(PNR_RUN) flow/handoff_compare.tcl))
	@cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/ports.$(corner).txt)

# The views held to one another. The scan outputs are held at 0 by scan_en in the functional
# mode, so its views give them no arc.
VIEW_CHECK_ARGS = --lef $(HANDOFF_BUILD)/osm_top.lef --netlist $(HANDOFF_BUILD)/osm_top.v \
    --pg-netlist $(HANDOFF_BUILD)/osm_top.pg.v --def $(HANDOFF_BUILD)/osm_top.def --pin-order $(FLOW_BUILD)/pin_order.txt \
    $(foreach mode,$(HANDOFF_SDC_MODES),--sdc $(mode)=$(HANDOFF_BUILD)/osm_top.$(mode).sdc) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--liberty $(mode)=$(HANDOFF_BUILD)/osm_top.$(mode).$(corner).lib)) \
    --held 'func=scan_out[*]'

handoff-check:
	python3 scripts/check_views.py $(VIEW_CHECK_ARGS)
	@ls -l $(HANDOFF_BUILD)/osm_top.* | awk '{printf "%12d  %s\n", $$5, $$NF}'

# The check on views with known faults: an open met3, a sourced file, a turned pin and a missing
# hold arc; then on a netlist read as Liberty and a LEF that is not there
VIEWS_BAD = --top views_bad --netlist tests/cases/views_bad.v --sdc func=tests/cases/views_bad.sdc

handoff-selftest:
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff-selftest: tests/cases/views_bad.* must fail"
	@if python3 scripts/check_views.py $(VIEWS_BAD) --lef tests/cases/views_bad.lef --liberty func=tests/cases/views_bad.lib \
	        > $(HANDOFF_LOGS)/selftest_bad.log 2>&1; then \
	    cat $(HANDOFF_LOGS)/selftest_bad.log; echo "handoff-selftest: the bad views were not caught"; exit 1; \
	fi
	@for miss in "met3 closed" "source is no constraint" "not at q_out" "hold at d_in"; do \
	    grep "^FAIL" $(HANDOFF_LOGS)/selftest_bad.log | grep -F "$$miss" || { echo "handoff-selftest: no miss for '$$miss'"; exit 1; }; \
	done
	@echo "handoff-selftest: a netlist read as Liberty and a missing LEF must fail"
	@if python3 scripts/check_views.py $(VIEWS_BAD) --lef $(HANDOFF_LOGS)/absent.lef --liberty func=tests/cases/views_bad.v \
	        > $(HANDOFF_LOGS)/selftest_unread.log 2>&1; then \
	    cat $(HANDOFF_LOGS)/selftest_unread.log; echo "handoff-selftest: the unread views were not caught"; exit 1; \
	fi
	@for miss in "absent.lef is missing" "views_bad.v: unparsed"; do \
	    grep "^FAIL" $(HANDOFF_LOGS)/selftest_unread.log | grep -F "$$miss" || { echo "handoff-selftest: no miss for '$$miss'"; exit 1; }; \
	done
	@echo "handoff-selftest: every fault was caught"
