# Cuxhaven-OSM build

SHELL := /bin/bash
BUILD := build
SIGNOFF_CONFIG := signoff/osm_top.toml

.PHONY: all lock bench-signoff model model-check vectors signoff

all: bench-signoff

# check the locked files
lock:
	signoff lock

# run the testbench as sign-off runs it
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# model-check the protocols (outside CI)
model:
	$(MAKE) -C model/murphi

# test the reference model and its vectors
model-check:
	python3 -m pytest -q model/tests

# regenerate the vectors from the reference model
vectors:
	python3 model/gen_vectors.py
