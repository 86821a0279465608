# Hand-off of both levels to chip integration, and the tile's pin table

HANDOFF ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 3
EDV_TILE_VIEWS = $(EDV_TILE_WORK)/abstract

HANDOFF_INPUTS = \
	$(foreach level,$(EDV_TILE_FINAL) $(EDV_CLUSTER_FINAL),$(foreach kind,odb gds v spef,$(level).$(kind))) \
	$(EDV_TILE_VIEWS)/edv_tile.lef $(EDV_TILE_VIEWS)/edv_tile_slow.lib $(EDV_TILE_VIEWS)/edv_tile_fast.lib \
	$(foreach level,edv_tile edv_cluster,$(foreach mode,func shift,constraints/$(level)_$(mode).sdc))

# The sessions go through ORFS for the cluster's own libraries and settings.
# Its folders all point at the hand-off's logs, so that nothing is written
# beside the flow's databases.
HANDOFF_LOGS = $(abspath $(HANDOFF))/logs
EDV_CLUSTER_HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/edv_cluster/config.mk \
	WORK_HOME=$(abspath $(HANDOFF)) NUM_CORES=$(HANDOFF_THREADS) \
	LOG_DIR=$(HANDOFF_LOGS) RESULTS_DIR=$(HANDOFF_LOGS) REPORTS_DIR=$(HANDOFF_LOGS) OBJECTS_DIR=$(HANDOFF_LOGS)

.PHONY: handoff pin-order

# a manifest row from the name in the hand-off, level, contents and source
define handoff_row
printf '%s\t%s\t%s\t%s\t%s\n' '$(1)' '$(2)' '$(3)' '$(4)' "$$(sha256sum < $(4) | cut -d ' ' -f 1)" >> $(HANDOFF)/manifest.rows
endef

define handoff_copy
cp $(4) $(HANDOFF)/$(1)
$(call handoff_row,$(1),$(2),$(3),$(4))
endef

handoff:
	for file in $(HANDOFF_INPUTS); do \
		test -f $$file || { echo "handoff: no $$file"; exit 1; }; \
	done
	for file in $(EDV_TILE_VIEWS)/edv_tile.lef $(EDV_TILE_VIEWS)/edv_tile_slow.lib $(EDV_TILE_VIEWS)/edv_tile_fast.lib; do \
		test $$file -nt $(EDV_TILE_FINAL).odb || { echo "handoff: $$file is older than the tile's database, run make edv_tile-abstract"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_LOGS)

	# tile
	$(call handoff_copy,edv_tile.gds,edv_tile,layout GDS,$(EDV_TILE_FINAL).gds)
	$(call handoff_copy,edv_tile.lef,edv_tile,abstract LEF with M6 open between the straps,$(EDV_TILE_VIEWS)/edv_tile.lef)
	$(call handoff_copy,edv_tile_slow.lib,edv_tile,timing view at SS in func,$(EDV_TILE_VIEWS)/edv_tile_slow.lib)
	$(call handoff_copy,edv_tile_fast.lib,edv_tile,timing view at FF in func,$(EDV_TILE_VIEWS)/edv_tile_fast.lib)
	$(call handoff_copy,edv_tile.v,edv_tile,netlist,$(EDV_TILE_FINAL).v)
	$(call handoff_copy,edv_tile_slow.spef,edv_tile,parasitics for SS,$(EDV_TILE_FINAL).spef)
	$(call handoff_copy,edv_tile_fast.spef,edv_tile,parasitics for FF (the same extraction),$(EDV_TILE_FINAL).spef)
	$(call handoff_copy,edv_tile_func.sdc,edv_tile,functional mode constraints,constraints/edv_tile_func.sdc)
	$(call handoff_copy,edv_tile_shift.sdc,edv_tile,scan shift constraints,constraints/edv_tile_shift.sdc)
	$(call handoff_copy,edv_tile.odb,edv_tile,routed database,$(EDV_TILE_FINAL).odb)
	openroad -python -exit -no_splash -threads 1 scripts/pin_order.py -- \
		--odb $(EDV_TILE_FINAL).odb --out $(HANDOFF)/edv_tile_pin_order.csv
	$(call handoff_row,edv_tile_pin_order.csv,edv_tile,pin table,$(EDV_TILE_FINAL).odb)

	# cluster views, one openroad session a corner, since with several corners
	# loaded the fast view gets the slow corner's clock to output
	for corner in slow fast; do \
		$(EDV_CLUSTER_HANDOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff/cluster_abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_$$corner EDV_HANDOFF_CORNER=$$corner \
			EDV_HANDOFF_ODB=$(abspath $(EDV_CLUSTER_FINAL).odb) EDV_HANDOFF=$(abspath $(HANDOFF)) || exit 1; \
		test -f $(HANDOFF)/edv_cluster_$$corner.lib || { echo "handoff: no edv_cluster_$$corner.lib"; exit 1; }; \
	done
	test -f $(HANDOFF)/edv_cluster.lef

	# cluster
	$(call handoff_copy,edv_cluster.gds,edv_cluster,layout GDS with the tiles merged and empty SRAM cells,$(EDV_CLUSTER_FINAL).gds)
	$(call handoff_row,edv_cluster.lef,edv_cluster,abstract LEF with every layer blocked,$(EDV_CLUSTER_FINAL).odb)
	$(call handoff_row,edv_cluster_slow.lib,edv_cluster,timing view at SS in func on typical SRAM views,$(EDV_CLUSTER_FINAL).odb)
	$(call handoff_row,edv_cluster_fast.lib,edv_cluster,timing view at FF in func on typical SRAM views,$(EDV_CLUSTER_FINAL).odb)
	$(call handoff_copy,edv_cluster.v,edv_cluster,netlist,$(EDV_CLUSTER_FINAL).v)
	$(call handoff_copy,edv_cluster_slow.spef,edv_cluster,parasitics for SS,$(EDV_CLUSTER_FINAL).spef)
	$(call handoff_copy,edv_cluster_fast.spef,edv_cluster,parasitics for FF (the same extraction),$(EDV_CLUSTER_FINAL).spef)
	$(call handoff_copy,edv_cluster_func.sdc,edv_cluster,functional mode constraints,constraints/edv_cluster_func.sdc)
	$(call handoff_copy,edv_cluster_shift.sdc,edv_cluster,scan shift constraints,constraints/edv_cluster_shift.sdc)
	$(call handoff_copy,edv_cluster.odb,edv_cluster,routed database,$(EDV_CLUSTER_FINAL).odb)

	# manifest and checksums
	echo "BOWDEN-EDV hand-off, written by make handoff on $$(date -u '+%Y-%m-%d %H:%M UTC') at commit $$(git describe --always --dirty)" > $(HANDOFF)/MANIFEST.txt
	echo "The SPEF of both corners is one extraction, since the platform's RC rules hold a single model." >> $(HANDOFF)/MANIFEST.txt
	echo >> $(HANDOFF)/MANIFEST.txt
	{ printf 'file\tlevel\tcontents\tsource\tsource sha256\n'; cat $(HANDOFF)/manifest.rows; } \
		| column -t -s "$$(printf '\t')" >> $(HANDOFF)/MANIFEST.txt
	rm $(HANDOFF)/manifest.rows
	cd $(HANDOFF) && sha256sum edv_* > SHA256SUMS

pin-order:
	openroad -python -exit -no_splash -threads 1 scripts/pin_order.py -- \
		--odb $(EDV_TILE_FINAL).odb --out doc/tile_pin_order.csv
