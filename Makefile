# Cuxhaven-OSM build

SHELL := /bin/bash
BUILD := build
CONFIG ?= osm_top
include flow/config/$(CONFIG).mk
SIGNOFF_CONFIG := signoff/$(CONFIG).toml

.PHONY: all ci lock bench-signoff design-signoff bench-plain-signoff model model-check vectors activity

all: ci

include flow/Makefile
include signoff.mk
include handoff.mk
include eco.mk

# the checks that run at every landing
CI_STEPS := lock sram-derates sram-derates-selftest model-check bench-signoff toggle-checks toggle-checks-selftest \
    bufmgr-checks gating-checks \
    gating-checks-selftest ahb-hold-checks ahb-hold-checks-selftest clock-rule-selftest handoff-selftest signoff-verdict-selftest \
    flow-ci spare-selftest \
    equiv-ci early-ci floorplan-check-ci

# The 64-flow derivative's checks run beside them in its own build folder. Its bench runs without
# coverage and mutants, which osm_top's run judges for the shared RTL and testbench.
CI_DERIVATIVE := osm_top_64
CI_DERIVATIVE_STEPS := design-signoff bench-plain-signoff ahb-hold-checks synth flow-ci early-ci floorplan-check-ci equiv-ci

# Clear the flow's exported folders and defines, which this make set for osm_top, so that each
# group's make derives them from its own configuration
ci:
	env -u FLOW_BUILD -u NETLIST -u OSM_CONFIG -u OSM_DEFINES \
	    scripts/run_steps.sh CONFIG=osm_top $(CI_STEPS) -- CONFIG=$(CI_DERIVATIVE) $(CI_DERIVATIVE_STEPS)

# check the locked files
lock:
	signoff lock

# run the testbench as sign-off runs it
SIGNOFF_JOBS ?= 8

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench

# check the design file, and run the testbench alone
design-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design -j 4 --out $(CONFIG_BUILD)/signoff/design

bench-plain-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out $(CONFIG_BUILD)/signoff/bench

# SRAM port and register-group enable rates in the workload run, for the power report
activity:
	scripts/activity.sh $(CONFIG_BUILD)/activity/rtl

# model-check the protocols (outside CI)
model:
	$(MAKE) -C model/murphi

# test the reference model and its vectors
model-check:
	python3 -m pytest -q model/tests

# regenerate the vectors from the reference model
vectors:
	python3 model/gen_vectors.py
