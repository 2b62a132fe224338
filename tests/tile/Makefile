# ---------------------------------------------------------------------------
# Makefile  Tile testbench on model traces
# ---------------------------------------------------------------------------

ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TEST   := $(ROOT)/tests/tile
BUILD  := $(ROOT)/build/tile
PYTHON ?= python3
LANES  ?= 2
JOBS   ?= 2

RTL := $(ROOT)/rtl/solver_tile.sv $(ROOT)/rtl/tile_seq.sv $(ROOT)/rtl/contrib_rx.sv \
       $(ROOT)/rtl/bcast_rx.sv $(ROOT)/rtl/result_tx.sv $(ROOT)/rtl/accumulate_forward.sv \
       $(ROOT)/rtl/vector_unit.sv $(ROOT)/rtl/vector_update.sv $(ROOT)/rtl/dot_product.sv \
       $(ROOT)/rtl/block_buffer.sv $(ROOT)/rtl/block_loader.sv $(ROOT)/rtl/block_product.sv \
       $(ROOT)/rtl/inverse_store.sv $(ROOT)/rtl/pose_memory.sv $(ROOT)/rtl/block_memory.sv \
       $(ROOT)/rtl/sram_256x64.sv $(ROOT)/rtl/sram_256x128.sv $(ROOT)/rtl/clock_gate.sv \
       $(ROOT)/rtl/fma_lane.sv $(ROOT)/rtl/recip_seed.sv $(ROOT)/rtl/invert_seq.sv
MODELS := $(ROOT)/tests/models/fakeram_256x64.sv $(ROOT)/tests/models/fakeram_256x128.sv \
          $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.sv

# Case and tiles of each run, and the share of stalled cycles on every port.
# The directed case sends back-to-back DIAG packets for every ordered pair
# of local poses of tiles 0 and 7, and workload gives the product figures.
RUNS  := small:0,5 directed:0,7 partial:3 curvature:2 zero_gradient:1 nan_drops:6 workload:0
STALL ?= 20

# Directed history traces, sent without random stalls so that their gaps
# land where they are placed
HISTORY_TILES := 0 5

# Holds of result_ready long enough for a second answer to wait for room
HOLD ?= 64

# Directed runs at the tile's ports, which need no trace
DIRECTED_RUNS := answer_hold stray_vector pivots next_p_ahead zero_rows request_hold

BENCH          := $(BUILD)/obj_$(LANES)/solver_tile_tb
DIRECTED_BENCH := $(BUILD)/obj_directed_$(LANES)/solver_tile_directed_tb

.PHONY: test cases history hold directed bench traces elaborate cells clean

test: cases history hold directed

cases: traces $(BENCH)
	@failed=0; \
	ls $(BUILD)/traces/*.hex > /dev/null || exit 1; \
	for trace in $(BUILD)/traces/*.hex; do \
	  echo "== $$(basename $$trace)"; \
	  tile=$$(basename $$trace .hex | sed 's/.*_tile//'); \
	  $(BENCH) +trace=$$trace +tile=$$tile +stall=$(STALL) +seed=1 || failed=1; \
	done; \
	exit $$failed

hold: traces $(BENCH)
	@failed=0; \
	for trace in $(BUILD)/traces/*.hex; do \
	  echo "== $$(basename $$trace .hex) with holds"; \
	  tile=$$(basename $$trace .hex | sed 's/.*_tile//'); \
	  $(BENCH) +trace=$$trace +tile=$$tile +stall=$(STALL) +seed=1 +hold=$(HOLD) || failed=1; \
	done; \
	exit $$failed

history: $(BENCH) | $(BUILD)
	rm -rf $(BUILD)/history
	$(PYTHON) $(TEST)/make_history.py --out $(BUILD)/history $(HISTORY_TILES)
	@failed=0; \
	for tile in $(HISTORY_TILES); do \
	  echo "== history_tile$$tile"; \
	  $(BENCH) +trace=$(BUILD)/history/history_tile$$tile.hex +tile=$$tile +stall=0 +seed=1 \
	    +cover=history || failed=1; \
	done; \
	exit $$failed

directed: $(DIRECTED_BENCH)
	@failed=0; \
	for run in $(DIRECTED_RUNS); do \
	  echo "== $$run"; \
	  log=$$($(DIRECTED_BENCH) +test=$$run +period_ns=1.176); \
	  echo "$$log" | grep -v "^- " | tail -n 3; \
	  echo "$$log" | grep -v "^- " | tail -n 1 | grep -qx "BENCH PASS" || failed=1; \
	done; \
	exit $$failed

bench: $(BENCH)

traces: | $(BUILD)
	rm -rf $(BUILD)/traces
	$(PYTHON) $(TEST)/make_trace.py --out $(BUILD)/traces $(RUNS)

$(BENCH): $(RTL) $(MODELS) $(TEST)/solver_tile_tb.sv | $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --build-jobs $(JOBS) -O2 --top-module solver_tile_tb -GLANES=$(LANES) \
	  -Mdir $(BUILD)/obj_$(LANES) -o solver_tile_tb $(RTL) $(MODELS) $(TEST)/solver_tile_tb.sv

$(DIRECTED_BENCH): $(RTL) $(MODELS) $(TEST)/solver_tile_directed_tb.sv | $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --build-jobs $(JOBS) -O2 --top-module solver_tile_directed_tb \
	  -Mdir $(BUILD)/obj_directed_$(LANES) -o solver_tile_directed_tb $(RTL) $(MODELS) $(TEST)/solver_tile_directed_tb.sv

# Elaboration alone in Yosys, macros and the clock gate cell as black boxes
elaborate: | $(BUILD)
	printf '%s\n' \
	  '(* blackbox *) module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule' \
	  '(* blackbox *) module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in); endmodule' \
	  '(* blackbox *) module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule' \
	  > $(BUILD)/blackbox.sv
	yosys -q -q -l $(BUILD)/elaborate.log -p 'read_slang $(RTL) $(BUILD)/blackbox.sv --top solver_tile -G LANES=$(LANES); hierarchy -top solver_tile; check'

# Rough cell count with a plain ABC mapping, minutes
cells: elaborate
	cd $(BUILD) && LANES=$(LANES) yosys -q -q -l $(BUILD)/cells_$(LANES).log -c $(TEST)/cells.tcl
	grep -E "Chip area|cells$$" $(BUILD)/cells_$(LANES).rpt | tail -2

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
