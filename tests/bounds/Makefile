# ---------------------------------------------------------------------------
# Makefile  Read-modify-write and broadcast latency bounds
# ---------------------------------------------------------------------------

SHELL  := /bin/bash
ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TEST   := $(ROOT)/tests/bounds
BUILD  := $(ROOT)/build/bounds
PYTHON ?= python3
JOBS   ?= 4
THIS   := $(lastword $(MAKEFILE_LIST))

RMW_LIMIT   ?= 7
BCAST_LIMIT ?= 4

RTL       := $(wildcard $(ROOT)/rtl/*.sv)
MODELS    := $(wildcard $(ROOT)/tests/models/*.sv)
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
             --build-jobs $(JOBS) -O2

# Every trace of the tile test, at its stall share and seed
TILE_CASES := small:0,5 directed:0,7 partial:3 curvature:2 zero_gradient:1 nan_drops:6 workload:0
TRACES     := small_tile0 small_tile5 directed_tile0 directed_tile7 partial_tile3 curvature_tile2 \
              zero_gradient_tile1 nan_drops_tile6 workload_tile0
TILE_STALL := 20

# Bench runs with the plusargs of design.json
TOP_RUNS   := $(shell $(PYTHON) -c 'import json, re; print(" ".join(re.search(r"\+test=(\w+)", p).group(1) for p in json.load(open("$(ROOT)/design.json"))["bench"]["plusargs"]))')
PERIOD_NS  := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(ROOT)/design.json"))["clocks"][0]["period_ns"])')
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["bench"]["files"]))')
plusargs = $$($(PYTHON) -c 'import json; print([p for p in json.load(open("$(ROOT)/design.json"))["bench"]["plusargs"] if p.split()[0] == "+test=$(1)"][0])')

TILE_BENCH := $(BUILD)/tile/solver_tile_tb
TOP_BENCH  := $(BUILD)/top/solver_top_tb

.PHONY: bounds rmw bcast selftest clean

bounds:
	$(MAKE) -f $(THIS) -j1 $(TILE_BENCH) $(TOP_BENCH)
	$(MAKE) -f $(THIS) -j$(JOBS) -k rmw bcast

# ---------------------------------------------------------------------------
# Binaries
# ---------------------------------------------------------------------------

$(TILE_BENCH): $(RTL) $(MODELS) $(ROOT)/tests/tile/solver_tile_tb.sv $(TEST)/rmw_monitor.sv
	@mkdir -p $(@D)
	$(VERILATOR) --top-module solver_tile_tb -GLANES=2 -Mdir $(@D) -o $(@F) \
	  $(MODELS) $(RTL) $(ROOT)/tests/tile/solver_tile_tb.sv $(TEST)/rmw_monitor.sv > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

$(TOP_BENCH): $(RTL) $(MODELS) $(addprefix $(ROOT)/,$(BENCH_FILES)) $(TEST)/bcast_monitor.sv
	@mkdir -p $(@D)
	$(VERILATOR) --top-module solver_top_tb -Mdir $(@D) -o $(@F) \
	  $(MODELS) $(RTL) $(addprefix $(ROOT)/,$(BENCH_FILES)) $(TEST)/bcast_monitor.sv > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

$(BUILD)/traces/stamp: $(ROOT)/tests/tile/make_trace.py $(wildcard $(ROOT)/model/*.py) \
                       $(wildcard $(ROOT)/tests/cases/*.lin)
	rm -rf $(@D)
	$(PYTHON) $(ROOT)/tests/tile/make_trace.py --out $(@D) $(TILE_CASES) > /dev/null
	touch $@

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# A run's log holds its bound line. The summary fails on a missing line.
$(BUILD)/rmw/%.log: $(TILE_BENCH) $(BUILD)/traces/stamp
	@mkdir -p $(@D)
	-$(TILE_BENCH) +trace=$(BUILD)/traces/$*.hex +tile=$$(echo $* | sed 's/.*_tile//') \
	  +stall=$(TILE_STALL) +seed=1 +rmw_limit=$(RMW_LIMIT) > $@ 2>&1

$(BUILD)/bcast/%.log: $(TOP_BENCH)
	@mkdir -p $(@D)
	-cd $(ROOT) && $(TOP_BENCH) $(call plusargs,$*) +period_ns=$(PERIOD_NS) +bcast_limit=$(BCAST_LIMIT) > $@ 2>&1

rmw: $(addprefix $(BUILD)/rmw/,$(addsuffix .log,$(TRACES)))
	$(PYTHON) $(TEST)/bound_summary.py rmw_cycles $^

bcast: $(addprefix $(BUILD)/bcast/,$(addsuffix .log,$(TOP_RUNS)))
	$(PYTHON) $(TEST)/bound_summary.py bcast_cycles $^

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

# Each monitor must fail its run at a limit of one cycle.
selftest: $(TILE_BENCH) $(TOP_BENCH) $(BUILD)/traces/stamp
	@mkdir -p $(BUILD)/selftest
	@if $(TILE_BENCH) +trace=$(BUILD)/traces/small_tile0.hex +tile=0 +stall=$(TILE_STALL) +seed=1 \
	    +rmw_limit=1 > $(BUILD)/selftest/rmw.log 2>&1; then \
	  echo "selftest: the run passed at rmw limit 1"; exit 1; \
	fi
	@grep "^bound rmw_cycles" $(BUILD)/selftest/rmw.log
	@! $(PYTHON) $(TEST)/bound_summary.py rmw_cycles $(BUILD)/selftest/rmw.log > /dev/null
	@if cd $(ROOT) && $(TOP_BENCH) $(call plusargs,curvature) +period_ns=$(PERIOD_NS) \
	    +bcast_limit=1 > $(BUILD)/selftest/bcast.log 2>&1; then \
	  echo "selftest: the run passed at bcast limit 1"; exit 1; \
	fi
	@grep "^bound bcast_cycles" $(BUILD)/selftest/bcast.log
	@! $(PYTHON) $(TEST)/bound_summary.py bcast_cycles $(BUILD)/selftest/bcast.log > /dev/null
	@echo "selftest: both monitors fail at a limit of one cycle"

clean:
	rm -rf $(BUILD)
