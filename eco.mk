# Release 1.3: metal-only ECO of the line error toggle on the release 1.2 layout

ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_FLOW = $(ECO_BUILD)/flow
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_CONFIG = signoff/osm_top_eco.toml
BASE_FLOW = build/flow
TECH_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
ECO_ENV = FLOW_BUILD=$(BASE_FLOW) ECO_BUILD=$(ECO_BUILD)
define newline


endef
ECO_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v tests/*.sv tests/cases/*)) design.json

.PHONY: eco eco-src eco-synth eco-plan eco-netlist eco-held eco-route eco-splice eco-final eco-antenna eco-gds \
    eco-equiv eco-timing eco-picture eco-layout eco-bench eco-signoff eco-own-checks eco-toggle-checks \
    eco-toggle-checks-selftest eco-toggle-netlist eco-toggle-netlist-selftest eco-handoff eco-spef

# The ECO's stamps and logs stay in its own folder
eco-%: STAMPS = $(ECO_BUILD)/stamps
eco-%: LOGS = $(ECO_BUILD)/logs

# Patched copy of the sources, and its synthesis for equivalence
eco-src:
	$(call stage,eco_source,scripts/eco_source.sh $(ECO_SOURCES) $(ECO_PATCHES),$(ECO_SRC)/design.json,scripts/eco_source.sh $(ECO_SRC) $(ECO_PATCHES))

eco-synth: eco-src
	$(MAKE) --no-print-directory -f flow/Makefile synth SYNTH_BUILD=$(ECO_BUILD)/synth SYNTH_RTL=$(ECO_SRC)/rtl \
	    FLOW_BUILD=$(ECO_BUILD)/synth_flow

# Plan, rewiring, routing of the touched nets alone, and the final database, on the release 1.2 layout
eco-plan:
	@mkdir -p $(ECO_BUILD)
	$(call stage,eco_plan,scripts/eco_plan.py $(BASE_FLOW)/10_fill.v $(BASE_FLOW)/10_fill.def $(BASE_FLOW)/spare_cells.txt,$(ECO_BUILD)/eco_plan.tcl,python3 scripts/eco_plan.py $(BASE_FLOW)/10_fill.v $(BASE_FLOW)/10_fill.def $(BASE_FLOW)/spare_cells.txt $(ECO_BUILD)/eco_plan.tcl)
	@grep -E "^eco plan: (event|new logic|clusters|  |[a-z_]+ +[a-z0-9]+ +spare)" $(ECO_BUILD)/logs/eco_plan.log

eco-netlist: eco-plan
	$(call stage,eco_netlist,flow/setup.tcl flow/eco_netlist.tcl $(ECO_BUILD)/eco_plan.tcl $(BASE_FLOW)/10_fill.odb,$(ECO_BUILD)/11_eco_netlist.def $(ECO_BUILD)/eco_nets.txt,$(ECO_ENV) $(PNR_RUN) flow/eco_netlist.tcl)
	@grep -E "^eco: " $(ECO_BUILD)/logs/eco_netlist.log

eco-held: eco-netlist
	$(call stage,eco_held,scripts/eco_hold_nets.py $(ECO_BUILD)/11_eco_netlist.def $(ECO_BUILD)/eco_nets.txt,$(ECO_BUILD)/11_eco_held.def,python3 scripts/eco_hold_nets.py $(ECO_BUILD)/11_eco_netlist.def $(TECH_LEF) $(ECO_BUILD)/eco_nets.txt $(ECO_BUILD)/11_eco_held.def)

eco-route: eco-held
	$(call stage,eco_route,flow/eco_route.tcl $(ECO_BUILD)/11_eco_held.def,$(ECO_BUILD)/11_eco_scratch.def,$(ECO_ENV) $(PNR_RUN) flow/eco_route.tcl)
	@grep -E "^eco route: " $(ECO_BUILD)/logs/eco_route.log

eco-splice: eco-route
	$(call stage,eco_splice,scripts/eco_splice.py $(ECO_BUILD)/11_eco_netlist.def $(ECO_BUILD)/11_eco_scratch.def,$(ECO_BUILD)/12_eco.def,python3 scripts/eco_splice.py $(ECO_BUILD)/11_eco_netlist.def $(ECO_BUILD)/11_eco_scratch.def $(ECO_BUILD)/eco_nets.txt $(ECO_BUILD)/12_eco.def)

# The final database stands in a flow folder of its own, under the base's names, with the base's
# views and lists, so that the hand-off views and every own check run on it unchanged
ECO_FLOW_FILES = $(ECO_FLOW)/10_fill.def $(ECO_FLOW)/10_fill.odb $(ECO_FLOW)/10_fill.v

eco-final: eco-splice
	$(call stage,eco_final,flow/eco_final.tcl $(ECO_BUILD)/12_eco.def $(BASE_FLOW)/scan_chains.txt $(BASE_FLOW)/pin_order.txt $(BASE_FLOW)/spare_cells.txt $(BASE_FLOW)/views/*,$(ECO_FLOW_FILES),$(ECO_ENV) ECO_FLOW=$(ECO_FLOW) $(PNR_RUN) flow/eco_final.tcl)
	@grep -E "^eco final: " $(ECO_BUILD)/logs/eco_final.log

# Antenna pins of the ECO DEF, by the flow's own check; any pin stops here
eco-antenna: eco-final
	$(call stage,eco_antenna,$(ANTENNA_CHECK) $(ECO_FLOW)/10_fill.def,$(ECO_FLOW)/reports/antenna_final.txt,python3 scripts/antenna_pins.py $(ECO_FLOW)/10_fill.def $(ECO_FLOW)/views $(ECO_FLOW)/reports/antenna_final.txt --final)
	@tail -3 $(ECO_FLOW)/reports/antenna_final.txt

eco-gds: eco-final
	$(call stage,eco_gds,scripts/gds_merge.py $(ECO_FLOW)/10_fill.def,$(ECO_FLOW)/osm_top.gds,python3 scripts/gds_merge.py $(ECO_FLOW)/10_fill.def $(ECO_FLOW)/views $(ECO_FLOW)/osm_top.gds)

# The ECO netlist proved equal to the patched RTL
eco-equiv: eco-final eco-synth
	$(call stage,eco_equiv,tools/equiv.sh tools/tools.mk $(ECO_FLOW)/10_fill.v $(ECO_BUILD)/synth/osm_top.v $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)),$(ECO_FLOW)/equiv.pass,$(EQUIV_RUN) $(ECO_FLOW)/10_fill.v $(ECO_BUILD)/synth $(ECO_FLOW)/equiv.pass $(ECO_SRC)/rtl)

# Extracted timing at each corner, one to a session, in both modes; and the slack of the paths into
# and out of the three registers, before the ECO and after it
ECO_CORNERS = slow typical fast

eco-timing: eco-final
	$(call stage,eco_timing_slow,$(SETUP) flow/final_timing.tcl $(TIMED_TCL) $(FUNC_SDC) $(ECO_FLOW)/10_fill.odb,$(ECO_FLOW)/reports/final_slow.slack.rpt,FLOW_BUILD=$(ECO_FLOW) REPORT_CORNER=slow $(PNR_RUN) flow/final_timing.tcl)
	$(call stage,eco_timing_fast,$(SETUP) flow/final_timing.tcl $(TIMED_TCL) $(FUNC_SDC) $(ECO_FLOW)/10_fill.odb,$(ECO_FLOW)/reports/final_fast.slack.rpt,FLOW_BUILD=$(ECO_FLOW) REPORT_CORNER=fast $(PNR_RUN) flow/final_timing.tcl)
	@mkdir -p $(ECO_BUILD)/paths
	$(foreach corner,$(ECO_CORNERS),$(foreach side,base eco,\
	    $(call stage,eco_paths_$(side)_$(corner),$(SETUP) scripts/eco_paths.tcl $(TIMED_TCL) $(FUNC_SDC) $(if $(filter base,$(side)),$(BASE_FLOW),$(ECO_FLOW))/10_fill.odb,$(ECO_BUILD)/paths/$(side)_$(corner).txt,FLOW_BUILD=$(if $(filter base,$(side)),$(BASE_FLOW),$(ECO_FLOW)) ECO_CORNER=$(corner) ECO_TABLE=$(ECO_BUILD)/paths/$(side)_$(corner).txt $(PNR_RUN) scripts/eco_paths.tcl)$(newline)))
	python3 scripts/eco_paths_table.py $(ECO_BUILD)/paths $(ECO_CORNERS)

# Parasitics of the ECO database at ss, tt and ff, one corner to a session
eco-spef: eco-final
	$(foreach corner,ss tt ff,$(call stage,eco_spef_$(corner),flow/handoff_corner.tcl flow/handoff_spef.tcl $(ECO_FLOW)/10_fill.odb,$(ECO_FLOW)/spef/osm_top.$(corner).spef,FLOW_BUILD=$(ECO_FLOW) HANDOFF_BUILD=$(ECO_FLOW)/spef HANDOFF_CORNER=$(corner) $(PNR_RUN) flow/handoff_spef.tcl)$(newline))

# Layout picture of the lane's corner, with the spares that the ECO took and its nets marked
eco-picture: eco-final
	@mkdir -p $(ECO_BUILD)/layout
	$(call stage,eco_picture,scripts/eco_picture.tcl $(ECO_FLOW)/10_fill.def $(ECO_BUILD)/eco_plan.tcl,$(ECO_BUILD)/layout/eco.png,env PICTURE_DEF=$(ECO_FLOW)/10_fill.def PICTURE_VIEWS=$(ECO_FLOW)/views PICTURE_PNG=$(ECO_BUILD)/layout/eco.png ECO_BUILD=$(ECO_BUILD) $(PICTURE_RUN) scripts/eco_picture.tcl)

eco-layout: eco-antenna eco-gds eco-spef eco-equiv eco-timing eco-picture

eco: eco-layout

# The ECO configuration's design and bench, coverage and mutants, on the patched copy
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(ECO_BUILD)/signoff/bench

# Lane event toggle rule on the patched RTL: the transmitter alone with wide strobes and underruns,
# and the patched bench's workload and slow-core runs
eco-toggle-checks: eco-src
	@RTL_SIM="$(RTL_SIM)" scripts/toggle_checks.sh $(ECO_SRC)/rtl $(ECO_BUILD)/toggle \
	    --runs 'unit workload sweep_core' --bench $(ECO_SRC)

# The release 1.2 lane transmitter must fail the rule
eco-toggle-checks-selftest:
	@mkdir -p $(ECO_BUILD)
	@echo "toggle-checks: the release 1.2 lane transmitter must fail"
	@if RTL_SIM="$(RTL_SIM)" scripts/toggle_checks.sh rtl $(ECO_BUILD)/toggle_case --runs unit > $(ECO_BUILD)/toggle_case.log 2>&1; then \
	    cat $(ECO_BUILD)/toggle_case.log; echo "toggle-checks: the release 1.2 toggle was not caught"; exit 1; \
	fi
	@grep -m 3 "TOGGLE VIOLATION" $(ECO_BUILD)/toggle_case.log || \
	    { cat $(ECO_BUILD)/toggle_case.log; echo "toggle-checks: the run failed without a short level"; exit 1; }
	@echo "toggle-checks: the release 1.2 toggle was caught"

# The same rule on the ECO netlist, in the patched bench's slow-core run, with scan_en held at 0
eco-toggle-netlist: eco-src eco-final
	@scripts/toggle_netlist_checks.sh $(ECO_FLOW)/10_fill.v $(ECO_SRC) $(ECO_BUILD)/toggle_netlist

# The release 1.2 netlist must fail both the rule and the count
eco-toggle-netlist-selftest: eco-src
	@mkdir -p $(ECO_BUILD)
	@echo "toggle-netlist-checks: the release 1.2 netlist must fail"
	@if scripts/toggle_netlist_checks.sh $(BASE_FLOW)/10_fill.v $(ECO_SRC) $(ECO_BUILD)/toggle_netlist_case \
	        > $(ECO_BUILD)/toggle_netlist_case.log 2>&1; then \
	    cat $(ECO_BUILD)/toggle_netlist_case.log; echo "toggle-netlist-checks: the release 1.2 netlist was not caught"; exit 1; \
	fi
	@grep -m 3 "TOGGLE VIOLATION" $(ECO_BUILD)/toggle_netlist_case.log && \
	    grep -F "[line_errors_slow_core]" $(ECO_BUILD)/toggle_netlist_case.log || \
	    { cat $(ECO_BUILD)/toggle_netlist_case.log; echo "toggle-netlist-checks: the run failed without a short level and a wrong count"; exit 1; }
	@echo "toggle-netlist-checks: the release 1.2 netlist was caught"

# Hand-off views from the ECO database, with the lane table
eco-handoff: eco-layout
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff FLOW_BUILD=$(ECO_FLOW) \
	    HANDOFF_BUILD=$(ECO_BUILD)/handoff OWN_BUILD=$(ECO_BUILD)/signoff_own

# The ECO configuration's whole sign-off
eco-signoff: eco-layout
	signoff run $(ECO_CONFIG) -j 8 --out build/signoff/eco

# Own checks on the ECO database and the patched RTL
eco-own-checks: eco-layout
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-checks FLOW_BUILD=$(ECO_FLOW) \
	    OWN_BUILD=$(ECO_BUILD)/signoff_own OWN_RTL=$(ECO_SRC)/rtl OWN_CHECKS="$(OWN_CHECKS) eco-toggle-checks eco-toggle-netlist eco-toggle-netlist-selftest"
