# ---------------------------------------------------------------------------
# Makefile  Build flow for the solver tile and top
# ---------------------------------------------------------------------------

SHELL         := /bin/bash
THREADS       ?= 4
BUILD         ?= build
FLOW_HOME     ?= /opt/orfs/flow
PYTHON        ?= python3
PYTHON_EXE    ?= $(PYTHON)
YOSYS         ?= yosys
OPENROAD      ?= openroad -exit -no_init -threads $(THREADS)
SIGNOFF       ?= signoff

TILE          := $(BUILD)/solver_tile
TOP           := $(BUILD)/solver_top
PERIOD_PS     := 1176

export FLOW_HOME THREADS

json_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
TILE_RTL      ?= $(call json_files,designs/solver_tile.json)
TOP_RTL       ?= $(call json_files,design.json)

COMMON_FLOW   := flow/platform.tcl flow/setup.tcl flow/rules.tcl
TILE_SDC      := constraints/solver_tile.sdc constraints/solver_tile_func.sdc constraints/solver_tile_shift.sdc
TOP_SDC       := constraints/solver_top.sdc constraints/solver_top_func.sdc constraints/solver_top_shift.sdc

.PHONY: all synth-tile floorplan-tile scan-tile global-tile place-tile abstract-tile \
        synth-top floorplan-top place-top ci-flow ci-checks-tile check-floorplan \
        check-floorplan-top check-floorplan-selftest images images-routed clean-tile clean-top FORCE
.PHONY: signoff
.PHONY: cts-tile groute-tile route-tile eco-tile final-tile cts-top groute-top route-top final-top
.PHONY: stitch-tile stitch-top stitch-selftest scan-sim-tile scan-sim-top scan-sim-selftest scan-sim-routed \
        reset-xcheck-tile reset-xcheck-top reset-xcheck-selftest

all: place-tile place-top

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage reruns when the checksum of its inputs and settings changes, not
# when a file's date does. The stamp is rewritten only on a change.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp changed: $@"; fi
endef

$(BUILD):
	mkdir -p $(BUILD)

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS    := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The layer file names its LEFs relative to the DEF's folder, so it is
# written beside the DEF. The SRAMs have no layout and stay empty cells.
define gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(CELL_LEFS) $(3) --reference-dir $(2) \
	  > $(2)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/final.def \
	  -rd in_files="$(4)" -rd seal_file="" -rd out_file=$(basename $@).part.gds -rd tech_file=$(2)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(2)/logs/gds.log 2>&1 \
	  || { tail -20 $(2)/logs/gds.log; exit 1; }
	@if grep -q "WARNING.*LEF Cell" $(2)/logs/gds.log; then grep "LEF Cell" $(2)/logs/gds.log | head; fi
	mv $(basename $@).part.gds $@
endef

# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------

TILE_OUTLINE  ?= 165.0 161.0
TILE_SETTINGS := PERIOD_PS=$(PERIOD_PS) TILE_OUTLINE="$(TILE_OUTLINE)" SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M5-M6 PLACE_DENSITY=0.66 \
                 REPAIR_SLEW_MARGIN=20 REPAIR_CAP_MARGIN=10 \
                 DROUTE_END_ITER=25
TILE_ENV      := DESIGN=solver_tile OUT_DIR=$(TILE) BUILD_DIR=$(BUILD) $(TILE_SETTINGS) \
                 SDC_FILES=constraints/solver_tile_func.sdc

# The synthesis stamps hash the RTL files that the design's JSON lists and
# the list itself, not the JSON, which also holds the bench's file list:
# a change to the bench alone then leaves the synthesized netlist standing.
$(TILE)/synth.stamp: flow/synth.tcl flow/platform.tcl flow/abc_speed.script $(TILE_RTL) FORCE | $(BUILD)
	$(call stamp,$(TILE_RTL) $(TILE_SETTINGS))
$(TILE)/synth.v: $(TILE)/synth.stamp
	@mkdir -p $(TILE)/logs
	$(TILE_ENV) RTL_FILES="$(TILE_RTL)" $(YOSYS) -c flow/synth.tcl > $(TILE)/logs/synth.log 2>&1 \
	  || { tail -20 $(TILE)/logs/synth.log; exit 1; }
	@grep -A1 "Chip area" $(TILE)/synth_stat.txt | head -2

$(TILE)/floorplan.stamp: $(COMMON_FLOW) flow/floorplan_tile.tcl flow/pdn_tile.tcl $(TILE)/synth.v FORCE
	$(call stamp,$(TILE_SETTINGS))
$(TILE)/floorplan.odb: $(TILE)/floorplan.stamp
	$(TILE_ENV) NETLIST=$(TILE)/synth.v $(OPENROAD) flow/floorplan_tile.tcl > $(TILE)/logs/floorplan.log 2>&1 \
	  || { tail -20 $(TILE)/logs/floorplan.log; exit 1; }

$(TILE)/scan.stamp: $(COMMON_FLOW) flow/scan.tcl $(TILE)/floorplan.odb FORCE
	$(call stamp,)
$(TILE)/scan.odb: $(TILE)/scan.stamp
	$(TILE_ENV) $(OPENROAD) flow/scan.tcl > $(TILE)/logs/scan.log 2>&1 \
	  || { tail -20 $(TILE)/logs/scan.log; exit 1; }
	@grep "scan flops" $(TILE)/logs/scan.log

$(TILE)/global.stamp: $(COMMON_FLOW) flow/place_global.tcl $(TILE_SDC) $(TILE)/scan.odb FORCE
	$(call stamp,$(TILE_SETTINGS))
$(TILE)/global.odb: $(TILE)/global.stamp
	$(TILE_ENV) $(OPENROAD) flow/place_global.tcl > $(TILE)/logs/global.log 2>&1 \
	  || { tail -20 $(TILE)/logs/global.log; exit 1; }

$(TILE)/placed.stamp: $(COMMON_FLOW) flow/place_detail.tcl $(TILE_SDC) $(TILE)/global.odb FORCE
	$(call stamp,$(TILE_SETTINGS))
$(TILE)/placed.odb: $(TILE)/placed.stamp
	$(TILE_ENV) $(OPENROAD) flow/place_detail.tcl > $(TILE)/logs/placed.log 2>&1 \
	  || { tail -20 $(TILE)/logs/placed.log; exit 1; }
	@grep -E "^worst slack|^tns" $(TILE)/logs/placed.log

# Abstract for the top: one session per corner, so that each view keeps its
# own clock-to-output, and the LEF last
ABSTRACT := $(TILE)/abstract
ABSTRACT_SOURCE ?= final
$(TILE)/abstract.stamp: $(COMMON_FLOW) flow/abstract.tcl $(TILE_SDC) $(TILE)/$(ABSTRACT_SOURCE).odb FORCE
	$(call stamp,$(ABSTRACT_SOURCE))
$(ABSTRACT)/solver_tile.lef: $(TILE)/abstract.stamp
	@mkdir -p $(ABSTRACT)
	for corner in slow typical fast; do \
	  $(TILE_ENV) CORNER=$$corner VIEW_DIR=$(ABSTRACT) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	    $(OPENROAD) flow/abstract.tcl > $(TILE)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(TILE)/logs/abstract_$$corner.log; exit 1; }; \
	done
	$(TILE_ENV) CORNER=lef VIEW_DIR=$(ABSTRACT) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(OPENROAD) flow/abstract.tcl > $(TILE)/logs/abstract_lef.log 2>&1 \
	  || { tail -20 $(TILE)/logs/abstract_lef.log; exit 1; }

# Implementation views of the tile for the top's layout stages, written from
# the tile's global route. Pins, grid and obstructions come from the
# floorplan, so the LEF is the final one; the timing views carry the tree's
# latency on global-route wires. The top's layout can so run while the tile
# is routed in detail. Sign-off, hand-off and the top's GDS read the final
# views above.
IMPL_VIEWS := $(TILE)/abstract_impl
IMPL_VIEW_FILES := $(addprefix $(IMPL_VIEWS)/,solver_tile.lef solver_tile_top.lef solver_tile_slow.lib \
                   solver_tile_fast.lib clock_latency_slow.txt)
$(TILE)/abstract_impl.stamp: $(COMMON_FLOW) flow/abstract.tcl $(TILE_SDC) $(TILE)/groute.odb FORCE
	$(call stamp,groute)
$(IMPL_VIEWS)/solver_tile.lef: $(TILE)/abstract_impl.stamp
	@mkdir -p $(IMPL_VIEWS)
	for corner in slow fast lef; do \
	  $(TILE_ENV) CORNER=$$corner VIEW_DIR=$(IMPL_VIEWS) ABSTRACT_SOURCE=groute \
	    $(OPENROAD) flow/abstract.tcl > $(TILE)/logs/abstract_impl_$$corner.log 2>&1 \
	    || { tail -20 $(TILE)/logs/abstract_impl_$$corner.log; exit 1; }; \
	done
	@cat $(IMPL_VIEWS)/clock_latency_slow.txt
$(filter-out %/solver_tile.lef,$(IMPL_VIEW_FILES)): $(IMPL_VIEWS)/solver_tile.lef
	@test -f $@

# Clock tree, routing and fill from the stitched netlist
$(TILE)/cts.stamp: $(COMMON_FLOW) flow/cts.tcl $(TILE_SDC) $(TILE)/stitched.odb FORCE
	$(call stamp,$(TILE_SETTINGS))
$(TILE)/cts.odb: $(TILE)/cts.stamp
	$(TILE_ENV) $(OPENROAD) flow/cts.tcl > $(TILE)/logs/cts.log 2>&1 \
	  || { tail -20 $(TILE)/logs/cts.log; exit 1; }
	@grep -E "^worst slack|^tns|^failing" $(TILE)/logs/cts.log

$(TILE)/groute.stamp: $(COMMON_FLOW) flow/groute.tcl $(TILE_SDC) $(TILE)/cts.odb FORCE
	$(call stamp,$(TILE_SETTINGS))
$(TILE)/groute.odb: $(TILE)/groute.stamp
	$(TILE_ENV) $(OPENROAD) flow/groute.tcl > $(TILE)/logs/groute.log 2>&1 \
	  || { tail -20 $(TILE)/logs/groute.log; exit 1; }
	@grep -E "^worst slack|^tns|^failing|Total.*overflow|^\[INFO GRT-0096" $(TILE)/logs/groute.log

$(TILE)/route.stamp: $(COMMON_FLOW) flow/route.tcl $(TILE)/groute.odb FORCE
	$(call stamp,$(TILE_SETTINGS))
$(TILE)/route.odb: $(TILE)/route.stamp
	$(TILE_ENV) $(OPENROAD) flow/route.tcl > $(TILE)/logs/route.log 2>&1 \
	  || { tail -20 $(TILE)/logs/route.log; exit 1; }
	@grep -E "violations|DRT-0198" $(TILE)/logs/route.log | tail -3

# Timing ECO on the routed tile: repair on extracted wires, then the
# detailed router routes the changed nets again. Each round runs in a
# session of its own, up to ECO_ROUNDS, and the rounds end at one that
# finds nothing to repair. A later round that fails ends the rounds with
# the database of the round before.
ECO_ROUNDS ?= 3
$(TILE)/eco.stamp: $(COMMON_FLOW) flow/eco.tcl flow/extract.tcl $(TILE_SDC) $(TILE)/route.odb FORCE
	$(call stamp,$(TILE_SETTINGS) ECO_ROUNDS=$(ECO_ROUNDS))
$(TILE)/eco.odb: $(TILE)/eco.stamp
	@input=$(TILE)/route.odb; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  log=$(TILE)/logs/eco_round$$round.log; \
	  echo "eco: round $$round"; \
	  if ! $(TILE_ENV) ECO_INPUT=$$input ECO_ROUND=$$round ECO_ROUNDS=1 ECO_OUTPUT=eco_round$$round \
	    $(OPENROAD) flow/eco.tcl > $$log 2>&1; then \
	    tail -3 $$log; \
	    if [ $$round -eq 1 ]; then exit 1; fi; \
	    echo "eco: round $$round failed, the rounds end with the database of round $$((round - 1))"; \
	    break; \
	  fi; \
	  grep -E "^(routed|after|eco)[ :]" $$log | grep -v "guided by hand over"; \
	  input=$(TILE)/eco_round$$round.odb; \
	  if grep -qE "nothing to repair|since nets were guided by hand" $$log; then break; fi; \
	done; \
	cp $$input $(TILE)/eco.odb.part && mv $(TILE)/eco.odb.part $(TILE)/eco.odb

$(TILE)/final.stamp: $(COMMON_FLOW) flow/final.tcl $(TILE)/eco.odb FORCE
	$(call stamp,$(TILE_SETTINGS))
$(TILE)/final.odb: $(TILE)/final.stamp
	$(TILE_ENV) FINAL_SOURCE=eco $(OPENROAD) flow/final.tcl > $(TILE)/logs/final.log 2>&1 \
	  || { tail -20 $(TILE)/logs/final.log; exit 1; }
	@grep -E "^worst slack|^tns|^failing" $(TILE)/logs/final.log

$(TILE)/final.gds: $(TILE)/final.odb
	$(call gds,solver_tile,$(TILE),$(SRAM_LEFS),$(CELL_GDS))

cts-tile:       $(TILE)/cts.odb
eco-tile:       $(TILE)/eco.odb
groute-tile:    $(TILE)/groute.odb
route-tile:     $(TILE)/route.odb
final-tile:     $(TILE)/final.gds

synth-tile:     $(TILE)/synth.v
floorplan-tile: $(TILE)/floorplan.odb
scan-tile:      $(TILE)/scan.odb
global-tile:    $(TILE)/global.odb
place-tile:     $(TILE)/placed.odb
abstract-tile:  $(ABSTRACT)/solver_tile.lef

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

TOP_SETTINGS := PERIOD_PS=$(PERIOD_PS) SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M6-M7 PLACE_DENSITY=0.40 PLACE_ROUTABILITY=0 DPL_MAX_DISPLACEMENT="1500 700" \
                GROUTE_ADJUSTMENTS="M6-M7 0.0" SKIP_SETUP_REPAIR=1 GROUTE_ITERATIONS=10 GROUTE_CLOCK_NDR=0 \
                SKIP_GROUTE_REPAIR=1 DROUTE_END_ITER=1
TOP_VIEWS    := BLOCK_LEFS=$(IMPL_VIEWS)/solver_tile_top.lef BLOCK_OBS_LEF=$(IMPL_VIEWS)/solver_tile.lef BLOCK_LIB_SLOW=$(IMPL_VIEWS)/solver_tile_slow.lib \
                BLOCK_LIB_FAST=$(IMPL_VIEWS)/solver_tile_fast.lib BLOCK_LATENCY=$(IMPL_VIEWS)/clock_latency_slow.txt
TOP_ENV      := DESIGN=solver_top OUT_DIR=$(TOP) BUILD_DIR=$(BUILD) $(TOP_SETTINGS) $(TOP_VIEWS) \
                SDC_FILES=constraints/solver_top_func.sdc

# The tile stands as a black box with the ports of its RTL
$(TOP)/synth.stamp: flow/synth.tcl flow/platform.tcl flow/abc_speed.script $(TOP_RTL) FORCE | $(BUILD)
	$(call stamp,$(TOP_RTL) $(TOP_SETTINGS))
$(TOP)/synth.v: $(TOP)/synth.stamp
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) BLACK_BOXES=solver_tile RTL_FILES="$(TOP_RTL)" $(YOSYS) -c flow/synth.tcl > $(TOP)/logs/synth.log 2>&1 \
	  || { tail -20 $(TOP)/logs/synth.log; exit 1; }
	@grep -A1 "Chip area" $(TOP)/synth_stat.txt | head -2

$(TOP)/floorplan.stamp: $(COMMON_FLOW) flow/floorplan_top.tcl flow/pdn_top.tcl $(TOP)/synth.v \
                        $(IMPL_VIEW_FILES) FORCE
	$(call stamp,$(TOP_SETTINGS))
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(TOP_ENV) NETLIST=$(TOP)/synth.v $(OPENROAD) flow/floorplan_top.tcl > $(TOP)/logs/floorplan.log 2>&1 \
	  || { tail -20 $(TOP)/logs/floorplan.log; exit 1; }

$(TOP)/scan.stamp: $(COMMON_FLOW) flow/scan.tcl $(TOP)/floorplan.odb FORCE
	$(call stamp,)
$(TOP)/scan.odb: $(TOP)/scan.stamp
	$(TOP_ENV) $(OPENROAD) flow/scan.tcl > $(TOP)/logs/scan.log 2>&1 \
	  || { tail -20 $(TOP)/logs/scan.log; exit 1; }
	@grep "scan flops" $(TOP)/logs/scan.log

$(TOP)/global.stamp: $(COMMON_FLOW) flow/place_global.tcl $(TOP_SDC) $(TOP)/scan.odb $(IMPL_VIEW_FILES) FORCE
	$(call stamp,$(TOP_SETTINGS))
$(TOP)/global.odb: $(TOP)/global.stamp
	$(TOP_ENV) $(OPENROAD) flow/place_global.tcl > $(TOP)/logs/global.log 2>&1 \
	  || { tail -20 $(TOP)/logs/global.log; exit 1; }

$(TOP)/placed.stamp: $(COMMON_FLOW) flow/place_detail.tcl $(TOP_SDC) $(TOP)/global.odb $(IMPL_VIEW_FILES) FORCE
	$(call stamp,$(TOP_SETTINGS))
$(TOP)/placed.odb: $(TOP)/placed.stamp
	$(TOP_ENV) $(OPENROAD) flow/place_detail.tcl > $(TOP)/logs/placed.log 2>&1 \
	  || { tail -20 $(TOP)/logs/placed.log; exit 1; }
	@grep -E "^worst slack|^tns" $(TOP)/logs/placed.log

$(TOP)/cts.stamp: $(COMMON_FLOW) flow/cts.tcl $(TOP_SDC) $(TOP)/stitched.odb $(IMPL_VIEW_FILES) FORCE
	$(call stamp,$(TOP_SETTINGS))
$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(TOP_ENV) $(OPENROAD) flow/cts.tcl > $(TOP)/logs/cts.log 2>&1 \
	  || { tail -20 $(TOP)/logs/cts.log; exit 1; }
	@grep -E "^balance|^worst slack|^tns|^failing" $(TOP)/logs/cts.log

$(TOP)/groute.stamp: $(COMMON_FLOW) flow/groute.tcl $(TOP_SDC) $(TOP)/cts.odb $(IMPL_VIEW_FILES) FORCE
	$(call stamp,$(TOP_SETTINGS))
$(TOP)/groute.odb: $(TOP)/groute.stamp
	$(TOP_ENV) $(OPENROAD) flow/groute.tcl > $(TOP)/logs/groute.log 2>&1 \
	  || { tail -20 $(TOP)/logs/groute.log; exit 1; }
	@grep -E "^worst slack|^tns|^failing|Total.*overflow" $(TOP)/logs/groute.log

$(TOP)/route.stamp: $(COMMON_FLOW) flow/route.tcl $(TOP)/groute.odb FORCE
	$(call stamp,$(TOP_SETTINGS))
$(TOP)/route.odb: $(TOP)/route.stamp
	$(TOP_ENV) $(OPENROAD) flow/route.tcl > $(TOP)/logs/route.log 2>&1 \
	  || { tail -20 $(TOP)/logs/route.log; exit 1; }
	@grep -E "violations|DRT-0198" $(TOP)/logs/route.log | tail -3

$(TOP)/final.stamp: $(COMMON_FLOW) flow/final.tcl $(TOP)/route.odb $(IMPL_VIEW_FILES) FORCE
	$(call stamp,$(TOP_SETTINGS))
$(TOP)/final.odb: $(TOP)/final.stamp
	$(TOP_ENV) $(OPENROAD) flow/final.tcl > $(TOP)/logs/final.log 2>&1 \
	  || { tail -20 $(TOP)/logs/final.log; exit 1; }
	@grep -E "^worst slack|^tns|^failing" $(TOP)/logs/final.log

$(TOP)/final.gds: $(TOP)/final.odb $(TILE)/final.gds
	$(call gds,solver_top,$(TOP),$(SRAM_LEFS) $(ABSTRACT)/solver_tile.lef,$(CELL_GDS) $(TILE)/final.gds)

cts-top:       $(TOP)/cts.odb
groute-top:    $(TOP)/groute.odb
route-top:     $(TOP)/route.odb
final-top:     $(TOP)/final.gds

synth-top:     $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
place-top:     $(TOP)/placed.odb

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

SCAN := $(BUILD)/scan

# Chains are stitched by location on the placed netlist
$(TILE)/stitched.stamp: $(COMMON_FLOW) flow/scan_stitch.tcl $(TILE)/placed.odb FORCE
	$(call stamp,)
$(TILE)/stitched.odb: $(TILE)/stitched.stamp
	$(TILE_ENV) $(OPENROAD) flow/scan_stitch.tcl > $(TILE)/logs/stitch.log 2>&1 \
	  || { grep FAIL $(TILE)/logs/stitch.log | head -20; tail -5 $(TILE)/logs/stitch.log; exit 1; }
	@grep "^chains" $(TILE)/logs/stitch.log

$(TOP)/stitched.stamp: $(COMMON_FLOW) flow/scan_stitch.tcl $(TOP)/placed.odb FORCE
	$(call stamp,)
$(TOP)/stitched.odb: $(TOP)/stitched.stamp
	$(TOP_ENV) $(OPENROAD) flow/scan_stitch.tcl > $(TOP)/logs/stitch.log 2>&1 \
	  || { grep FAIL $(TOP)/logs/stitch.log | head -20; tail -5 $(TOP)/logs/stitch.log; exit 1; }
	@grep "^chains" $(TOP)/logs/stitch.log

stitch-tile: $(TILE)/stitched.odb
stitch-top:  $(TOP)/stitched.odb

# The stitch must refuse the tile's unplaced scan netlist
stitch-selftest: $(TILE)/scan.odb
	@mkdir -p $(SCAN)/stitch_selftest
	@if $(TILE_ENV) OUT_DIR=$(SCAN)/stitch_selftest STITCH_ODB=$(TILE)/scan.odb \
	    $(OPENROAD) flow/scan_stitch.tcl > $(SCAN)/stitch_selftest/stitch.log 2>&1; then \
	  echo "scan_stitch passed an unplaced netlist"; exit 1; \
	elif grep -q "^FAIL scan flop not placed" $(SCAN)/stitch_selftest/stitch.log; then \
	  grep -m 3 "^FAIL scan flop not placed" $(SCAN)/stitch_selftest/stitch.log; \
	  echo "scan_stitch failed the unplaced netlist, as it must"; \
	else \
	  tail -5 $(SCAN)/stitch_selftest/stitch.log; echo "scan_stitch failed for another reason"; exit 1; \
	fi

# Shift simulation of the stitched netlists. The tile takes about 8 minutes.
scan-sim-tile: $(TILE)/stitched.odb
	$(PYTHON) scripts/scan_shift_sim.py --level solver_tile --netlist $(TILE)/stitched.v \
	  --chains $(TILE)/scan_chains.txt --work $(SCAN)/shift_tile

scan-sim-top: $(TOP)/stitched.odb $(TILE)/stitched.odb
	$(PYTHON) scripts/scan_shift_sim.py --level solver_top --netlist $(TOP)/stitched.v \
	  --chains $(TOP)/scan_chains.txt --tile-netlist $(TILE)/stitched.v \
	  --tile-chains $(TILE)/scan_chains.txt --tile-stand-in --work $(SCAN)/shift_top

# Shift simulation of the routed netlists, read by the recipe so that it
# starts no layout stage
scan-sim-routed:
	@for file in $(TILE)/final.v $(TOP)/final.v; do \
	  test -f $$file || { echo "FAIL  input          no file $$file"; exit 1; }; \
	done
	$(PYTHON) scripts/scan_shift_sim.py --level solver_tile --netlist $(TILE)/final.v \
	  --chains $(TILE)/scan_chains.txt --work $(SCAN)/shift_tile_routed
	$(PYTHON) scripts/scan_shift_sim.py --level solver_top --netlist $(TOP)/final.v \
	  --chains $(TOP)/scan_chains.txt --tile-netlist $(TILE)/final.v \
	  --tile-chains $(TILE)/scan_chains.txt --tile-stand-in --work $(SCAN)/shift_top_routed

# A broken chain must be found
scan-sim-selftest: $(TILE)/stitched.odb
	@mkdir -p $(SCAN)/shift_selftest
	@if $(PYTHON) scripts/scan_shift_sim.py --level solver_tile --netlist $(TILE)/stitched.v \
	    --chains $(TILE)/scan_chains.txt --work $(SCAN)/shift_selftest --break-chain 1 \
	    > $(SCAN)/shift_selftest/selftest.log 2>&1; then \
	  echo "scan_shift_sim passed a broken chain"; exit 1; \
	elif grep -q "^FAIL chain 1:" $(SCAN)/shift_selftest/selftest.log; then \
	  grep -m 1 "^FAIL chain 1:" $(SCAN)/shift_selftest/selftest.log; \
	  echo "scan_shift_sim failed the broken chain, as it must"; \
	else \
	  tail -5 $(SCAN)/shift_selftest/selftest.log; echo "scan_shift_sim failed for another reason"; exit 1; \
	fi

# Every control output must be known a bounded time after reset
reset-xcheck-tile: $(TILE)/synth.v
	$(PYTHON) scripts/reset_xcheck.py --level solver_tile --netlist $(TILE)/synth.v --work $(SCAN)/reset_tile

reset-xcheck-top: $(TOP)/synth.v $(TILE)/synth.v
	$(PYTHON) scripts/reset_xcheck.py --level solver_top --netlist $(TOP)/synth.v \
	  --tile-netlist $(TILE)/synth.v --work $(SCAN)/reset_top

# With the reset cut, the check must fail
reset-xcheck-selftest: $(TILE)/synth.v
	@mkdir -p $(SCAN)/reset_selftest
	@if $(PYTHON) scripts/reset_xcheck.py --level solver_tile --netlist $(TILE)/synth.v \
	    --work $(SCAN)/reset_selftest --remove-reset > $(SCAN)/reset_selftest/xcheck.log 2>&1; then \
	  echo "reset_xcheck passed a tile without reset"; exit 1; \
	elif grep -q "^FAIL result_valid" $(SCAN)/reset_selftest/xcheck.log; then \
	  grep -m 1 "^FAIL result_valid" $(SCAN)/reset_selftest/xcheck.log; \
	  echo "reset_xcheck failed the tile without reset, as it must"; \
	else \
	  tail -5 $(SCAN)/reset_selftest/xcheck.log; echo "reset_xcheck failed for another reason"; exit 1; \
	fi

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Constraints, macros and supplies of the globally placed tile
ci-checks-tile: $(TILE)/global.odb
	$(TILE_ENV) ODB=$(TILE)/global.odb $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(TILE)/logs/ci_checks.log; \
	  exit $${PIPESTATUS[0]}

check-floorplan: $(TILE)/global.odb
	$(TILE_ENV) LEVEL=solver_tile ODB=$(TILE)/global.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/placed.odb
	$(TOP_ENV) LEVEL=solver_top ODB=$(TOP)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a tile with a macro turned R90 and a pin moved to
# the north edge
check-floorplan-selftest: $(TILE)/global.odb
	@mkdir -p $(BUILD)/selftest
	ODB=$(TILE)/global.odb OUT=$(BUILD)/selftest/damaged.odb $(OPENROAD) scripts/damage_floorplan.tcl \
	  > $(BUILD)/selftest/damage.log 2>&1 || { tail -5 $(BUILD)/selftest/damage.log; exit 1; }
	@if $(TILE_ENV) LEVEL=solver_tile ODB=$(BUILD)/selftest/damaged.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/selftest/check.log 2>&1; then \
	  echo "check_floorplan passed a damaged floorplan"; exit 1; \
	else \
	  grep FAIL $(BUILD)/selftest/check.log; echo "check_floorplan failed the damaged floorplan, as it must"; \
	fi


# The tile's synthesis and the top's run side by side
ci-flow:
	$(MAKE) -j2 $(TILE)/global.odb $(TOP)/synth.v
	$(MAKE) ci-checks-tile
	$(SIGNOFF) run signoff/solver_tile.toml --early $(TILE)/global.odb
	$(SIGNOFF) run signoff/solver_top.toml --early $(TOP)/synth.v
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-selftest

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Both levels to GDS, then the sign-off runs, tile first, since the top's
# run reads the tile's. A failing run does not stop the other checks.
# The own checks follow: layout rules, M1 to M3 spacing on each level's
# final GDS (the top's holds the tile's), flat timing on sign-off's
# netlists and SPEF, IR sum and the shift simulation of the routed netlists.
signoff: $(TILE)/final.gds $(ABSTRACT)/solver_tile.lef $(TOP)/final.gds
	@status=0; \
	$(SIGNOFF) run signoff/solver_tile.toml || status=1; \
	$(SIGNOFF) run signoff/solver_top.toml || status=1; \
	$(MAKE) check-layout-tile || status=1; \
	$(MAKE) check-layout-top || status=1; \
	$(MAKE) check-spacing-tile || status=1; \
	$(MAKE) check-spacing-top || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) ir-sum || status=1; \
	$(MAKE) scan-sim-routed || status=1; \
	exit $$status

# Own layout, flat timing and IR drop checks
include flow/checks.mk

# Hand-off views and their read-back
include flow/handoff.mk

# ---------------------------------------------------------------------------
# Pictures and housekeeping
# ---------------------------------------------------------------------------

images: $(TILE)/placed.odb
	OUT_DIR=$(TILE) ODB=$(TILE)/placed.odb PNG=runs/solver_tile_place.png PYTHON_EXE=$(PYTHON) \
	  $(OPENROAD) flow/image.tcl
	@if [ -f $(TOP)/placed.odb ]; then \
	  OUT_DIR=$(TOP) ODB=$(TOP)/placed.odb PNG=runs/solver_top_place.png PYTHON_EXE=$(PYTHON) \
	    $(OPENROAD) flow/image.tcl; \
	fi

# Routed pictures from the GDS of each level that has one
LYP := $(PLATFORM_DIR)/KLayout/asap7.lyp
images-routed:
	@test -f $(TILE)/final.gds || { echo "FAIL  input          no file $(TILE)/final.gds"; exit 1; }
	$(PYTHON_EXE) flow/gds_image.py --gds $(TILE)/final.gds --layers $(LYP) --png runs/solver_tile_route.png --width 1200
	@if [ -f $(TOP)/final.gds ]; then \
	  $(PYTHON_EXE) flow/gds_image.py --gds $(TOP)/final.gds --layers $(LYP) --png runs/solver_top_route.png \
	    --width 1600 --show 40/0,50/0,60/0,70/0; \
	fi

clean-tile:
	rm -rf $(TILE)
clean-top:
	rm -rf $(TOP)

FORCE:
