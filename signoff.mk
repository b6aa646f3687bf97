# Own sign-off checks, beside the installed sign-off command

ifndef PNR_RUN
include tools/tools.mk
endif
include tools/sim.mk

CONFIG ?= osm_top
ifndef CONFIG_BUILD
include flow/config/$(CONFIG).mk
endif
OWN_BUILD ?= $(CONFIG_BUILD)/signoff_own
FLOW_BUILD ?= $(CONFIG_BUILD)/flow
CELL_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
FINAL_NETLIST = $(FLOW_BUILD)/10_fill.v
SCAN_CHAINS = $(FLOW_BUILD)/scan_chains.txt
PYTHON_EXE ?= python3
OWN_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
OWN_CHECKS = lane-table clock-tree utilization netlist-reset scan-shift npc-pairs bufmgr-checks sram-derates spare-table \
    gating-checks clock-rule clock-slew duty-cycle toggle-checks toggle-netlist ahb-hold-checks

.PHONY: own-checks own-checks-selftest signoff signoff-config signoff-verdict-selftest lane-table-doc spare-table-doc sram-paths sram-budget-doc sram-derates-report \
    gating-checks-survivors toggle-case clock-rule-repair-selftest $(OWN_CHECKS) \
    $(addsuffix -selftest,$(OWN_CHECKS))

# Run each target of $(1) in turn and judge it against the listed misses in $(2), rows of
# CONFIG:own:TARGET:ITEM and a reason. A failed target is a listed miss when every item that it names
# as failed has a row. A row under which nothing fails fails the run, because it must be removed.
define run_each
	@mkdir -p $(OWN_BUILD)/own_checks; \
	[ -f $(2) ] || { echo "own-checks: the list of listed misses $(2) is missing"; exit 1; }; \
	rows() { awk -v key="$(CONFIG):own:$$1:" 'index($$1, key) == 1 { print substr($$1, length(key) + 1) }' $(2); }; \
	reason() { awk -v key="$(CONFIG):own:$$1:$$2" '$$1 == key { $$1 = ""; sub(/^ +/, ""); print }' $(2); }; \
	passed=0; listed=0; failed=0; summary=""; \
	for target in $(1); do \
	    echo "=== $$target"; \
	    log=$(OWN_BUILD)/own_checks/$$target.log; \
	    { $(OWN_MAKE) $$target; echo $$? > $$log.exit; } 2>&1 | tee $$log; \
	    code=$$(cat $$log.exit); \
	    items=$$(sed -n "s/^$$target: failed items://p" $$log | tail -n 1); \
	    verdict=passed; notes=""; \
	    if [ "$$code" != 0 ]; then \
	        verdict="listed miss"; \
	        if [ -z "$$(rows $$target)" ]; then verdict=failed; fi; \
	        if [ -n "$$(rows $$target)" ] && [ -z "$$items" ]; then \
	            verdict=failed; notes=$$(printf '\n    failed without naming its failed items, so its rows cannot be matched'); \
	        fi; \
	        for item in $$items; do \
	            if rows $$target | grep -q -x -F "$$item"; then \
	                notes=$$(printf '%s\n    %s: %s' "$$notes" "$$item" "$$(reason $$target $$item)"); \
	            else \
	                verdict=failed; notes=$$(printf '%s\n    %s: failed, not listed' "$$notes" "$$item"); \
	            fi; \
	        done; \
	    fi; \
	    for row in $$(rows $$target); do \
	        if [ "$$code" != 0 ] && { [ -z "$$items" ] || echo " $$items " | grep -q -F " $$row "; }; then continue; fi; \
	        verdict=failed; \
	        notes=$$(printf '%s\n    row %s: nothing fails under it, so it must be removed' "$$notes" "$(CONFIG):own:$$target:$$row"); \
	    done; \
	    case $$verdict in passed) passed=$$((passed + 1)) ;; failed) failed=$$((failed + 1)) ;; *) listed=$$((listed + 1)) ;; esac; \
	    summary=$$(printf '%s\nown-checks: %s %s%s' "$$summary" "$$target" "$$verdict" "$$notes"); \
	done; \
	for target in $$(awk -F: -v config=$(CONFIG) '$$1 == config && $$2 == "own" { print $$3 }' $(2) | sort -u); do \
	    case " $(1) " in *" $$target "*) continue ;; esac; \
	    case " $(OWN_CHECKS) $(addsuffix -selftest,$(OWN_CHECKS)) listed-misses-selftest " in \
	    *" $$target "*) summary=$$(printf '%s\nown-checks: %s not run here, its rows are not judged' "$$summary" "$$target") ;; \
	    *) failed=$$((failed + 1)); summary=$$(printf '%s\nown-checks: rows of %s name no own check' "$$summary" "$$target") ;; \
	    esac; \
	done; \
	echo "=== summary against $(2)"; \
	printf '%s\n' "$$summary" | sed '/^$$/d'; \
	echo "$$passed passed, $$listed listed misses, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# The netlist toggle rule's bad input needs a synthesis of its own, so it runs here and not in CI
own-checks:
	$(call run_each,$(or $(OWN_TARGETS),$(OWN_CHECKS) toggle-netlist-selftest),$(or $(OWN_PENDING),tests/pending_own.txt))

own-checks-selftest:
	$(call run_each,$(addsuffix -selftest,$(OWN_CHECKS)) listed-misses-selftest,$(or $(OWN_PENDING),tests/pending_own.txt))

# Listed misses: a row of the own list under which nothing fails must fail the own checks, and
# where the configuration lists bench checks of the workload run, that run must fail again once
# one of them is taken off the list, and once the list is empty
.PHONY: listed-misses-selftest
listed-misses-selftest:
	@mkdir -p $(OWN_BUILD)
	@echo "own-checks: the row of tests/cases/pending_own_passing.txt, under which nothing fails, must be reported"
	@if $(OWN_MAKE) own-checks OWN_TARGETS=sram-derates OWN_PENDING=tests/cases/pending_own_passing.txt \
	        OWN_BUILD=$(OWN_BUILD)/own_checks_case > $(OWN_BUILD)/own_checks_case.log 2>&1; then \
	    cat $(OWN_BUILD)/own_checks_case.log; echo "own-checks: the row under which nothing fails was not reported"; exit 1; \
	fi
	@grep -F "row $(CONFIG):own:sram-derates:func: nothing fails under it" $(OWN_BUILD)/own_checks_case.log || \
	    { cat $(OWN_BUILD)/own_checks_case.log; echo "own-checks: the run failed without naming the row"; exit 1; }
	@echo "own-checks: the row under which nothing fails was reported"
	@listed="$(filter workload:%,$(OSM_BENCH_LISTED))"; \
	if [ -z "$$listed" ]; then \
	    echo "bench-listed: $(CONFIG) lists no bench check of the workload run, so none can be taken off"; exit 0; \
	fi; \
	dropped=$${listed%% *}; \
	echo "bench-listed: the workload run with $$dropped taken off the list must fail"; \
	if OSM_BENCH_LISTED="$$(echo " $(OSM_BENCH_LISTED) " | sed "s| $$dropped | |")" RTL_SIM="$(RTL_SIM)" \
	        scripts/toggle_checks.sh $(OWN_RTL) $(OWN_BUILD)/bench_listed_case/narrow --runs workload \
	        > $(OWN_BUILD)/bench_listed_narrow.log 2>&1; then \
	    cat $(OWN_BUILD)/bench_listed_narrow.log; echo "bench-listed: the check taken off the list was not caught"; exit 1; \
	fi; \
	grep -F "failed on checks that are not listed: $${dropped#workload:}" $(OWN_BUILD)/bench_listed_narrow.log || \
	    { cat $(OWN_BUILD)/bench_listed_narrow.log; echo "bench-listed: the run failed without naming the check"; exit 1; }; \
	echo "bench-listed: the workload run with an empty list must fail"; \
	if OSM_BENCH_LISTED= RTL_SIM="$(RTL_SIM)" scripts/toggle_checks.sh $(OWN_RTL) $(OWN_BUILD)/bench_listed_case/empty \
	        --runs workload > $(OWN_BUILD)/bench_listed_empty.log 2>&1; then \
	    cat $(OWN_BUILD)/bench_listed_empty.log; echo "bench-listed: the empty list was not caught"; exit 1; \
	fi; \
	grep -m 3 -E "BENCH ERROR|BENCH FAIL" $(OWN_BUILD)/bench_listed_empty.log || \
	    { cat $(OWN_BUILD)/bench_listed_empty.log; echo "bench-listed: the run failed without a bench error"; exit 1; }; \
	echo "bench-listed: the check taken off the list and the empty list were caught"

# Rebuild the layout to GDS and sign it off with the own checks. Every step runs, and any failing
# fails.
signoff:
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    echo "=== signoff of $$config"; \
	    env -u FLOW_BUILD -u NETLIST -u OSM_CONFIG -u OSM_DEFINES $(OWN_MAKE) CONFIG=$$config signoff-config || status=1; \
	done; \
	exit $$status

# Both configurations, one after the other, each in its own build folder. The flow exports its
# folders, so each configuration starts without them.
SIGNOFF_CONFIGS ?= osm_top osm_top_64

signoff-config:
	$(MAKE) --no-print-directory -f flow/Makefile flow layout
	@status=0; mkdir -p $(OWN_BUILD); \
	signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_JOBS) --out $(CONFIG_BUILD)/signoff/full || status=1; \
	{ $(OWN_MAKE) own-checks; echo $$? > $(OWN_BUILD)/own_checks.exit; } 2>&1 | tee $(OWN_BUILD)/own_checks.log; \
	[ "$$(cat $(OWN_BUILD)/own_checks.exit)" = 0 ] || status=1; \
	$(OWN_MAKE) sram-paths || status=1; \
	scripts/signoff_verdict.sh $(CONFIG) $(CONFIG_BUILD)/signoff/full/report.json $(OWN_BUILD)/own_checks.log $$status

# The verdict must refuse an open sign-off, a listed miss of the own checks and a failed step, and
# give the signed-off line only where all three are clean
signoff-verdict-selftest:
	@echo "signoff-verdict: an open sign-off, a listed own miss, a failed step and a missing report must each fail"
	@for case in "tests/cases/verdict_open.json tests/cases/own_checks_pass.log 0 SIGNOFF OPEN" \
	        "tests/cases/verdict_pass.json tests/cases/own_checks_listed.log 0 1 own checks are listed misses" \
	        "tests/cases/verdict_pass.json tests/cases/own_checks_pass.log 1 a step ended with exit 1" \
	        "tests/cases/no_such_report.json tests/cases/own_checks_pass.log 0 no sign-off report"; do \
	    set -- $$case; report=$$1; log=$$2; steps=$$3; shift 3; \
	    if out=$$(scripts/signoff_verdict.sh $(CONFIG) $$report $$log $$steps); then \
	        echo "$$out"; echo "signoff-verdict: $$report, $$log and exit $$steps were called signed off"; exit 1; \
	    fi; \
	    echo "$$out" | grep -F "not signed off" | grep -F "$$*" || \
	        { echo "$$out"; echo "signoff-verdict: the refusal does not name: $$*"; exit 1; }; \
	done
	@scripts/signoff_verdict.sh $(CONFIG) tests/cases/verdict_pass.json tests/cases/own_checks_pass.log 0 | grep -x "make signoff: $(CONFIG) signed off" || \
	    { echo "signoff-verdict: the clean case was not called signed off"; exit 1; }
	@echo "signoff-verdict: each bad case was refused and the clean case passed"

# Lane spread at the pins, at ss and at ff
lane-table:
	@mkdir -p $(OWN_BUILD)
	@status=0; \
	for corner in ss ff; do \
	    rm -f $(OWN_BUILD)/lane_table_$$corner.txt; \
	    echo "lane-table: $$corner corner, log in $(OWN_BUILD)/lane_table_$$corner.log"; \
	    FLOW_BUILD=$(FLOW_BUILD) OWN_BUILD=$(OWN_BUILD) LANE_CORNER=$$corner \
	        $(PNR_RUN) scripts/lane_table.tcl > $(OWN_BUILD)/lane_table_$$corner.log 2>&1 || status=1; \
	    if [ -f $(OWN_BUILD)/lane_table_$$corner.txt ]; then sed -n '/^lane  *earliest/,$$p' $(OWN_BUILD)/lane_table_$$corner.txt; \
	    else tail -5 $(OWN_BUILD)/lane_table_$$corner.log; echo "lane-table: no table at $$corner"; status=1; fi; \
	done; \
	exit $$status

# Lane table document, written even where a lane misses so that the miss is on record
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)

lane-table-doc:
	@status=0; \
	$(OWN_MAKE) lane-table || status=1; \
	LANE_DOC=doc/lane_table.rst LANE_COMMIT=$(LAYOUT_COMMIT) OWN_BUILD=$(OWN_BUILD) tclsh scripts/lane_table.tcl || status=1; \
	exit $$status

# Spare cells by cluster, kind and place, and each spare flop's clock, reset and chain, from the
# final DEF unless told otherwise
SPARE_DEF ?= $(FLOW_BUILD)/10_fill.def

spare-table:
	python3 scripts/spare_table.py $(SPARE_DEF)

spare-table-doc:
	python3 scripts/spare_table.py $(SPARE_DEF) --doc doc/spare_table.rst --commit $(LAYOUT_COMMIT)

spare-table-selftest:
	@mkdir -p $(OWN_BUILD)
	@echo "spare-table: tests/cases/spare_unplaced.def, tests/cases/spare_flop_bad.def and a layout without spares must fail"
	@if python3 scripts/spare_table.py tests/cases/spare_unplaced.def > $(OWN_BUILD)/spare_table_case.log 2>&1; then \
	    echo "spare-table: the unplaced spare flop was not caught"; exit 1; \
	fi
	@grep -E "FAIL, spare_pacer_core_0_sdfrtp_1: not placed" $(OWN_BUILD)/spare_table_case.log || \
	    { echo "spare-table: the run failed without naming the unplaced spare"; exit 1; }
	@if python3 scripts/spare_table.py tests/cases/spare_flop_bad.def > $(OWN_BUILD)/spare_table_flops.log 2>&1; then \
	    echo "spare-table: the spare flops without reset, clock or chain were not caught"; exit 1; \
	fi
	@grep -E "FAIL, spare_pacer_core_0_sdfrtp_0: reset reset_high not from the core_rst_n synchronizer" \
	    $(OWN_BUILD)/spare_table_flops.log && \
	    grep -E "FAIL, spare_pacer_core_0_sdfrtp_1: clock from no port, not core_clk" $(OWN_BUILD)/spare_table_flops.log && \
	    grep -E "FAIL, spare_pacer_core_0_sdfrtp_1: on no scan chain" $(OWN_BUILD)/spare_table_flops.log || \
	    { echo "spare-table: the run failed without naming the tied reset, the missing clock and the missing chain"; exit 1; }
	@if grep -E "FAIL, spare_pacer_core_0_sdfrtp_0: (clock|on no)|FAIL, spare_pacer_core_0_sdfrtp_1: reset" \
	        $(OWN_BUILD)/spare_table_flops.log; then \
	    echo "spare-table: a correct connection of the case was called a miss"; exit 1; \
	fi
	@if python3 scripts/spare_table.py tests/cases/floorplan_bad.def > $(OWN_BUILD)/spare_table_none.log 2>&1; then \
	    echo "spare-table: the layout without spares was not caught"; exit 1; \
	fi
	@grep -E "FAIL, no spare cells" $(OWN_BUILD)/spare_table_none.log || { echo "spare-table: the run failed without a miss"; exit 1; }
	@echo "spare-table: the unplaced spare, the spare flops without reset, clock or chain, and the missing spares were caught"

lane-table-selftest:
	@mkdir -p $(OWN_BUILD)
	@echo "lane-table: tests/cases/lane_heavy_load.tcl must fail"
	@if FLOW_BUILD=$(FLOW_BUILD) OWN_BUILD=$(OWN_BUILD) LANE_CORNER=ss OWN_CHECK_CASE=tests/cases/lane_heavy_load.tcl \
	        $(PNR_RUN) scripts/lane_table.tcl > $(OWN_BUILD)/lane_table_case.log 2>&1; then \
	    echo "lane-table: the heavy load was not caught"; exit 1; \
	fi
	@grep -E "FAIL" $(OWN_BUILD)/lane_table_case.log || { echo "lane-table: the run failed without a miss"; exit 1; }
	@echo "lane-table: the heavy load was caught"

# Tree skew, insertion delay and cells at ss, tt and ff
clock-tree:
	@mkdir -p $(OWN_BUILD)
	@status=0; rm -f $(OWN_BUILD)/clock_tree.txt; \
	for corner in ss tt ff; do \
	    rm -f $(OWN_BUILD)/clock_tree_$$corner.txt; \
	    echo "clock-tree: $$corner corner, log in $(OWN_BUILD)/clock_tree_$$corner.log"; \
	    FLOW_BUILD=$(FLOW_BUILD) OWN_BUILD=$(OWN_BUILD) TREE_CORNER=$$corner \
	        $(PNR_RUN) scripts/clock_tree.tcl > $(OWN_BUILD)/clock_tree_$$corner.log 2>&1 || status=1; \
	    if [ -f $(OWN_BUILD)/clock_tree_$$corner.txt ]; then cat $(OWN_BUILD)/clock_tree_$$corner.txt >> $(OWN_BUILD)/clock_tree.txt; \
	        echo >> $(OWN_BUILD)/clock_tree.txt; sed -n '/^clock  *sinks/,/^$$/p' $(OWN_BUILD)/clock_tree_$$corner.txt; \
	        grep -E "^tx_fclk spread|^spare flops|^total |^FAIL|^clock tree $$corner:" $(OWN_BUILD)/clock_tree_$$corner.txt; \
	    else tail -5 $(OWN_BUILD)/clock_tree_$$corner.log; echo "clock-tree: no table at $$corner"; status=1; fi; \
	done; \
	exit $$status

clock-tree-selftest:
	@mkdir -p $(OWN_BUILD)
	@echo "clock-tree: tests/cases/clock_tree_slow_leaf.tcl and tests/cases/clock_tree_general_buffer.tcl must fail"
	@if FLOW_BUILD=$(FLOW_BUILD) OWN_BUILD=$(OWN_BUILD) TREE_CORNER=ss OWN_CHECK_CASE=tests/cases/clock_tree_slow_leaf.tcl \
	        $(PNR_RUN) scripts/clock_tree.tcl > $(OWN_BUILD)/clock_tree_case.log 2>&1; then \
	    echo "clock-tree: the slow leaf was not caught"; exit 1; \
	fi
	@awk '$$1 == "core_clk" && $$9 >= 1.5 && /FAIL/ {print; found = 1} END {exit !found}' $(OWN_BUILD)/clock_tree_case.log || \
	    { tail -5 $(OWN_BUILD)/clock_tree_case.log; echo "clock-tree: the run failed without the core_clk skew of the slow leaf"; exit 1; }
	@echo "clock-tree: the slow leaf was caught"
	@if FLOW_BUILD=$(FLOW_BUILD) OWN_BUILD=$(OWN_BUILD) TREE_CORNER=ss OWN_CHECK_CASE=tests/cases/clock_tree_general_buffer.tcl \
	        $(PNR_RUN) scripts/clock_tree.tcl > $(OWN_BUILD)/clock_tree_buffer_case.log 2>&1; then \
	    echo "clock-tree: the general buffer was not caught"; exit 1; \
	fi
	@grep "^clock tree case:" $(OWN_BUILD)/clock_tree_buffer_case.log
	@listed=$$(sed -n 's/^clock tree case: \([^ ]*\) .* becomes \(.*\)$$/  \1 (\2, core_clk)/p' $(OWN_BUILD)/clock_tree_buffer_case.log); \
	grep -F -x "$$listed" $(OWN_BUILD)/clock_tree_buffer_case.log || \
	    { tail -5 $(OWN_BUILD)/clock_tree_buffer_case.log; echo "clock-tree: the run failed without naming the general buffer"; exit 1; }
	@echo "clock-tree: the general buffer was caught"

# Clock routing rule on the final DEF, or on another such as an ECO's given as CLOCK_RULE_DEF
CLOCK_RULE_DEF ?= $(FLOW_BUILD)/10_fill.def
CLOCK_RULE_LEFS ?= $(FLOW_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(FLOW_BUILD)/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef

clock-rule:
	@mkdir -p $(OWN_BUILD)
	$(PYTHON_EXE) scripts/clock_rule_check.py $(CLOCK_RULE_DEF) $(addprefix --lef ,$(CLOCK_RULE_LEFS)) --report $(OWN_BUILD)/clock_rule.txt || \
	    { echo "clock-rule: failed items: $$(awk '$$1 != "clock" && / FAIL,/ { print $$1 }' $(OWN_BUILD)/clock_rule.txt | sort -u | tr '\n' ' ')"; exit 1; }

clock-rule-selftest:
	@mkdir -p $(OWN_BUILD)
	@echo "clock-rule: tests/cases/clock_rule_missing.def and tests/cases/clock_rule_close_wire.def must fail"
	@if $(PYTHON_EXE) scripts/clock_rule_check.py tests/cases/clock_rule_missing.def > $(OWN_BUILD)/clock_rule_missing.log 2>&1; then \
	    cat $(OWN_BUILD)/clock_rule_missing.log; echo "clock-rule: the branch net without the rule was not caught"; exit 1; \
	fi
	@grep -E "^core_clk_branch .*FAIL, no non-default rule" $(OWN_BUILD)/clock_rule_missing.log || \
	    { cat $(OWN_BUILD)/clock_rule_missing.log; echo "clock-rule: the run failed without naming the branch net"; exit 1; }
	@if $(PYTHON_EXE) scripts/clock_rule_check.py tests/cases/clock_rule_close_wire.def > $(OWN_BUILD)/clock_rule_close_wire.log 2>&1; then \
	    cat $(OWN_BUILD)/clock_rule_close_wire.log; echo "clock-rule: the wire beside the trunk was not caught"; exit 1; \
	fi
	@grep -E "^core_clk_trunk_0 .*FAIL, .*nearest 0.400 um on met4 \(u_core.count_next, wire\)" $(OWN_BUILD)/clock_rule_close_wire.log || \
	    { cat $(OWN_BUILD)/clock_rule_close_wire.log; echo "clock-rule: the run failed without the wire 0.4 um from the trunk"; exit 1; }
	@echo "clock-rule: the branch net without the rule and the wire 0.4 um from the trunk were caught"

# The clock rule repair's list of nets to route again (flow/Makefile, rule_repair), outside CI while no
# configuration's layout needs the repair
clock-rule-repair-selftest:
	@mkdir -p $(OWN_BUILD)
	@echo "clock-rule: for the repair, the wire beside the trunk must be named and the branch net without the rule must fail"
	@$(PYTHON_EXE) scripts/clock_rule_check.py tests/cases/clock_rule_close_wire.def --offenders $(OWN_BUILD)/clock_rule_offenders.txt \
	    > $(OWN_BUILD)/clock_rule_offenders.log 2>&1 || \
	    { cat $(OWN_BUILD)/clock_rule_offenders.log; echo "clock-rule: the wire that rerouting cures failed the repair's check"; exit 1; }
	@grep -x -F "u_core.count_next" $(OWN_BUILD)/clock_rule_offenders.txt || \
	    { cat $(OWN_BUILD)/clock_rule_offenders.log; echo "clock-rule: the wire beside the trunk was not named for the repair"; exit 1; }
	@if $(PYTHON_EXE) scripts/clock_rule_check.py tests/cases/clock_rule_missing.def --offenders $(OWN_BUILD)/clock_rule_offenders_missing.txt \
	        > $(OWN_BUILD)/clock_rule_offenders_missing.log 2>&1; then \
	    cat $(OWN_BUILD)/clock_rule_offenders_missing.log; echo "clock-rule: the net without the rule passed the repair's check"; exit 1; \
	fi
	@grep -E "^clock rule: FAIL, rerouting cannot cure 1 nets: core_clk_branch" $(OWN_BUILD)/clock_rule_offenders_missing.log || \
	    { cat $(OWN_BUILD)/clock_rule_offenders_missing.log; echo "clock-rule: the repair's check failed without naming the branch net"; exit 1; }
	@echo "clock-rule: the repair's list named the wire and failed on the net without the rule"

# Slew at every pin of the clock trees at ss, tt and ff in every mode, with the sign-off extraction
# where it exists
CLOCK_SPEF_DIR ?= $(CONFIG_BUILD)/signoff/full/parasitics

clock-slew:
	@mkdir -p $(OWN_BUILD)
	@status=0; missing=0; items=""; rm -f $(OWN_BUILD)/clock_slew.txt; \
	for corner in ss tt ff; do \
	    rm -f $(OWN_BUILD)/clock_slew_$$corner.txt; \
	    echo "clock-slew: $$corner corner, log in $(OWN_BUILD)/clock_slew_$$corner.log"; \
	    FLOW_BUILD=$(FLOW_BUILD) OWN_BUILD=$(OWN_BUILD) SLEW_CORNER=$$corner SLEW_SPEF_DIR=$(CLOCK_SPEF_DIR) \
	        $(PNR_RUN) scripts/clock_slew.tcl > $(OWN_BUILD)/clock_slew_$$corner.log 2>&1 || status=1; \
	    if [ -f $(OWN_BUILD)/clock_slew_$$corner.txt ]; then cat $(OWN_BUILD)/clock_slew_$$corner.txt >> $(OWN_BUILD)/clock_slew.txt; \
	        echo >> $(OWN_BUILD)/clock_slew.txt; sed -n '/^Parasitics/p;/^mode  *clock/,/^$$/p;/^clock slew/p' $(OWN_BUILD)/clock_slew_$$corner.txt; \
	        if grep -q "^clock slew $$corner: FAIL" $(OWN_BUILD)/clock_slew_$$corner.txt; then items="$$items $$corner"; fi; \
	    else tail -5 $(OWN_BUILD)/clock_slew_$$corner.log; echo "clock-slew: no table at $$corner"; status=1; missing=1; fi; \
	done; \
	if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then echo "clock-slew: failed items:$$items"; fi; \
	exit $$status

clock-slew-selftest:
	@mkdir -p $(OWN_BUILD)
	@echo "clock-slew: the functional mode with tests/cases/clock_slew_tight.sdc must fail"
	@if FLOW_BUILD=$(FLOW_BUILD) OWN_BUILD=$(OWN_BUILD) SLEW_CORNER=ss SLEW_SPEF_DIR=$(CLOCK_SPEF_DIR) \
	        SLEW_MODES=func:tests/cases/clock_slew_tight.sdc \
	        $(PNR_RUN) scripts/clock_slew.tcl > $(OWN_BUILD)/clock_slew_case.log 2>&1; then \
	    echo "clock-slew: the tight limit was not caught"; exit 1; \
	fi
	@grep -E "^func +core_clk .* 0.05 .*FAIL$$" $(OWN_BUILD)/clock_slew_case.log || \
	    { tail -5 $(OWN_BUILD)/clock_slew_case.log; echo "clock-slew: the run failed without core_clk over the limit"; exit 1; }
	@echo "clock-slew: the tight limit was caught"

# Duty-cycle distortion of the trees at ss and ff in the functional mode, with its table for the
# specification in $(OWN_BUILD)/duty_cycle.rst
DUTY_BOUND ?= 0.25

duty-cycle:
	@mkdir -p $(OWN_BUILD)
	@status=0; rm -f $(OWN_BUILD)/duty_cycle.txt $(OWN_BUILD)/duty_cycle.rst; \
	for corner in ss ff; do \
	    rm -f $(OWN_BUILD)/duty_cycle_$$corner.txt $(OWN_BUILD)/duty_cycle_$$corner.rst; \
	    echo "duty-cycle: $$corner corner, bound $(DUTY_BOUND) ns, log in $(OWN_BUILD)/duty_cycle_$$corner.log"; \
	    FLOW_BUILD=$(FLOW_BUILD) OWN_BUILD=$(OWN_BUILD) DUTY_CORNER=$$corner DUTY_BOUND=$(DUTY_BOUND) \
	        $(PNR_RUN) scripts/duty_cycle.tcl > $(OWN_BUILD)/duty_cycle_$$corner.log 2>&1 || status=1; \
	    if [ -f $(OWN_BUILD)/duty_cycle_$$corner.txt ] && [ -f $(OWN_BUILD)/duty_cycle_$$corner.rst ]; then \
	        cat $(OWN_BUILD)/duty_cycle_$$corner.txt >> $(OWN_BUILD)/duty_cycle.txt; echo >> $(OWN_BUILD)/duty_cycle.txt; \
	        cat $(OWN_BUILD)/duty_cycle_$$corner.rst >> $(OWN_BUILD)/duty_cycle.rst; echo >> $(OWN_BUILD)/duty_cycle.rst; \
	        sed -n '/^pins /,$$p' $(OWN_BUILD)/duty_cycle_$$corner.txt; \
	    else tail -5 $(OWN_BUILD)/duty_cycle_$$corner.log; echo "duty-cycle: no table at $$corner"; status=1; fi; \
	done; \
	echo "duty-cycle: tables for the specification in $(OWN_BUILD)/duty_cycle.rst"; \
	exit $$status

duty-cycle-selftest:
	@mkdir -p $(OWN_BUILD)
	@echo "duty-cycle: tests/cases/duty_cycle_slow_fall.tcl must fail"
	@if FLOW_BUILD=$(FLOW_BUILD) OWN_BUILD=$(OWN_BUILD) DUTY_CORNER=ss DUTY_BOUND=$(DUTY_BOUND) \
	        OWN_CHECK_CASE=tests/cases/duty_cycle_slow_fall.tcl $(PNR_RUN) scripts/duty_cycle.tcl > $(OWN_BUILD)/duty_cycle_case.log 2>&1; then \
	    echo "duty-cycle: the slow falling edge was not caught"; exit 1; \
	fi
	@grep -E "^ *\+[0-9.]+  tx_fclk\[0\] \(lclk\)" $(OWN_BUILD)/duty_cycle_case.log || \
	    { tail -5 $(OWN_BUILD)/duty_cycle_case.log; echo "duty-cycle: the run failed without tx_fclk[0] beyond the bound"; exit 1; }
	@echo "duty-cycle: the slow falling edge was caught"

# Utilization of the final DEF
UTILIZATION_LEFS = $(CELL_KIT)/techlef/sky130_fd_sc_hd__nom.tlef $(CELL_KIT)/lef/sky130_fd_sc_hd.lef \
    $(FLOW_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(FLOW_BUILD)/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef

utilization:
	@mkdir -p $(OWN_BUILD)
	python3 scripts/utilization.py $(FLOW_BUILD)/10_fill.def $(UTILIZATION_LEFS) --report $(OWN_BUILD)/utilization.txt

utilization-selftest:
	@mkdir -p $(OWN_BUILD)
	@echo "utilization: tests/cases/utilization_dense.def must fail"
	@if python3 scripts/utilization.py tests/cases/utilization_dense.def $(UTILIZATION_LEFS) > $(OWN_BUILD)/utilization_case.log 2>&1; then \
	    cat $(OWN_BUILD)/utilization_case.log; echo "utilization: the dense case was not caught"; exit 1; \
	fi
	@grep -E "FAIL" $(OWN_BUILD)/utilization_case.log || { echo "utilization: the run failed without a miss"; exit 1; }
	@echo "utilization: the dense case was caught"

# Four-state reset of the final netlist
netlist-reset:
	@mkdir -p $(OWN_BUILD)
	@echo "netlist-reset: $(FINAL_NETLIST), log in $(OWN_BUILD)/netlist_reset.log"
	@$(call netlist_sim,$(FINAL_NETLIST),tests/netlist_reset_tb.sv,netlist_reset_tb) > $(OWN_BUILD)/netlist_reset.log 2>&1; \
	status=$$?; grep -v -i "warning" $(OWN_BUILD)/netlist_reset.log | grep -E "^ *[a-z_]+ +[0-9]+ |^output|netlist reset|ERROR"; \
	grep -q "netlist reset: PASS" $(OWN_BUILD)/netlist_reset.log && exit $$status || exit 1

netlist-reset-selftest:
	@mkdir -p $(OWN_BUILD)
	@echo "netlist-reset: tests/cases/reset_unknown_top.v must fail"
	@if $(call netlist_sim,tests/cases/reset_unknown_top.v,tests/netlist_reset_tb.sv,netlist_reset_tb,+core_cycles=50) \
	        > $(OWN_BUILD)/netlist_reset_case.log 2>&1; then \
	    echo "netlist-reset: the unknown hresp was not caught"; exit 1; \
	fi
	@grep -E "hresp .*FAIL" $(OWN_BUILD)/netlist_reset_case.log || { echo "netlist-reset: the run failed without a miss"; exit 1; }
	@echo "netlist-reset: the unknown hresp was caught"

# Scan shift through every chain of the final netlist, with no SRAM clock edge or chip select
scan-shift:
	@mkdir -p $(OWN_BUILD)
	python3 scripts/scan_trace.py $(FINAL_NETLIST) $(SCAN_CHAINS)
	@echo "scan-shift: $(FINAL_NETLIST), log in $(OWN_BUILD)/scan_shift.log"
	@$(call netlist_sim,$(FINAL_NETLIST),tests/netlist_scan_tb.sv,netlist_scan_tb,+chains=$(SCAN_CHAINS)) \
	    > $(OWN_BUILD)/scan_shift.log 2>&1; \
	status=$$?; grep -v -i "warning" $(OWN_BUILD)/scan_shift.log | grep -E "^ *[0-9]+ +[a-z_]+ +[0-9]+|^chain|^sram|netlist scan|ERROR"; \
	grep -q "netlist scan: PASS" $(OWN_BUILD)/scan_shift.log && exit $$status || exit 1

scan-shift-selftest:
	@mkdir -p $(OWN_BUILD)
	@echo "scan-shift: a copy of the netlist with the middle link of chain 3 tied low must fail"
	python3 scripts/scan_trace.py $(FINAL_NETLIST) $(SCAN_CHAINS) cut 3 $(OWN_BUILD)/scan_cut.v
	@if $(call netlist_sim,$(OWN_BUILD)/scan_cut.v,tests/netlist_scan_tb.sv,netlist_scan_tb,+chains=$(SCAN_CHAINS)) \
	        > $(OWN_BUILD)/scan_shift_case.log 2>&1; then \
	    echo "scan-shift: the cut chain was not caught"; exit 1; \
	fi
	@grep -E "^ *3 .*FAIL" $(OWN_BUILD)/scan_shift_case.log || { echo "scan-shift: the run failed without a miss"; exit 1; }
	@if python3 scripts/scan_trace.py $(OWN_BUILD)/scan_cut.v $(SCAN_CHAINS) > $(OWN_BUILD)/scan_trace_case.log 2>&1; then \
	    echo "scan-shift: the trace missed the cut chain"; exit 1; \
	fi
	@echo "scan-shift: the cut chain was caught by the simulation and the trace"
	@rm -f $(OWN_BUILD)/scan_cut.v
	@echo "scan-shift: a copy of the netlist with an SRAM port gate's test enable on scan_en must fail"
	python3 scripts/scan_trace.py $(FINAL_NETLIST) $(SCAN_CHAINS) open $(OWN_BUILD)/scan_open.v
	@if $(call netlist_sim,$(OWN_BUILD)/scan_open.v,tests/netlist_scan_tb.sv,netlist_scan_tb,+chains=$(SCAN_CHAINS)) \
	        > $(OWN_BUILD)/scan_shift_open.log 2>&1; then \
	    echo "scan-shift: the SRAM clock in shift was not caught"; exit 1; \
	fi
	@grep -E "^sram  port[01] +[1-9]" $(OWN_BUILD)/scan_shift_open.log; \
	grep -E "netlist scan: [1-9][0-9]* SRAM clock edges" $(OWN_BUILD)/scan_shift_open.log || \
	    { tail -20 $(OWN_BUILD)/scan_shift_open.log; echo "scan-shift: the run failed without SRAM clock edges"; exit 1; }
	@echo "scan-shift: the SRAM clock in shift was caught"
	@rm -f $(OWN_BUILD)/scan_open.v

# Nitride poly cut between abutting cells of the final DEF; conb_1 is padded in the flow
npc-pairs:
	$(PYTHON_EXE) scripts/npc_pairs.py $(FLOW_BUILD)/10_fill.def --padded conb_1

npc-pairs-selftest:
	@mkdir -p $(OWN_BUILD)
	@echo "npc-pairs: tests/cases/npc_abut_bad.def must fail"
	@if $(PYTHON_EXE) scripts/npc_pairs.py tests/cases/npc_abut_bad.def --padded conb_1 > $(OWN_BUILD)/npc_pairs_case.log 2>&1; then \
	    cat $(OWN_BUILD)/npc_pairs_case.log; echo "npc-pairs: the and2_0 abutment was not caught"; exit 1; \
	fi
	@grep -E "FAIL" $(OWN_BUILD)/npc_pairs_case.log || { echo "npc-pairs: the run failed without a miss"; exit 1; }
	@echo "npc-pairs: the and2_0 abutment was caught"

# Buffer manager pipeline against its model's cases and the one-cycle fill update, from inside the RTL
bufmgr-checks:
	@RTL_SIM="$(RTL_SIM)" scripts/bufmgr_checks.sh $(OWN_BUILD)/bufmgr

bufmgr-checks-selftest:
	@mkdir -p $(OWN_BUILD)/bufmgr_case
	@echo "bufmgr-checks: the RTL edited by tests/cases/bufmgr_link_bypass_off.sed must fail"
	@sed -f tests/cases/bufmgr_link_bypass_off.sed rtl/osm_bufmgr.sv > $(OWN_BUILD)/bufmgr_case/osm_bufmgr.sv
	@if cmp -s rtl/osm_bufmgr.sv $(OWN_BUILD)/bufmgr_case/osm_bufmgr.sv; then \
	    echo "bufmgr-checks: the case changed nothing in the RTL"; exit 1; \
	fi
	@if RTL_SIM="$(RTL_SIM)" BUFMGR_ENGINES=sim BUFMGR_RUNS=pacer_spread scripts/bufmgr_checks.sh $(OWN_BUILD)/bufmgr_case \
	        $(OWN_BUILD)/bufmgr_case/osm_bufmgr.sv > $(OWN_BUILD)/bufmgr_case.log 2>&1; then \
	    echo "bufmgr-checks: the missing link bypass was not caught"; exit 1; \
	fi
	@grep -m 1 "bufmgr_case2_link_bypass_stage2\]" $(OWN_BUILD)/bufmgr_case/sim/pacer_spread.log || \
	    { echo "bufmgr-checks: the run failed without the case 2 check"; exit 1; }
	@echo "bufmgr-checks: the missing link bypass was caught"

# Clock gating: the pulses at every SRAM clock pin and gate output against the selects and enables,
# in the gating bench (functional and shift mode) and in the workload run of the locked bench
# The RTL that the checks on sources read: the frozen one, or the ECO's patched copy
OWN_RTL ?= rtl

gating-checks:
	@scripts/gating_checks.sh $(OWN_BUILD)/gating $(OWN_RTL)

gating-checks-selftest:
	@mkdir -p $(OWN_BUILD)/gating_case/rtl
	@echo "gating-checks: the RTL edited by tests/cases/gating_enable_high.sed must fail"
	@cp rtl/*.sv $(OWN_BUILD)/gating_case/rtl/
	@sed -f tests/cases/gating_enable_high.sed rtl/osm_sram_32x512.sv > $(OWN_BUILD)/gating_case/rtl/osm_sram_32x512.sv
	@if cmp -s rtl/osm_sram_32x512.sv $(OWN_BUILD)/gating_case/rtl/osm_sram_32x512.sv; then \
	    echo "gating-checks: the case changed nothing in the RTL"; exit 1; \
	fi
	@if GATING_RUNS=unit scripts/gating_checks.sh $(OWN_BUILD)/gating_case/run $(OWN_BUILD)/gating_case/rtl > $(OWN_BUILD)/gating_case.log 2>&1; then \
	    echo "gating-checks: the write gate held open was not caught"; exit 1; \
	fi
	@grep -m 2 "u_check_port0 [0-9]* mismatches in" $(OWN_BUILD)/gating_case.log || \
	    { cat $(OWN_BUILD)/gating_case.log; echo "gating-checks: the run failed without a port 0 mismatch"; exit 1; }
	@echo "gating-checks: the write gate held open was caught"
	@echo "gating-checks: the RTL edited by tests/cases/gating_sram_open_in_shift.sed must fail"
	@sed -f tests/cases/gating_sram_open_in_shift.sed rtl/osm_sram_32x512.sv > $(OWN_BUILD)/gating_case/rtl/osm_sram_32x512.sv
	@if cmp -s rtl/osm_sram_32x512.sv $(OWN_BUILD)/gating_case/rtl/osm_sram_32x512.sv; then \
	    echo "gating-checks: the case changed nothing in the RTL"; exit 1; \
	fi
	@if GATING_RUNS=unit scripts/gating_checks.sh $(OWN_BUILD)/gating_case/open_in_shift $(OWN_BUILD)/gating_case/rtl \
	        > $(OWN_BUILD)/gating_case_shift.log 2>&1; then \
	    echo "gating-checks: the SRAM clocks passed in shift were not caught"; exit 1; \
	fi
	@grep -m 2 "u_wide.u_check_port[01]: [1-9][0-9]* clock pulses in [0-9]* shift cycles" $(OWN_BUILD)/gating_case_shift.log || \
	    { cat $(OWN_BUILD)/gating_case_shift.log; echo "gating-checks: the run failed without SRAM pulses in shift"; exit 1; }
	@echo "gating-checks: the SRAM clocks passed in shift were caught"

# Lane event toggle rule on the RTL: the transmitter alone with wide strobes and underruns, and the
# bench's workload and slow-core runs
toggle-checks:
	@RTL_SIM="$(RTL_SIM)" scripts/toggle_checks.sh $(OWN_RTL) $(OWN_BUILD)/toggle --runs 'unit workload sweep_core'

# A copy of the RTL with the release 1.2 lane transmitter restored, the bad input of both toggle rules
TOGGLE_CASE = tests/cases/lane_tx_toggle_restored.patch
TOGGLE_CASE_BUILD = $(OWN_BUILD)/toggle_case

toggle-case:
	@echo "toggle-case: applying $(TOGGLE_CASE) to a copy of rtl/ in $(TOGGLE_CASE_BUILD)/rtl"
	@rm -rf $(TOGGLE_CASE_BUILD)/rtl
	@mkdir -p $(TOGGLE_CASE_BUILD)
	@cp -r rtl $(TOGGLE_CASE_BUILD)/rtl
	@patch -p1 -d $(TOGGLE_CASE_BUILD) --forward --fuzz=0 --no-backup-if-mismatch --quiet < $(TOGGLE_CASE)
	@if cmp -s rtl/osm_lane_tx.sv $(TOGGLE_CASE_BUILD)/rtl/osm_lane_tx.sv; then \
	    echo "toggle-case: the case changed nothing in the RTL"; exit 1; \
	fi

toggle-checks-selftest: toggle-case
	@echo "toggle-checks: the release 1.2 lane transmitter must fail"
	@if RTL_SIM="$(RTL_SIM)" scripts/toggle_checks.sh $(TOGGLE_CASE_BUILD)/rtl $(TOGGLE_CASE_BUILD)/toggle --runs unit \
	        > $(TOGGLE_CASE_BUILD)/toggle.log 2>&1; then \
	    cat $(TOGGLE_CASE_BUILD)/toggle.log; echo "toggle-checks: the release 1.2 toggle was not caught"; exit 1; \
	fi
	@grep -m 3 "TOGGLE VIOLATION" $(TOGGLE_CASE_BUILD)/toggle.log || \
	    { cat $(TOGGLE_CASE_BUILD)/toggle.log; echo "toggle-checks: the run failed without a short level"; exit 1; }
	@echo "toggle-checks: the release 1.2 toggle was caught"

# The same rule on the final netlist, in the bench's slow-core run, with scan_en held at 0
toggle-netlist:
	@scripts/toggle_netlist_checks.sh $(FINAL_NETLIST) . $(OWN_BUILD)/toggle_netlist

# The synthesized netlist of the restored copy must fail both the rule and the count. Its two toggle
# flops become scan flops with the scan enable tied low (tests/cases/toggle_flops_scan.sed), as in
# the final netlist, where the check also watches their scan enable.
toggle-netlist-selftest: toggle-case
	@$(MAKE) --no-print-directory -f flow/Makefile synth SYNTH_BUILD=$(TOGGLE_CASE_BUILD)/synth \
	    SYNTH_RTL=$(TOGGLE_CASE_BUILD)/rtl FLOW_BUILD=$(TOGGLE_CASE_BUILD)/flow > $(TOGGLE_CASE_BUILD)/synth.log 2>&1 || \
	    { tail -20 $(TOGGLE_CASE_BUILD)/synth.log; echo "toggle-netlist-checks: the restored copy did not synthesize"; exit 1; }
	@sed -f tests/cases/toggle_flops_scan.sed $(TOGGLE_CASE_BUILD)/synth/osm_top.v > $(TOGGLE_CASE_BUILD)/toggle_case.v
	@echo "toggle-netlist-checks: $$(grep -c -F 'sdfrtp_1 \u_lane.' $(TOGGLE_CASE_BUILD)/toggle_case.v) toggle flops swapped in the synthesized netlist"
	@echo "toggle-netlist-checks: the netlist of the release 1.2 lane transmitter must fail"
	@if scripts/toggle_netlist_checks.sh $(TOGGLE_CASE_BUILD)/toggle_case.v . $(TOGGLE_CASE_BUILD)/toggle_netlist \
	        > $(TOGGLE_CASE_BUILD)/toggle_netlist.log 2>&1; then \
	    cat $(TOGGLE_CASE_BUILD)/toggle_netlist.log; echo "toggle-netlist-checks: the release 1.2 netlist was not caught"; exit 1; \
	fi
	@grep -m 3 "TOGGLE VIOLATION" $(TOGGLE_CASE_BUILD)/toggle_netlist.log && \
	    grep -F "[line_errors_slow_core]" $(TOGGLE_CASE_BUILD)/toggle_netlist.log || \
	    { cat $(TOGGLE_CASE_BUILD)/toggle_netlist.log; echo "toggle-netlist-checks: the run failed without a short level and a wrong count"; exit 1; }
	@echo "toggle-netlist-checks: the release 1.2 netlist was caught"

# The two gating mutants that survived sign-off's draw, each in a copy of the RTL, must fail the
# gating check in the workload run
GATING_SURVIVORS = gating_flow_enable_high gating_flow_clock_inverted

gating-checks-survivors:
	@for case in $(GATING_SURVIVORS); do \
	    mkdir -p $(OWN_BUILD)/$$case/rtl; cp rtl/*.sv $(OWN_BUILD)/$$case/rtl/; \
	    sed -f tests/cases/$$case.sed rtl/osm_credit_state.sv > $(OWN_BUILD)/$$case/rtl/osm_credit_state.sv; \
	    if cmp -s rtl/osm_credit_state.sv $(OWN_BUILD)/$$case/rtl/osm_credit_state.sv; then \
	        echo "gating-checks: $$case changed nothing in the RTL"; exit 1; \
	    fi; \
	    if scripts/gating_checks.sh $(OWN_BUILD)/$$case/run $(OWN_BUILD)/$$case/rtl > $(OWN_BUILD)/$$case.log 2>&1; then \
	        echo "gating-checks: $$case was not caught"; exit 1; \
	    fi; \
	    grep -m 1 "g_flow.*mismatches in" $(OWN_BUILD)/$$case.log || \
	        { tail -5 $(OWN_BUILD)/$$case.log; echo "gating-checks: $$case failed without a flow mismatch"; exit 1; }; \
	    echo "gating-checks: $$case was caught"; \
	done

# SRAM derates in every mode against the kit's standard-cell ratios
sram-derates:
	python3 scripts/sram_derates.py --check constraints/osm_top.func.sdc constraints/osm_top.shift.sdc constraints/osm_top.capture.sdc

sram-derates-selftest:
	@mkdir -p $(OWN_BUILD)
	@echo "sram-derates: tests/cases/sram_derate_low.sdc must fail"
	@if python3 scripts/sram_derates.py --check tests/cases/sram_derate_low.sdc > $(OWN_BUILD)/sram_derates_case.log 2>&1; then \
	    cat $(OWN_BUILD)/sram_derates_case.log; echo "sram-derates: the low derate was not caught"; exit 1; \
	fi
	@grep -E "late -cell_delay 1.1 is not beyond" $(OWN_BUILD)/sram_derates_case.log || { echo "sram-derates: the run failed without the miss"; exit 1; }
	@echo "sram-derates: the low derate was caught"

# Regenerate the derate report from the installed kit
sram-derates-report:
	python3 scripts/sram_derates.py constraints/sram_derates.txt

# Write the access budget tables of the integration notes from the SRAM path reports
sram-budget-doc: sram-paths
	python3 scripts/sram_budget_tables.py $(OWN_BUILD)/sram_paths_ss.rpt $(OWN_BUILD)/sram_paths_ff.rpt doc/integration.rst

# SRAM path slacks and access budget on the final layout, with the sign-off extraction
SRAM_SPEF_DIR ?= $(CONFIG_BUILD)/signoff/full/parasitics

sram-paths:
	@mkdir -p $(OWN_BUILD)
	@status=0; \
	for corner in ss ff; do \
	    rc=$$( [ $$corner = ss ] && echo ss_100C_1v60 || echo ff_n40C_1v95 ); \
	    SRAM_CORNER=$$corner SRAM_ODB=$(FLOW_BUILD)/10_fill.odb SRAM_SPEF=$(SRAM_SPEF_DIR)/$$rc.spef \
	        SRAM_REPORT=$(OWN_BUILD)/sram_paths_$$corner.rpt FLOW_BUILD=$(FLOW_BUILD) \
	        $(PNR_RUN) flow/sram_paths.tcl > $(OWN_BUILD)/sram_paths_$$corner.log 2>&1 || status=1; \
	    if [ -f $(OWN_BUILD)/sram_paths_$$corner.rpt ]; then cat $(OWN_BUILD)/sram_paths_$$corner.rpt; \
	    else tail -5 $(OWN_BUILD)/sram_paths_$$corner.log; status=1; fi; \
	done; \
	exit $$status

# Request fields of the AHB slave through a fabric reset: a checker bound into the slave and the
# register engine compares every copy of a request with the request raised, beside a bench that
# resets the fabric in each hclk cycle of a CTRL write
AHB_HOLD_CASE = tests/cases/ahb_fields_reset_restored.patch
AHB_HOLD_CASE_BUILD = $(OWN_BUILD)/ahb_hold_case

ahb-hold-checks:
	@RTL_SIM="$(RTL_SIM)" scripts/ahb_hold_checks.sh $(OWN_BUILD)/ahb_hold $(OWN_RTL)

ahb-hold-checks-selftest:
	@echo "ahb-hold-checks: applying $(AHB_HOLD_CASE) to a copy of rtl/ in $(AHB_HOLD_CASE_BUILD)/rtl"
	@rm -rf $(AHB_HOLD_CASE_BUILD)/rtl
	@mkdir -p $(AHB_HOLD_CASE_BUILD)
	@cp -r rtl $(AHB_HOLD_CASE_BUILD)/rtl
	@patch -p1 -d $(AHB_HOLD_CASE_BUILD) --forward --fuzz=0 --no-backup-if-mismatch --quiet < $(AHB_HOLD_CASE)
	@if cmp -s rtl/osm_ahb_slave.sv $(AHB_HOLD_CASE_BUILD)/rtl/osm_ahb_slave.sv; then \
	    echo "ahb-hold-checks: the case changed nothing in the RTL"; exit 1; \
	fi
	@echo "ahb-hold-checks: the slave that clears its request fields in a fabric reset must fail"
	@if RTL_SIM="$(RTL_SIM)" scripts/ahb_hold_checks.sh $(AHB_HOLD_CASE_BUILD)/run $(AHB_HOLD_CASE_BUILD)/rtl \
	        > $(AHB_HOLD_CASE_BUILD)/ahb_hold.log 2>&1; then \
	    cat $(AHB_HOLD_CASE_BUILD)/ahb_hold.log; echo "ahb-hold-checks: the cleared request fields were not caught"; exit 1; \
	fi
	@grep -m 3 "AHB HOLD MISMATCH" $(AHB_HOLD_CASE_BUILD)/ahb_hold.log && \
	    grep -E "^ahb-hold-checks: failed items: .*mismatch" $(AHB_HOLD_CASE_BUILD)/ahb_hold.log || \
	    { cat $(AHB_HOLD_CASE_BUILD)/ahb_hold.log; echo "ahb-hold-checks: the run failed without a copy that differs from its request"; exit 1; }
	@echo "ahb-hold-checks: the cleared request fields were caught"
