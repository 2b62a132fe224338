# ---------------------------------------------------------------------------
# checks.mk  Own layout, flat timing and IR drop checks
# ---------------------------------------------------------------------------

CHECKS         := $(BUILD)/checks
STA            ?= sta
SIGNOFF_OUT    ?= $(BUILD)/signoff
TILE_LAYOUT    ?= $(TILE)/eco.odb
TOP_LAYOUT     ?= $(TOP)/route.odb
FLAT_CORNERS   := SS FF
PLACEMENT_ONLY ?=

CHECK_TARGETS  := check-layout-tile check-layout-top check-layout-selftest check-layout-selftest-top flat-netlists \
                  flat-timing flat-timing-selftest ir-sum ir-sum-selftest \
                  check-spacing-tile check-spacing-top check-spacing-selftest

.PHONY: $(CHECK_TARGETS)

# The checks share the machine with place-and-route runs
$(CHECK_TARGETS): override THREADS = 2

# Inputs are tested in the recipes and never made prerequisites, so that no
# check can start a place-and-route stage through the content stamps
define need_file
	@test -f $(1) || { echo "FAIL  input          no file $(1)"; exit 1; }
endef

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

check-layout-tile:
	$(call need_file,$(TILE_LAYOUT))
	@mkdir -p $(CHECKS)
	$(TILE_ENV) OUT_DIR=$(CHECKS) CHECK_DIR=$(CHECKS) LEVEL=solver_tile ODB=$(TILE_LAYOUT) \
	  $(OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(CHECKS)/layout_tile.log; exit $${PIPESTATUS[0]}

check-layout-top:
	$(call need_file,$(TOP_LAYOUT))
	@mkdir -p $(CHECKS)
	$(TOP_ENV) OUT_DIR=$(CHECKS) CHECK_DIR=$(CHECKS) LEVEL=solver_top ODB=$(TOP_LAYOUT) \
	  $(OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(CHECKS)/layout_top.log; exit $${PIPESTATUS[0]}

# A damaged copy must fail on each rule that was broken, and on skew with its
# limit tightened to 1 ps. The routed database is used once it exists, so
# that the wire rules are damaged too. Arguments: level, database, the
# level's environment, output folder.
define layout_selftest
	$(call need_file,$(2))
	@mkdir -p $(4)
	LEVEL=$(1) ODB=$(2) OUT=$(4)/damaged.odb \
	  $(OPENROAD) scripts/damage_layout.tcl > $(4)/damage.log 2>&1 \
	  || { tail -5 $(4)/damage.log; exit 1; }
	@grep "^damaged" $(4)/damage.log
	@if $(3) OUT_DIR=$(CHECKS) CHECK_DIR=$(4) LEVEL=$(1) \
	    ODB=$(4)/damaged.odb LIMITS="skew_ps 1" \
	    $(OPENROAD) scripts/check_layout.tcl > $(4)/check.log 2>&1; then \
	  echo "check_layout passed a damaged layout"; exit 1; \
	fi; \
	if ! grep -q "^check_layout $(1): [0-9]* failed" $(4)/check.log; then \
	  tail -5 $(4)/check.log; echo "check_layout failed for another reason"; exit 1; \
	fi; \
	for item in $$(sed -n 's/^damaged \([a-z-]*\):.*/\1/p' $(4)/damage.log) skew; do \
	  grep -m 1 "^FAIL  $$item " $(4)/check.log \
	    || { echo "check_layout missed the damaged $$item"; exit 1; }; \
	done; \
	echo "check_layout failed the damaged layout, as it must"
endef

SELFTEST_LAYOUT ?= $(if $(wildcard $(TILE)/route.odb),$(TILE)/route.odb,$(TILE)/placed.odb)

check-layout-selftest:
	$(call layout_selftest,solver_tile,$(SELFTEST_LAYOUT),$(TILE_ENV),$(CHECKS)/layout_selftest)

# The top's copy also has a tile supply finger moved onto a reserved M7
# track in the tile master
TOP_SELFTEST_LAYOUT ?= $(firstword $(wildcard $(TOP)/route.odb $(TOP)/groute.odb $(TOP)/placed.odb) $(TOP)/placed.odb)

check-layout-selftest-top:
	$(call layout_selftest,solver_top,$(TOP_SELFTEST_LAYOUT),$(TOP_ENV),$(CHECKS)/layout_selftest_top)
	@grep -q "^damaged reserved-macros" $(CHECKS)/layout_selftest_top/damage.log \
	  || { echo "no tile shape was moved"; exit 1; }

# ---------------------------------------------------------------------------
# Metal spacing
# ---------------------------------------------------------------------------

# M1 to M3 gaps at edges of any length over each level's whole GDS, which
# the kit's deck and sign-off's windows do not cover (scripts/metal_spacing.py).
# The top's GDS holds the tiles' GDS, so its run covers both levels.
SPACING_THREADS ?= 4
SPACING := $(PYTHON_EXE) scripts/metal_spacing.py --threads $(SPACING_THREADS)

define spacing_check
	$(call need_file,$(2))
	@mkdir -p $(CHECKS)
	$(SPACING) --gds $(2) --report $(CHECKS)/spacing_$(1).txt 2>&1 | tee $(CHECKS)/spacing_$(1).log; \
	  exit $${PIPESTATUS[0]}
endef

check-spacing-tile:
	$(call spacing_check,tile,$(TILE)/final.gds)

check-spacing-top:
	$(call spacing_check,top,$(TOP)/final.gds)

# A drawn layout with gaps at the minimum and below it, at long and short
# edges and corners, must fail on exactly the gaps below
check-spacing-selftest:
	@mkdir -p $(CHECKS)/spacing_selftest
	$(SPACING) --selftest $(CHECKS)/spacing_selftest

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

# Netlists of the placed levels, for work before the sign-off runs exist
flat-netlists:
	@mkdir -p $(CHECKS)
	@for level in solver_tile solver_top; do \
	  test -f $(BUILD)/$$level/placed.odb || { echo "FAIL  input          no file $(BUILD)/$$level/placed.odb"; exit 1; }; \
	  printf 'read_db %s\nwrite_verilog %s\n' $(BUILD)/$$level/placed.odb $(CHECKS)/$${level}_placed.v \
	    > $(CHECKS)/write_$$level.tcl; \
	  $(OPENROAD) $(CHECKS)/write_$$level.tcl > $(CHECKS)/write_$$level.log 2>&1 \
	    || { tail -5 $(CHECKS)/write_$$level.log; exit 1; }; \
	  echo "wrote $(CHECKS)/$${level}_placed.v"; \
	done

# Flat timing reads what sign-off timed: the netlist that each level's run
# exported from the flow's final database, and its SPEF of each corner. The
# flow's own final.v also holds the fill and tap cells, and its final.spef
# is the same extraction. Each file is passed to the script by name, so a
# netlist or SPEF given on make's command line cannot replace sign-off's.
# The SPEF names hold the shell's corner, which each recipe sets.
FLAT_LEVELS   := solver_tile solver_top
flat_netlist   = $(SIGNOFF_OUT)/$(1)/layout/final.v
flat_spef      = $(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef
FLAT_FILES    := $(foreach level,$(FLAT_LEVELS),$(BUILD)/$(level)/final.odb $(SIGNOFF_OUT)/$(level)/layout/final.odb \
                   $(call flat_netlist,$(level)) $(foreach corner,$(FLAT_CORNERS),$(call flat_spef,$(level),$(corner))))

ifeq ($(PLACEMENT_ONLY),1)
FLAT_INPUTS   := SIGNOFF_DIR=$(SIGNOFF_OUT) TOP_NETLIST=$(CHECKS)/solver_top_placed.v \
                 TILE_NETLIST=$(CHECKS)/solver_tile_placed.v
FLAT_ENV      := $(FLAT_INPUTS) PLACEMENT_ONLY=1
FLAT_NETLISTS := flat-netlists
FLAT_SOURCES  :=
else
FLAT_INPUTS   := SIGNOFF_DIR=$(SIGNOFF_OUT) \
                 TOP_NETLIST=$(call flat_netlist,solver_top) TILE_NETLIST=$(call flat_netlist,solver_tile) \
                 TOP_SPEF=$(call flat_spef,solver_top,$$corner) TILE_SPEF=$(call flat_spef,solver_tile,$$corner)
FLAT_ENV      := $(FLAT_INPUTS) PLACEMENT_ONLY=0
FLAT_NETLISTS :=
FLAT_SOURCES  := flat-sources
endif
FLAT_STA = $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl

# Sign-off's files of both levels, and its layout copy equal to the flow's
# final database, so that its netlists and SPEF are of the layout in build
.PHONY: flat-sources
flat-sources:
	@status=0; \
	for file in $(FLAT_FILES); do \
	  test -f $$file || { echo "FAIL  input          no file $$file"; status=1; }; \
	done; \
	for level in $(FLAT_LEVELS); do \
	  test -f $(SIGNOFF_OUT)/$$level/layout/final.odb -a -f $(BUILD)/$$level/final.odb || continue; \
	  cmp -s $(SIGNOFF_OUT)/$$level/layout/final.odb $(BUILD)/$$level/final.odb \
	    || { echo "FAIL  input          $(SIGNOFF_OUT)/$$level is not the sign-off of $(BUILD)/$$level/final.odb"; status=1; }; \
	done; \
	exit $$status

# One session per corner
flat-timing: $(FLAT_NETLISTS) $(FLAT_SOURCES)
	@mkdir -p $(CHECKS)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  $(FLAT_ENV) CORNER=$$corner $(FLAT_STA) > $(CHECKS)/flat_$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|NOTE)  |^      \S+ earliest |^flat_timing " $(CHECKS)/flat_$$corner.log \
	    || { tail -5 $(CHECKS)/flat_$$corner.log; status=1; }; \
	done; \
	exit $$status

# The slow corner must fail with a missing tile SPEF, and with limits that
# no layout meets: a setup slack of one period and no skew at all
FLAT_SELFTEST := $(CHECKS)/flat_selftest

flat-timing-selftest: $(FLAT_NETLISTS)
	@mkdir -p $(FLAT_SELFTEST)
	@corner=SS; \
	if $(FLAT_INPUTS) PLACEMENT_ONLY=0 TILE_SPEF=$(FLAT_SELFTEST)/missing.spef CORNER=SS \
	    $(FLAT_STA) > $(FLAT_SELFTEST)/missing.log 2>&1; then \
	  echo "flat_timing passed without a tile SPEF"; exit 1; \
	fi; \
	grep "^FAIL  parasitics" $(FLAT_SELFTEST)/missing.log \
	  || { tail -5 $(FLAT_SELFTEST)/missing.log; echo "flat_timing failed for another reason"; exit 1; }
	@corner=SS; \
	if $(FLAT_ENV) CORNER=SS LIMITS="setup_ps 1176 skew_ps 0" \
	    $(FLAT_STA) > $(FLAT_SELFTEST)/tight.log 2>&1; then \
	  echo "flat_timing passed with limits no layout meets"; exit 1; \
	fi; \
	if ! grep -q "^flat_timing SS: .*[0-9]* failed" $(FLAT_SELFTEST)/tight.log; then \
	  tail -5 $(FLAT_SELFTEST)/tight.log; echo "flat_timing failed for another reason"; exit 1; \
	fi; \
	for item in setup skew; do \
	  grep -m 1 "^FAIL  $$item " $(FLAT_SELFTEST)/tight.log \
	    || { echo "flat_timing missed the tightened $$item limit"; exit 1; }; \
	done; \
	echo "flat_timing failed the missing SPEF and the tightened limits, as it must"

# ---------------------------------------------------------------------------
# IR drop
# ---------------------------------------------------------------------------

ir-sum:
	$(PYTHON) scripts/ir_sum.py --tile $(SIGNOFF_OUT)/solver_tile --top $(SIGNOFF_OUT)/solver_top

# A copy with the tile's power drops raised by 2% of the supply and the
# top's ground file removed must fail on both rails
ir-sum-selftest:
	@mkdir -p $(CHECKS)/ir_selftest
	@if $(PYTHON) scripts/ir_sum.py --tile $(SIGNOFF_OUT)/solver_tile --top $(SIGNOFF_OUT)/solver_top \
	    --damage $(CHECKS)/ir_selftest > $(CHECKS)/ir_selftest/ir_sum.log 2>&1; then \
	  echo "ir_sum passed a damaged copy"; exit 1; \
	elif grep -q "^FAIL  ir/VDD .*limit" $(CHECKS)/ir_selftest/ir_sum.log && \
	     grep -q "^FAIL  ir/VSS .*no file" $(CHECKS)/ir_selftest/ir_sum.log; then \
	  grep "^FAIL" $(CHECKS)/ir_selftest/ir_sum.log; \
	  echo "ir_sum failed the damaged copy, as it must"; \
	else \
	  cat $(CHECKS)/ir_selftest/ir_sum.log; echo "ir_sum failed for another reason"; exit 1; \
	fi
