# BOWDEN-EDV verifier cluster

SHELL := /bin/bash
export TMPDIR ?= /tmp
BUILD ?= build
THREADS ?= 8

.PHONY: all help cases sim lint ci ci-function ci-flow ci-early check-floorplan clean

all: edv_tile-all edv_cluster-all

help:
	@echo "cases           regenerate tests/cases from the reference model"
	@echo "sim             build and run every bench run in Verilator"
	@echo "lint            Verilator lint of both levels"
	@echo "edv_tile-*      tile flow stages: synth floorplan place cts route final abstract, or all"
	@echo "edv_cluster-*   cluster flow stages: synth floorplan place cts route final, or all"
	@echo "signoff-runs    signoff at both levels, tile first, on the final databases"
	@echo "project-checks  scan shift, four-state, stage balance, fanout, floorplan, flat timing"
	@echo "signoff         both levels rebuilt to GDS, then signoff-runs and project-checks"
	@echo "ci              the checks that run on every landing"
	@echo "handoff         both levels' views for chip integration, to build/handoff (pin-order: doc/tile_pin_order.csv)"

include flow/tile.mk
include flow/cluster.mk
include flow/checks.mk
include flow/handoff.mk

EDV_TILE_PLACED_ODB = $(EDV_TILE_RESULTS)/3_place.odb

# bench runs outside signoff
sim:
	$(MAKE) -f tb/sim.mk JOBS=$(THREADS)

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module edv_cluster rtl/*.sv models/fakeram*.v tb/kit_cells.v

# reference model and vectors
cases:
	python3 model/gen_cases.py

# function checks by signoff, both levels
ci-function:
	signoff lock
	signoff run signoff/edv_tile.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci_edv_tile
	signoff run signoff/edv_cluster.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci_edv_cluster

# tile flow through placement, then the cluster's synthesis on the tile's views
ci-flow:
	$(MAKE) edv_tile-synth
	$(MAKE) edv_tile-floorplan
	$(MAKE) edv_tile-place
	$(MAKE) edv_tile-abstract
	$(MAKE) edv_cluster-synth

# constraints before routing, both levels
ci-early:
	signoff run signoff/edv_tile.toml --early $(EDV_TILE_PLACED_ODB) --out $(BUILD)/signoff/early_edv_tile
	signoff run signoff/edv_cluster.toml --early $(EDV_CLUSTER_SYNTH_V) --out $(BUILD)/signoff/early_edv_cluster

# The second run corrupts the database and must fail.
check-floorplan:
	openroad -python -exit scripts/check_floorplan.py -- --level edv_tile --odb $(EDV_TILE_PLACED_ODB)
	! openroad -python -exit scripts/check_floorplan.py -- --level edv_tile --odb $(EDV_TILE_PLACED_ODB) --bad-input

# The function checks (8 threads) and the flow (6) run side by side.
ci:
	$(MAKE) --output-sync=target -j 2 ci-function ci-flow
	$(MAKE) ci-early
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD)/edv_tile $(BUILD)/edv_cluster $(BUILD)/signoff
