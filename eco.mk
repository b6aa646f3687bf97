# Metal-only ECO on the routed layout

# The plan is a Tcl file that names new nets, pins to move and nets to route again. The default
# plan reroutes the signal nets nearest to the clock nets under the clock rule and rewires nothing.
ECO_PLAN ?= tests/cases/eco_reroute_near_clock.tcl
ECO_BASE ?= build/flow
ECO_BUILD ?= build/eco
ECO_FLOW = $(ECO_BUILD)/flow
ECO_WIDEN ?= met3 met4
TECH_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
# The base database and, inside the flow, the name under which the result goes back (see the
# clock rule repair in flow/Makefile); a plan may read the list of nets in RULE_OFFENDERS
ECO_BASE_DB ?= 10_fill
ECO_OUT ?=
ECO_PLAN_INPUTS ?=
ECO_ENV = FLOW_BUILD=$(ECO_BASE) ECO_BUILD=$(ECO_BUILD) ECO_PLAN=$(ECO_PLAN) ECO_ROUTE_OPTIONS="$(ECO_ROUTE_OPTIONS)" \
    ECO_BASE_DB=$(ECO_BASE_DB) ECO_OUT=$(ECO_OUT) RULE_OFFENDERS=$(RULE_OFFENDERS)

.PHONY: eco eco-netlist eco-held eco-route eco-splice eco-spacing eco-final eco-antenna eco-gds eco-clock-rule \
    eco-selftest

# The ECO's stamps and logs stay in its own folder
eco-%: STAMPS = $(ECO_BUILD)/stamps
eco-%: LOGS = $(ECO_BUILD)/logs

# Apply the plan on the routed database and strip the wiring of every net that it touches
eco-netlist:
	$(call stage,eco_netlist,flow/setup.tcl flow/eco_netlist.tcl $(ECO_PLAN) $(ECO_PLAN_INPUTS) $(ECO_BASE)/$(ECO_BASE_DB).odb,$(ECO_BUILD)/11_eco_netlist.def $(ECO_BUILD)/eco_nets.txt,$(ECO_ENV) $(PNR_RUN) flow/eco_netlist.tcl)
	@grep -E "^eco( plan)?: " $(ECO_BUILD)/logs/eco_netlist.log

# Hold every other net as special wiring, drawn wider by its rule's extra spacing on $(ECO_WIDEN),
# because the router keeps only the default spacing from special wiring
eco-held: eco-netlist
	@echo "$(ECO_WIDEN)" | cmp -s - $(ECO_BUILD)/widen.txt || echo "$(ECO_WIDEN)" > $(ECO_BUILD)/widen.txt
	$(call stage,eco_held,scripts/eco_hold_nets.py $(ECO_BUILD)/11_eco_netlist.def $(ECO_BUILD)/eco_nets.txt $(ECO_BUILD)/widen.txt,$(ECO_BUILD)/11_eco_held.def,python3 scripts/eco_hold_nets.py $(ECO_BUILD)/11_eco_netlist.def $(TECH_LEF) $(ECO_BUILD)/eco_nets.txt $(ECO_BUILD)/11_eco_held.def --widen "$(ECO_WIDEN)")
	@grep -E "^hold nets: " $(ECO_BUILD)/logs/eco_held.log

eco-route: eco-held
	$(call stage,eco_route,flow/eco_route.tcl tools/tools.mk $(ECO_BUILD)/11_eco_held.def,$(ECO_BUILD)/11_eco_scratch.def,$(ECO_ENV) $(PNR_RUN) flow/eco_route.tcl)
	@grep -E "^eco route: " $(ECO_BUILD)/logs/eco_route.log

eco-splice: eco-route
	$(call stage,eco_splice,scripts/eco_splice.py $(ECO_BUILD)/11_eco_netlist.def $(ECO_BUILD)/11_eco_scratch.def,$(ECO_BUILD)/12_eco.def,python3 scripts/eco_splice.py $(ECO_BUILD)/11_eco_netlist.def $(ECO_BUILD)/11_eco_scratch.def $(ECO_BUILD)/eco_nets.txt $(ECO_BUILD)/12_eco.def)

# The new wiring against the real wiring of every net under a rule; any place under its spacing stops here
eco-spacing: eco-splice
	$(call stage,eco_spacing,scripts/eco_rule_spacing.py scripts/eco_hold_nets.py $(ECO_BUILD)/12_eco.def,$(ECO_BUILD)/reports/rule_spacing.txt,python3 scripts/eco_rule_spacing.py $(ECO_BUILD)/12_eco.def $(TECH_LEF) $(ECO_BUILD)/eco_nets.txt --report $(ECO_BUILD)/reports/rule_spacing.txt)
	@grep -E "^rule spacing: " $(ECO_BUILD)/reports/rule_spacing.txt | tail -3

# The final database stands in a flow folder of its own, under the base's names, with the base's
# views and lists, so that the hand-off views and every own check run on it unchanged
ECO_FLOW_FILES = $(if $(ECO_OUT),$(ECO_OUT).odb $(ECO_OUT).def,$(ECO_FLOW)/10_fill.def $(ECO_FLOW)/10_fill.odb $(ECO_FLOW)/10_fill.v)

eco-final: eco-spacing
	$(call stage,eco_final,flow/eco_final.tcl flow/supply_rules.tcl $(ECO_BUILD)/12_eco.def $(ECO_BASE)/scan_chains.txt $(ECO_BASE)/pin_order.txt $(ECO_BASE)/spare_cells.txt $(ECO_BASE)/views/*,$(ECO_FLOW_FILES),$(ECO_ENV) ECO_FLOW=$(ECO_FLOW) $(PNR_RUN) flow/eco_final.tcl)
	@grep -E "^eco final: " $(ECO_BUILD)/logs/eco_final.log

# Antenna pins of the ECO DEF, by the flow's own check; any pin stops here
eco-antenna: eco-final
	$(call stage,eco_antenna,$(ANTENNA_CHECK) $(ECO_FLOW)/10_fill.def,$(ECO_FLOW)/reports/antenna_final.txt,python3 scripts/antenna_pins.py $(ECO_FLOW)/10_fill.def $(ECO_FLOW)/views $(ECO_FLOW)/reports/antenna_final.txt --final)
	@tail -1 $(ECO_BUILD)/logs/eco_antenna.log

# The clock routing rule on the final DEF, by the own check with the ECO's views; the failing nets
# and the summary are shown
eco-clock-rule: eco-final
	@echo "eco-clock-rule: checking $(ECO_FLOW)/10_fill.def, log in $(ECO_BUILD)/logs/eco_clock_rule.log"
	@$(OWN_MAKE) clock-rule CLOCK_RULE_DEF=$(ECO_FLOW)/10_fill.def FLOW_BUILD=$(ECO_FLOW) OWN_BUILD=$(ECO_BUILD)/signoff_own \
	    > $(ECO_BUILD)/logs/eco_clock_rule.log 2>&1; status=$$?; \
	grep -E "FAIL|^clock rule:" $(ECO_BUILD)/logs/eco_clock_rule.log || tail -5 $(ECO_BUILD)/logs/eco_clock_rule.log; \
	exit $$status

eco-gds: eco-final
	$(call stage,eco_gds,scripts/gds_merge.py $(ECO_FLOW)/10_fill.def,$(ECO_FLOW)/osm_top.gds,python3 scripts/gds_merge.py $(ECO_FLOW)/10_fill.def $(ECO_FLOW)/views $(ECO_FLOW)/osm_top.gds)

eco: eco-antenna eco-clock-rule

# The same plan routed with the held clock nets at their real width must fail the spacing check,
# because the router then puts rerouted wires on the tracks beside them
ECO_CASE_BUILD = build/eco_case

eco-selftest:
	@mkdir -p $(ECO_CASE_BUILD)
	@echo "eco-spacing: $(ECO_PLAN) routed without the rule's extra spacing must fail"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-spacing ECO_BUILD=$(ECO_CASE_BUILD) ECO_WIDEN= \
	        > $(ECO_CASE_BUILD)/selftest.log 2>&1; then \
	    tail -5 $(ECO_CASE_BUILD)/selftest.log; echo "eco-spacing: the route without the rule was not caught"; exit 1; \
	fi
	@grep -E "^rule spacing: .* closer than the rule: FAIL" $(ECO_CASE_BUILD)/selftest.log || \
	    { tail -20 $(ECO_CASE_BUILD)/selftest.log; echo "eco-spacing: the run failed without a place under the rule"; exit 1; }
	@grep -m 3 "whose rule asks" $(ECO_CASE_BUILD)/selftest.log
	@echo "eco-spacing: the route without the rule was caught"
