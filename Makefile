# ------------------------------------------------------------------
# Makefile                          Kylite-TRG build and sign-off
# ------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place-quadrant

NUM_CORES   ?= 4
FLOW_HOME   ?= /opt/orfs/flow
PDK_ROOT    ?= /opt/pdk
OPENROAD    ?= openroad
SIGNOFF     ?= signoff
export FLOW_HOME PDK_ROOT

# Yosys's ABC stalls under a long TMPDIR
export TMPDIR := /tmp

# ==================================================================
# Partition trg_quadrant
# ==================================================================
QUADRANT_BUILD  := build/trg_quadrant
QUADRANT_CONFIG := flow/trg_quadrant/config.mk
QUADRANT_SDC    := constraints/trg_quadrant/func.sdc \
                   constraints/trg_quadrant/shift.sdc \
                   constraints/trg_quadrant/capture.sdc

QUADRANT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(QUADRANT_CONFIG) \
  WORK_HOME=$(QUADRANT_BUILD) \
  LOG_DIR=$(QUADRANT_BUILD)/logs \
  OBJECTS_DIR=$(QUADRANT_BUILD)/objects \
  REPORTS_DIR=$(QUADRANT_BUILD)/reports \
  RESULTS_DIR=$(QUADRANT_BUILD)/results \
  NUM_CORES=$(NUM_CORES) \
  $(QUADRANT_ARGS)

QUADRANT_PLACED := $(QUADRANT_BUILD)/results/3_place.odb

# The stock flow tracks the RTL but not its own settings and hooks, so
# a change to either starts the partition again from synthesis.
QUADRANT_FLOW_FILES := $(QUADRANT_CONFIG) $(QUADRANT_SDC) \
  $(wildcard flow/trg_quadrant/*.tcl) flow/common/pins.tcl flow/common/scan.tcl

$(QUADRANT_BUILD)/flow.stamp: $(QUADRANT_FLOW_FILES)
	rm -rf $(addprefix $(QUADRANT_BUILD)/,results logs reports objects)
	mkdir -p $(QUADRANT_BUILD)
	touch $@

# One setting of the partition's flow, as the flow expands it
quadrant_setting = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(QUADRANT_CONFIG) \
  -f flow/common/settings.mk print-$(1))

QUADRANT_LIBERTY = \
  CHECK_SLOW_LIBS="$(call quadrant_setting,SLOW_LIB_FILES)" \
  CHECK_FAST_LIBS="$(call quadrant_setting,FAST_LIB_FILES)"

QUADRANT_CHECK = $(QUADRANT_LIBERTY) \
  CHECK_ODB=$(QUADRANT_PLACED) \
  CHECK_MIN_LAYER=$(call quadrant_setting,MIN_ROUTING_LAYER) \
  CHECK_MAX_LAYER=$(call quadrant_setting,MAX_ROUTING_LAYER) \
  CHECK_REPORT=$(QUADRANT_BUILD)/reports/check_floorplan.txt

.PHONY: synth-quadrant floorplan-quadrant place-quadrant early-quadrant \
        check-floorplan-quadrant check-floorplan-quadrant-bad \
        abstract-quadrant route-quadrant signoff-quadrant clean-quadrant

# ---- Synthesis ---------------------------------------------------
synth-quadrant: $(QUADRANT_BUILD)/flow.stamp
	$(QUADRANT_FLOW) synth
	@grep -E 'Chip area|cells$$' $(QUADRANT_BUILD)/reports/synth_stat.txt | head -2

# ---- Floorplan, pins, scan flops and power grid ------------------
floorplan-quadrant: $(QUADRANT_BUILD)/flow.stamp
	$(QUADRANT_FLOW) floorplan

# ---- Global placement, repair, legalisation ----------------------
# The placed database must pass the constraint and supply checks, and
# its timing is reported in every mode.
place-quadrant: $(QUADRANT_BUILD)/flow.stamp
	$(QUADRANT_FLOW) place
	for sdc in $(QUADRANT_SDC); do \
	  $(QUADRANT_LIBERTY) CHECK_ODB=$(QUADRANT_PLACED) CHECK_SDC=$$sdc \
	  CHECK_REPORT_DIR=$(QUADRANT_BUILD)/reports/placed \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/common/check_placed.tcl \
	    > $(QUADRANT_BUILD)/logs/check_placed_$$(basename $$sdc .sdc).log || exit 1; \
	done
	@cat $(QUADRANT_BUILD)/reports/placed/{func,shift,capture}.txt

# ---- Sign-off, early, on the placed database ---------------------
early-quadrant:
	$(SIGNOFF) run signoff/trg_quadrant.toml --early $(QUADRANT_PLACED)

# ---- Floorplan and scan targets ----------------------------------
check-floorplan-quadrant:
	$(QUADRANT_CHECK) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# The check must reject a floorplan that breaks its targets
check-floorplan-quadrant-bad:
	@if $(QUADRANT_CHECK) CHECK_DAMAGE=tests/cases/floorplan_bad.tcl \
	    CHECK_REPORT=$(QUADRANT_BUILD)/reports/check_floorplan_bad.txt \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a damaged floorplan"; exit 1; \
	fi
	@for target in pin_sides exchange_pairs routing_layers; do \
	  grep "^FAIL $$target " $(QUADRANT_BUILD)/reports/check_floorplan_bad.txt \
	    || { echo "check_floorplan missed the damage to $$target"; exit 1; }; \
	done
	@echo "check_floorplan rejected the damaged floorplan"

# ---- Abstract views for the top ---------------------------------
# One corner a session, because with both loaded the fast view takes
# the slow clock-to-output and hides hold at the top
QUADRANT_ABSTRACT_SOURCE ?= 3_place

abstract-quadrant:
	$(QUADRANT_FLOW) do-generate_abstract ABSTRACT_SOURCE=$(QUADRANT_ABSTRACT_SOURCE) CORNERS=slow
	$(QUADRANT_FLOW) do-generate_abstract ABSTRACT_SOURCE=$(QUADRANT_ABSTRACT_SOURCE) CORNERS=fast

# ---- Clock tree, routing and sign-off ----------------------------
route-quadrant: $(QUADRANT_BUILD)/flow.stamp
	$(QUADRANT_FLOW) finish

signoff-quadrant: route-quadrant
	$(SIGNOFF) run signoff/trg_quadrant.toml

clean-quadrant:
	rm -rf $(QUADRANT_BUILD)

# ==================================================================
# Top level kylite_trg
# ==================================================================
-include flow/kylite_trg/top.mk

# ==================================================================
# Every level
# ==================================================================
.PHONY: signoff
signoff: signoff-quadrant
