# ---------------------------------------------------------------------------
# handoff.mk  Hand-off views of both levels and their read-back
# ---------------------------------------------------------------------------

HANDOFF          ?= $(BUILD)/handoff
HANDOFF_SIGNOFF  ?= $(BUILD)/signoff
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift
HANDOFF_LEVELS   := solver_tile solver_top

# Folders that hold each level's final.odb and final.gds. A stand-in layout
# is named here, with its sign-off run under HANDOFF_SIGNOFF.
HANDOFF_TILE_DIR ?= $(TILE)
HANDOFF_TOP_DIR  ?= $(TOP)
handoff_dir       = $(if $(filter solver_tile,$(1)),$(HANDOFF_TILE_DIR),$(HANDOFF_TOP_DIR))
HANDOFF_DIR_OF    = case $$level in solver_tile) dir=$(HANDOFF_TILE_DIR);; *) dir=$(HANDOFF_TOP_DIR);; esac

.PHONY: handoff handoff-readback handoff-readback-selftest

# The hand-off shares the machine with place-and-route runs
handoff handoff-readback handoff-readback-selftest: override THREADS = 2

STA         ?= sta
HANDOFF_TCL  = $(OPENROAD) flow/handoff.tcl
HANDOFF_STA  = $(STA) -no_init -no_splash -threads $(THREADS) -exit flow/handoff.tcl

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Inputs are tested in the recipe and never made prerequisites, so that the
# hand-off cannot start a layout stage. The SPEF is sign-off's, which must
# be of the same final database.
HANDOFF_INPUTS  = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_dir,$(level))/final.odb \
                    $(call handoff_dir,$(level))/final.gds $(HANDOFF_SIGNOFF)/$(level)/layout/final.odb \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/$(level)/parasitics/$(corner).spef))

# The tile goes first, since the top's views read its Liberty. The tile's
# LEF is the integration abstract of the flow, whose M6 obstructions leave
# the reserved tracks open for the top; the top's is written as it stands.
handoff:
	@status=0; \
	for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "FAIL  input          no file $$file"; status=1; }; \
	done; \
	exit $$status
	@for level in $(HANDOFF_LEVELS); do \
	  $(HANDOFF_DIR_OF); \
	  cmp -s $(HANDOFF_SIGNOFF)/$$level/layout/final.odb $$dir/final.odb \
	    || { echo "FAIL  input          $(HANDOFF_SIGNOFF)/$$level is not the sign-off of $$dir/final.odb"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF)/logs
	@set -e; \
	for level in $(HANDOFF_LEVELS); do \
	  $(HANDOFF_DIR_OF); \
	  out=$(HANDOFF)/$$level; \
	  log=$(HANDOFF)/logs/$$level; \
	  mkdir -p $$out; \
	  cp $$dir/final.gds $$out/$$level.gds; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_SIGNOFF)/$$level/parasitics/$$corner.spef $$out/$${level}_$$corner.spef; \
	  done; \
	  block=; \
	  if [ $$level = solver_top ]; then block=$(HANDOFF)/solver_tile/solver_tile_; fi; \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "$$level: Liberty $$corner"; \
	    LEVEL=$$level STEP=timing VIEW_DIR=$$out ODB=$$dir/final.odb CORNER=$$corner \
	      SPEF=$$out/$${level}_$$corner.spef BLOCK_LIB=$${block:+$$block$$corner.lib} \
	      $(HANDOFF_TCL) > $${log}_$$corner.log 2>&1 || { tail -5 $${log}_$$corner.log; exit 1; }; \
	  done; \
	  for mode in $(HANDOFF_MODES); do \
	    echo "$$level: SDC $$mode"; \
	    LEVEL=$$level STEP=sdc VIEW_DIR=$$out ODB=$$dir/final.odb MODE=$$mode \
	      SPEF=$$out/$${level}_SS.spef BLOCK_LIB=$${block:+$${block}SS.lib} \
	      $(HANDOFF_TCL) > $${log}_$$mode.log 2>&1 || { tail -5 $${log}_$$mode.log; exit 1; }; \
	  done; \
	  echo "$$level: netlists and LEF"; \
	  LEVEL=$$level STEP=netlist VIEW_DIR=$$out ODB=$$dir/final.odb WRITE_LEF=$$([ $$level = solver_top ] && echo 1) \
	    $(HANDOFF_TCL) > $${log}_netlist.log 2>&1 || { tail -5 $${log}_netlist.log; exit 1; }; \
	  if [ $$level = solver_tile ]; then \
	    $(TILE_ENV) OUT_DIR=$$dir CORNER=lef VIEW_DIR=$$out ABSTRACT_SOURCE=final \
	      $(OPENROAD) flow/abstract.tcl > $${log}_lef.log 2>&1 || { tail -5 $${log}_lef.log; exit 1; }; \
	    rm -f $$out/solver_tile_top.lef; \
	  fi; \
	done
	@cat $(HANDOFF)/solver_tile/clock_latency_*.txt
	@ls $(HANDOFF)/solver_tile $(HANDOFF)/solver_top

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------

HANDOFF_VIEWS  = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level), \
                   .gds .lef .v .pg.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                   $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/solver_tile/clock_latency_$(corner).txt)

# Every view is read once: the GDS against the flow's, each level's LEF and
# Liberty as a macro while the other level's netlist with supply pins is
# linked (the top's holds the eight tiles), and each level's netlist, SPEF
# and SDC in sta for every mode and corner, against sign-off's slack. A
# failing step does not stop the others.
handoff-readback:
	@status=0; \
	for file in $(HANDOFF_VIEWS); do \
	  test -f $$file || { echo "FAIL  input          no file $$file"; status=1; }; \
	done; \
	exit $$status
	@mkdir -p $(HANDOFF)/readback
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  $(HANDOFF_DIR_OF); \
	  if cmp -s $$dir/final.gds $(HANDOFF)/$$level/$$level.gds; then \
	    echo "PASS  gds            $$level.gds equals $$dir/final.gds"; \
	  else \
	    echo "FAIL  gds            $$level.gds differs from $$dir/final.gds"; status=1; \
	  fi; \
	done; \
	for level in $(HANDOFF_LEVELS); do \
	  case $$level in solver_tile) macro=solver_top;; *) macro=solver_tile;; esac; \
	  log=$(HANDOFF)/readback/$${macro}_macro.log; \
	  LEVEL=$$level STEP=macro MACRO=$$macro MACRO_DIR=$(HANDOFF)/$$macro NETLIST=$(HANDOFF)/$$level/$$level.pg.v \
	    VIEW_DIR=$(HANDOFF)/readback $(HANDOFF_TCL) > $$log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)  |^handoff " $$log || { tail -5 $$log; status=1; }; \
	done; \
	for level in $(HANDOFF_LEVELS); do \
	  block=; \
	  if [ $$level = solver_top ]; then block=$(HANDOFF)/solver_tile/solver_tile_; fi; \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	      log=$(HANDOFF)/readback/$${level}_$${mode}_$$corner.log; \
	      LEVEL=$$level STEP=slack VIEW_DIR=$(HANDOFF)/$$level MODE=$$mode CORNER=$$corner \
	        SIGNOFF_DIR=$(HANDOFF_SIGNOFF) BLOCK_LIB=$${block:+$$block$$corner.lib} \
	        $(HANDOFF_STA) > $$log 2>&1 || status=1; \
	      grep -E "^(PASS|FAIL)  |^handoff " $$log || { tail -5 $$log; status=1; }; \
	    done; \
	  done; \
	done; \
	exit $$status

# A damaged copy must fail on each view that was broken: the top's GDS cut
# short, a signal pin taken out of the tile's LEF, and the top's functional
# SDC with clk_core at 1000 ps. The other views are links to the hand-off,
# and only the top's functional mode at SS is timed.
HANDOFF_SELFTEST := $(HANDOFF)/selftest

handoff-readback-selftest:
	@for file in $(HANDOFF)/solver_top/solver_top.gds $(HANDOFF)/solver_tile/solver_tile.lef \
	    $(HANDOFF)/solver_top/solver_top_func.sdc; do \
	  test -f $$file || { echo "FAIL  input          no file $$file"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_SELFTEST)
	@for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF_SELFTEST)/$$level; \
	  for file in $(HANDOFF)/$$level/*; do ln -s $$(realpath $$file) $(HANDOFF_SELFTEST)/$$level/; done; \
	done
	@rm $(HANDOFF_SELFTEST)/solver_top/solver_top.gds $(HANDOFF_SELFTEST)/solver_tile/solver_tile.lef \
	  $(HANDOFF_SELFTEST)/solver_top/solver_top_func.sdc
	@head -c 4096 $(HANDOFF)/solver_top/solver_top.gds > $(HANDOFF_SELFTEST)/solver_top/solver_top.gds
	@awk '/^  PIN / && !done && $$2 != "VDD" && $$2 != "VSS" { skip = 1; pin = $$2 } \
	  skip && $$0 == ("  END " pin) { skip = 0; done = 1; print "damaged lef: removed pin " pin > "/dev/stderr"; next } \
	  !skip' $(HANDOFF)/solver_tile/solver_tile.lef > $(HANDOFF_SELFTEST)/solver_tile/solver_tile.lef
	@sed 's/-period 1176.0000/-period 1000.0000/' $(HANDOFF)/solver_top/solver_top_func.sdc \
	  > $(HANDOFF_SELFTEST)/solver_top/solver_top_func.sdc
	@grep -q -- "-period 1000.0000" $(HANDOFF_SELFTEST)/solver_top/solver_top_func.sdc \
	  || { echo "no clock period of 1176 ps in $(HANDOFF)/solver_top/solver_top_func.sdc"; exit 1; }
	@if $(MAKE) --no-print-directory handoff-readback HANDOFF=$(HANDOFF_SELFTEST) HANDOFF_LEVELS=solver_top \
	    HANDOFF_MODES=func HANDOFF_CORNERS=SS > $(HANDOFF_SELFTEST)/readback.log 2>&1; then \
	  echo "handoff-readback passed a damaged hand-off"; exit 1; \
	fi; \
	for item in gds liberty setup; do \
	  grep -m 1 "^FAIL  $$item " $(HANDOFF_SELFTEST)/readback.log \
	    || { tail -5 $(HANDOFF_SELFTEST)/readback.log; echo "handoff-readback missed the damaged $$item"; exit 1; }; \
	done; \
	echo "handoff-readback failed the damaged hand-off, as it must"
