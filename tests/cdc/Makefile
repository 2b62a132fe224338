# ---------------------------------------------------------------------------
# Makefile  Output clock crossing and reset handshake test
# ---------------------------------------------------------------------------

ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TEST        := $(ROOT)/tests/cdc
BUILD       ?= $(ROOT)/build/cdc
SEEDS       ?= 1 2 3 4 5 6 7 8
MODEL_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24

FIFO        ?= $(ROOT)/rtl/output_fifo.sv
TRANSMIT    ?= $(ROOT)/rtl/map_transmit.sv
CLOCK_GATE  ?= $(ROOT)/rtl/clock_gate.sv
ICG_MODEL   ?= $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.sv

COMMON := $(ROOT)/rtl/reset_sync.sv $(TRANSMIT) $(FIFO) \
          $(CLOCK_GATE) $(ICG_MODEL) $(TEST)/cdc_tb.sv

VERILATOR := verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
             --x-initial unique --sched-zero-delay --build-jobs 2 --top-module cdc_tb

.PHONY: test broken clean

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# The rtl build uses the real synchronizer. The model build replaces it
# with random path delay and metastability on every crossing bit. Each
# seed sets its own clock periods, phase and power-up state.
test: $(BUILD)/rtl/cdc_tb $(BUILD)/model/cdc_tb
	@passed=0; failed=0; \
	for run in $(addprefix rtl:,$(SEEDS)) $(addprefix model:,$(MODEL_SEEDS)); do \
	  build=$${run%%:*}; seed=$${run##*:}; \
	  echo "$$build seed $$seed"; \
	  if $(BUILD)/$$build/cdc_tb +verilator+seed+$$seed +verilator+rand+reset+2 $(PLUSARGS); then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "cdc: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

$(BUILD)/rtl/cdc_tb: $(COMMON) $(ROOT)/rtl/sync_bit.sv
	mkdir -p $(BUILD)/rtl
	$(VERILATOR) -Mdir $(BUILD)/rtl -o cdc_tb $(ROOT)/rtl/sync_bit.sv $(COMMON)

$(BUILD)/model/cdc_tb: $(COMMON) $(TEST)/model/sync_bit.sv
	mkdir -p $(BUILD)/model
	$(VERILATOR) -Mdir $(BUILD)/model -o cdc_tb $(TEST)/model/sync_bit.sv $(COMMON)

# ---------------------------------------------------------------------------
# Broken copies
# ---------------------------------------------------------------------------

# Each copy of the FIFO is built from rtl/output_fifo.sv at run time and
# must give the result listed in broken_copies.sh, with every reset at its
# minimum length.
broken:
	BUILD=$(BUILD)_broken $(TEST)/broken_copies.sh

clean:
	rm -rf $(BUILD) $(BUILD)_broken
