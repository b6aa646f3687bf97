# Cuxhaven-OSM build

SHELL := /bin/bash
BUILD := build
CONFIG ?= osm_top
include flow/config/$(CONFIG).mk
SIGNOFF_CONFIG := signoff/$(CONFIG).toml

.PHONY: all ci lock bench-signoff model model-check vectors activity

all: ci

include flow/Makefile
include signoff.mk
include handoff.mk
include eco.mk

# the checks that run at every landing
CI_STEPS := lock sram-derates sram-derates-selftest model-check bench-signoff toggle-checks toggle-checks-selftest \
    bufmgr-checks gating-checks \
    gating-checks-selftest clock-rule-selftest handoff-selftest flow-ci spare-selftest equiv-ci early-ci floorplan-check-ci

ci:
	scripts/run_steps.sh $(CI_STEPS)

# check the locked files
lock:
	signoff lock

# run the testbench as sign-off runs it
SIGNOFF_JOBS ?= 8

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench

# SRAM port and register-group enable rates in the workload run, for the power report
activity:
	scripts/activity.sh $(BUILD)/activity/rtl

# model-check the protocols (outside CI)
model:
	$(MAKE) -C model/murphi

# test the reference model and its vectors
model-check:
	python3 -m pytest -q model/tests

# regenerate the vectors from the reference model
vectors:
	python3 model/gen_vectors.py
