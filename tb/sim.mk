# Verilator runs of edv_cluster_tb (make -f tb/sim.mk TESTS="idle drain" from the repository root)

BUILD ?= build/verif/sim
JOBS ?= 4
PERIOD_NS ?= 0.938
TESTS ?= workload reset_compute reset_fabric last_column config tiles idle drain reuse short malformed drained

DESIGN ?= $(wildcard rtl/*.sv) $(wildcard models/fakeram*.v) tb/kit_cells.v
BENCH := tb/edv_cluster_tb.sv
PROGRAM := $(BUILD)/obj/edv_cluster_tb

.PHONY: all build cases $(TESTS)

all: $(TESTS)
	@grep -h -e "^FIGURE" $(BUILD)/workload.log 2>/dev/null || true
	@grep -h -e "^FIGURE drained" $(BUILD)/drained.log 2>/dev/null || true
	@failed=0; for test in $(TESTS); do \
	  verdict=$$(grep -v -e "^- " -e "^FIGURE" $(BUILD)/$$test.log | grep . | tail -1); \
	  echo "$$test: $$verdict"; [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

build: $(PROGRAM)

$(PROGRAM): $(DESIGN) $(BENCH)
	@mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique -j $(JOBS) --build-jobs $(JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module edv_cluster_tb -Mdir $(BUILD)/obj -o edv_cluster_tb $(DESIGN) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || (tail -30 $(BUILD)/build.log; false)

cases:
	python3 model/gen_cases.py

$(TESTS): $(PROGRAM)
	@$(PROGRAM) +verilator+seed+1 +test=$@ +period_ns=$(PERIOD_NS) > $(BUILD)/$@.log 2>&1 || true
	@grep -h -e "cpu" $(BUILD)/$@.log | sed "s/^- Verilator/$@/"
