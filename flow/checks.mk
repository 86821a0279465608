# Project checks, signoff runs and the rebuild behind `make signoff`

EDV_TILE_FINAL = $(EDV_TILE_RESULTS)/6_final
EDV_CLUSTER_FINAL = $(EDV_CLUSTER_RESULTS)/6_final
EDV_REPORTS = $(BUILD)/reports
OPENROAD_REPORT = openroad -no_init -no_splash -exit -threads 2

.PHONY: signoff signoff-runs signoff-tile signoff-cluster project-checks \
	stage-balance fanout floorplan-final scan-shift four-state flat-timing \
	flat-timing-slow flat-timing-fast flat-timing-bad-spef flat-timing-bad-search edv_tile-all edv_cluster-all

# whole levels, each stage from the database that the one before saved
edv_tile-all:
	$(MAKE) edv_tile-synth
	$(MAKE) edv_tile-floorplan
	$(MAKE) edv_tile-place
	$(MAKE) edv_tile-cts
	$(MAKE) edv_tile-route
	$(MAKE) edv_tile-final
	$(MAKE) edv_tile-abstract

edv_cluster-all:
	$(MAKE) edv_cluster-synth
	$(MAKE) edv_cluster-floorplan
	$(MAKE) edv_cluster-place
	$(MAKE) edv_cluster-cts
	$(MAKE) edv_cluster-route
	$(MAKE) edv_cluster-final
	$(MAKE) edv_cluster-eco
	$(MAKE) edv_cluster-eco-2
	$(MAKE) edv_cluster-eco-3

# signoff, tile first, since the cluster reads the tile's views and GDS
signoff-tile:
	signoff run signoff/edv_tile.toml -j $(THREADS) --out $(BUILD)/signoff/edv_tile

signoff-cluster:
	signoff run signoff/edv_cluster.toml -j $(THREADS) --out $(BUILD)/signoff/edv_cluster

signoff-runs:
	status=0; \
	$(MAKE) signoff-tile || status=1; \
	$(MAKE) signoff-cluster || status=1; \
	exit $$status

# Stage balance and fanout on the routed tile. Each second run corrupts its
# input in memory and must fail with a verdict.
stage-balance:
	mkdir -p $(EDV_REPORTS)
	EDV_ODB=$(EDV_TILE_FINAL).odb EDV_SPEF=$(EDV_TILE_FINAL).spef EDV_REPORT=$(EDV_REPORTS)/stage_balance.txt \
		$(OPENROAD_REPORT) scripts/stage_balance.tcl
	! EDV_BAD_INPUT=1 EDV_ODB=$(EDV_TILE_FINAL).odb EDV_SPEF=$(EDV_TILE_FINAL).spef \
		$(OPENROAD_REPORT) scripts/stage_balance.tcl > $(EDV_REPORTS)/stage_balance_bad.log 2>&1
	grep -q ': FAIL' $(EDV_REPORTS)/stage_balance_bad.log

fanout:
	mkdir -p $(EDV_REPORTS)
	EDV_ODB=$(EDV_TILE_FINAL).odb EDV_REPORT=$(EDV_REPORTS)/fanout.txt $(OPENROAD_REPORT) scripts/fanout.tcl
	! EDV_BAD_INPUT=1 EDV_ODB=$(EDV_TILE_FINAL).odb $(OPENROAD_REPORT) scripts/fanout.tcl > $(EDV_REPORTS)/fanout_bad.log 2>&1
	grep -q ': FAIL' $(EDV_REPORTS)/fanout_bad.log

# Floorplan and scan targets on both final databases. Each level is run
# again with its layout spoiled and with one scan chain cut, and both must
# fail. The cluster counts the tile chains it passes through in the tile's
# final database.
FLOORPLAN_CHECK = openroad -python -exit -threads 2 scripts/check_floorplan.py --

floorplan-final:
	mkdir -p $(EDV_REPORTS)
	$(FLOORPLAN_CHECK) --level edv_tile --odb $(EDV_TILE_FINAL).odb
	! $(FLOORPLAN_CHECK) --level edv_tile --odb $(EDV_TILE_FINAL).odb \
		--bad-input > $(EDV_REPORTS)/floorplan_tile_bad.log 2>&1
	grep -q ': FAIL' $(EDV_REPORTS)/floorplan_tile_bad.log
	! $(FLOORPLAN_CHECK) --level edv_tile --odb $(EDV_TILE_FINAL).odb \
		--bad-input chain > $(EDV_REPORTS)/floorplan_tile_chain_bad.log 2>&1
	grep -q '^FAIL  scan chains' $(EDV_REPORTS)/floorplan_tile_chain_bad.log
	$(FLOORPLAN_CHECK) --level edv_cluster --odb $(EDV_CLUSTER_FINAL).odb --tile-odb $(EDV_TILE_FINAL).odb
	! $(FLOORPLAN_CHECK) --level edv_cluster --odb $(EDV_CLUSTER_FINAL).odb --tile-odb $(EDV_TILE_FINAL).odb \
		--bad-input > $(EDV_REPORTS)/floorplan_cluster_bad.log 2>&1
	grep -q ': FAIL' $(EDV_REPORTS)/floorplan_cluster_bad.log
	! $(FLOORPLAN_CHECK) --level edv_cluster --odb $(EDV_CLUSTER_FINAL).odb --tile-odb $(EDV_TILE_FINAL).odb \
		--bad-input chain > $(EDV_REPORTS)/floorplan_cluster_chain_bad.log 2>&1
	grep -q '^FAIL  scan chains' $(EDV_REPORTS)/floorplan_cluster_chain_bad.log

# flat timing, each level alone and then flat, one sta session a corner
FLAT_DIR = $(BUILD)/flat/final
FLAT_TIMING = sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl

flat-timing-slow flat-timing-fast: flat-timing-%:
	FLAT_OUT=$(FLAT_DIR)/$* FLAT_RUN=tile FLAT_CORNER=$* $(FLAT_TIMING)
	FLAT_OUT=$(FLAT_DIR)/$* FLAT_RUN=cluster FLAT_CORNER=$* $(FLAT_TIMING)
	FLAT_OUT=$(FLAT_DIR)/$* FLAT_RUN=flat FLAT_CORNER=$* $(FLAT_TIMING)

# Both bad inputs must fail on the last tile instance. One reads no SPEF for
# it, and the other drops what its searches find.
flat-timing-bad-spef:
	! FLAT_OUT=$(FLAT_DIR)/slow FLAT_RUN=flat FLAT_CORNER=slow FLAT_BAD_INPUT=spef $(FLAT_TIMING)
	grep -qF "without full parasitics, in {gen_tile[12].u_tile}" $(FLAT_DIR)/slow/bad_input/flat.rpt

flat-timing-bad-search:
	! FLAT_OUT=$(FLAT_DIR)/slow FLAT_RUN=flat FLAT_CORNER=slow FLAT_BAD_INPUT=search $(FLAT_TIMING)
	grep -qF "no inside hold path for gen_tile[12].u_tile" $(FLAT_DIR)/slow/bad_search/flat.rpt

flat-timing:
	$(MAKE) -j 2 flat-timing-bad-spef flat-timing-bad-search
	$(MAKE) -j 2 flat-timing-slow flat-timing-fast

# Scan shift through every chain of both levels on the final netlists, and the
# four-state reset simulation of both synthesized netlists. Flop clones stay
# off the chains and shadow their originals in shift (--shadow-clones), which
# both the trace and the bench check. A bad input must fail with exit status
# 1, not 2, because 2 means a run that could not finish. The moved clone must
# be caught by the trace and by the bench.
SCAN_STAGE ?= final
SCAN_BAD_CLONE = $(BUILD)/scan/edv_tile_bad_clone

scan-shift:
	python3 scripts/scan_shift.py --netlist tests/cases/scan_top.v --block tests/cases/scan_block.v \
		--fabric-chains 5 --shadow-clones --out $(BUILD)/scan/cases
	python3 scripts/scan_shift.py --netlist tests/cases/scan_top.v --block tests/cases/scan_block.v \
		--fabric-chains 5 --shadow-clones --bad-input clock --out $(BUILD)/scan/cases_bad; test $$? -eq 1
	python3 scripts/scan_shift.py --level edv_tile --stage $(SCAN_STAGE) --shadow-clones --out $(BUILD)/scan/edv_tile
	python3 scripts/scan_shift.py --level edv_tile --stage $(SCAN_STAGE) --shadow-clones --bad-input link \
		--out $(BUILD)/scan/edv_tile_bad; test $$? -eq 1
	mkdir -p $(SCAN_BAD_CLONE)
	python3 scripts/scan_shift.py --level edv_tile --stage $(SCAN_STAGE) --shadow-clones --bad-input clone \
		--out $(SCAN_BAD_CLONE) > $(SCAN_BAD_CLONE)/run.log 2>&1; \
		status=$$?; cat $(SCAN_BAD_CLONE)/run.log; test $$status -eq 1
	grep -q '^edv_tile: clone .* takes SI from' $(SCAN_BAD_CLONE)/run.log
	grep -q '^Bench: FAIL: .* 1 of [0-9]* clones differ' $(SCAN_BAD_CLONE)/run.log
	python3 scripts/scan_shift.py --level edv_cluster --stage $(SCAN_STAGE) --shadow-clones --out $(BUILD)/scan/edv_cluster

four-state:
	python3 scripts/four_state.py --level edv_tile
	python3 scripts/four_state.py --level edv_tile --bad-input --out $(BUILD)/fourstate/edv_tile_bad; test $$? -eq 1
	python3 scripts/four_state.py --level edv_cluster
	python3 scripts/four_state.py --level edv_cluster --bad-input --out $(BUILD)/fourstate/edv_cluster_bad; test $$? -eq 1

project-checks:
	status=0; \
	for check in scan-shift four-state stage-balance fanout floorplan-final flat-timing; do \
		$(MAKE) $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# Every level from a clean checkout to GDS, then signoff and the project's
# checks. It takes hours and runs outside CI.
signoff:
	$(MAKE) edv_tile-all
	$(MAKE) edv_cluster-all
	status=0; \
	$(MAKE) signoff-runs || status=1; \
	$(MAKE) project-checks || status=1; \
	exit $$status
