# ---------------------------------------------------------------------------
# Makefile  Unit tests of tile blocks
# ---------------------------------------------------------------------------

ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TEST   := $(ROOT)/tests/unit
BUILD  ?= $(ROOT)/build/unit
PYTHON ?= python3
JOBS   ?= 2

# LANES 2 is the build and is covered by the tile bench, so the unit test
# runs the other two widths by default.
LANES_LIST ?= 1 3
SEED       ?= 1
STALL      ?= 15
OTHER      ?= 30

# A trial copy of the module is checked with PRODUCT_RTL and its own BUILD.
PRODUCT_RTL ?= $(ROOT)/rtl/block_product.sv
RTL := $(PRODUCT_RTL) $(ROOT)/rtl/fma_lane.sv $(ROOT)/rtl/vector_unit.sv $(ROOT)/rtl/clock_gate.sv \
       $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.sv

VECTORS := $(BUILD)/block_product_vectors

.PHONY: test block_product vectors clean

test: block_product

block_product: vectors $(foreach lanes,$(LANES_LIST),$(BUILD)/block_product_$(lanes)/block_product_tb)
	@failed=0; \
	for lanes in $(LANES_LIST); do \
	  echo "== block_product LANES $$lanes"; \
	  $(BUILD)/block_product_$$lanes/block_product_tb +vectors=$(VECTORS) +stall=$(STALL) \
	    +other=$(OTHER) +seed=$(SEED) $(PLUSARGS) || failed=1; \
	done; \
	exit $$failed

vectors: | $(BUILD)
	$(PYTHON) $(TEST)/gen_block_product.py --out $(VECTORS) --seed $(SEED)

$(BUILD)/block_product_%/block_product_tb: $(RTL) $(TEST)/block_product_tb.sv | $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --build-jobs $(JOBS) -O2 --top-module block_product_tb -GLANES=$* \
	  -Mdir $(BUILD)/block_product_$* -o block_product_tb $(RTL) $(TEST)/block_product_tb.sv

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
