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
# Fixed whatever NUM_CORES says, so that a run repeats exactly
QUADRANT_CORES  := 8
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
  NUM_CORES=$(QUADRANT_CORES) \
  $(QUADRANT_ARGS)

QUADRANT_RESULTS := $(QUADRANT_BUILD)/results
QUADRANT_PLACED  := $(QUADRANT_RESULTS)/3_place.odb

# ---- Stages ------------------------------------------------------
# The stock flow tracks the RTL but not its own settings and hooks. A
# change to a stage's hooks removes that stage's results and all later
# ones, so the flow starts again from there, and the stamps chain so
# that an earlier stage's change reaches every later one.
QUADRANT_SYNTH_FILES     := $(QUADRANT_CONFIG) $(QUADRANT_SDC) constraints/trg_quadrant/budgets.tcl designs/trg_quadrant.json
QUADRANT_FLOORPLAN_FILES := flow/trg_quadrant/floorplan.tcl flow/trg_quadrant/scan_replace.tcl \
                            flow/trg_quadrant/pdn.tcl flow/trg_quadrant/pdn_pins.tcl \
                            flow/common/pins.tcl flow/common/scan.tcl
QUADRANT_PLACE_FILES     := flow/trg_quadrant/scan_stitch.tcl flow/trg_quadrant/legalise.tcl
QUADRANT_CTS_FILES       := flow/trg_quadrant/clock_pre.tcl flow/trg_quadrant/cts.tcl \
                            flow/trg_quadrant/clock_leaves.tcl
QUADRANT_ROUTE_FILES     := flow/trg_quadrant/global_route.tcl flow/trg_quadrant/port_cells.tcl \
                            flow/trg_quadrant/route_pre.tcl flow/trg_quadrant/route_post.tcl

# A stamp holds the sha256 of its stage's files and of the earlier
# stamp. Its rule runs every time but rewrites the stamp only when that
# content differs, because dates change with a checkout or a restored
# build/ while the files stay the same.
.PHONY: FORCE
FORCE:

# stage, files, earlier stamp, results that it makes void
define quadrant_stage
$(QUADRANT_BUILD)/$(1).stamp: $(3) FORCE
	@mkdir -p $(QUADRANT_RESULTS)
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then \
	  rm $$@.new; \
	else \
	  echo "Stage $(1) changed: removing $(4) from $(QUADRANT_RESULTS)"; \
	  rm -f $(addprefix $(QUADRANT_RESULTS)/,$(4)); \
	  mv $$@.new $$@; \
	fi
endef

$(eval $(call quadrant_stage,synth,$(QUADRANT_SYNTH_FILES),,1_* 2_* 3_* 4_* 5_* 6_*))
$(eval $(call quadrant_stage,floorplan,$(QUADRANT_FLOORPLAN_FILES),$(QUADRANT_BUILD)/synth.stamp,2_* 3_* 4_* 5_* 6_*))
$(eval $(call quadrant_stage,place,$(QUADRANT_PLACE_FILES),$(QUADRANT_BUILD)/floorplan.stamp,3_* 4_* 5_* 6_*))
$(eval $(call quadrant_stage,cts,$(QUADRANT_CTS_FILES),$(QUADRANT_BUILD)/place.stamp,4_* 5_* 6_*))
$(eval $(call quadrant_stage,route,$(QUADRANT_ROUTE_FILES),$(QUADRANT_BUILD)/cts.stamp,5_* 6_*))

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
        cts-quadrant route-quadrant finish-quadrant views-quadrant \
        abstract-quadrant picture-quadrant signoff-quadrant clean-quadrant

# ---- Synthesis ---------------------------------------------------
synth-quadrant: $(QUADRANT_BUILD)/synth.stamp
	$(QUADRANT_FLOW) synth
	@grep -E 'Chip area|cells$$' $(QUADRANT_BUILD)/reports/synth_stat.txt | head -2

# ---- Floorplan, pins, scan flops and power grid ------------------
floorplan-quadrant: $(QUADRANT_BUILD)/floorplan.stamp
	$(QUADRANT_FLOW) floorplan

# ---- Global placement, repair, legalisation ----------------------
# The placed database must pass the constraint and supply checks, and
# its timing is reported in every mode.
place-quadrant: $(QUADRANT_BUILD)/place.stamp
	$(QUADRANT_FLOW) place
	rm -rf $(QUADRANT_BUILD)/reports/placed
	for sdc in $(QUADRANT_SDC); do \
	  for corner in slow fast; do \
	    case $$corner in \
	      slow) libs="$(call quadrant_setting,SLOW_LIB_FILES)" ;; \
	      fast) libs="$(call quadrant_setting,FAST_LIB_FILES)" ;; \
	    esac; \
	    CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_ODB=$(QUADRANT_PLACED) CHECK_SDC=$$sdc \
	    CHECK_REPORT_DIR=$(QUADRANT_BUILD)/reports/placed \
	      $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/common/check_placed.tcl \
	      > $(QUADRANT_BUILD)/logs/check_placed_$$(basename $$sdc .sdc)_$$corner.log || exit 1; \
	  done; \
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

# ---- Clock tree and timing repair --------------------------------
cts-quadrant: place-quadrant $(QUADRANT_BUILD)/cts.stamp
	$(QUADRANT_FLOW) cts

# ---- Global route, antenna repair, detailed route ----------------
# The global route is the partition's own stage, and the flow goes on
# from its database.
route-quadrant: cts-quadrant $(QUADRANT_BUILD)/route.stamp
	test -s $(QUADRANT_RESULTS)/5_1_grt.odb || \
	  $(QUADRANT_FLOW) run RUN_SCRIPT=flow/trg_quadrant/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	$(QUADRANT_FLOW) route

# ---- Repair on the routed partition's extraction -----------------
# The result takes the place of the flow's 5_route.odb, from which the
# finishing stage fills and streams the layout.
QUADRANT_ECO := $(QUADRANT_RESULTS)/5_4_eco.odb

$(QUADRANT_ECO): $(QUADRANT_RESULTS)/5_2_route.odb flow/trg_quadrant/eco.tcl
	rm -f $@
	$(QUADRANT_FLOW) run RUN_SCRIPT=flow/trg_quadrant/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_RCX_RULES=$(QUADRANT_RCX)
	test -s $@
	cp $@ $(QUADRANT_RESULTS)/5_route.odb

.PHONY: eco-quadrant
eco-quadrant: route-quadrant
	$(MAKE) --no-print-directory $(QUADRANT_ECO)

# ---- Fill, final report and GDS ----------------------------------
# The stock layer map streams fill to the metal's own layer with
# datatype 28. A copy maps it to the kit's fill layers.
QUADRANT_LYT := $(QUADRANT_BUILD)/klayout/sky130hd.lyt

$(QUADRANT_LYT): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(@D)
	sed -e "s#'via.pin : 68/58')#'via.pin : 68/58';'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28')#" \
	    -e 's#<base-path>./platforms/sky130hd/</base-path>#<base-path>$(FLOW_HOME)/platforms/sky130hd/</base-path>#' $< > $@
	grep -q "met1.FILL : 36/28" $@

# The kit's fill rules cover met5 too, which belongs to the top and
# carries its power straps over the partition, so the copy stops at met4.
QUADRANT_FILL := $(QUADRANT_BUILD)/fill/fill.json

$(QUADRANT_FILL): $(FLOW_HOME)/platforms/sky130hd/fill.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	  del rules["layers"]["met5"]; json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@

finish-quadrant: eco-quadrant $(QUADRANT_LYT) $(QUADRANT_FILL)
	$(QUADRANT_FLOW) KLAYOUT_TECH_FILE=$(abspath $(QUADRANT_LYT)) FILL_CONFIG=$(abspath $(QUADRANT_FILL)) finish

# ---- Views for the top -------------------------------------------
# LEF abstract, one Liberty view for each corner, each written in a
# session of its own from wires extracted at that corner, and the routed
# netlist, all from the database that the GDS was streamed from. The
# names are those that the top reads.
QUADRANT_CORNERS  := slow typ fast
QUADRANT_VIEW_SDC := constraints/trg_quadrant/func.sdc

QUADRANT_RCX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

quadrant_views = \
  for corner in $(QUADRANT_CORNERS); do \
    case $$corner in \
      slow) libs="$(call quadrant_setting,SLOW_LIB_FILES)"; lef=$(QUADRANT_RESULTS)/trg_quadrant.lef; rules=max ;; \
      typ)  libs="$(call quadrant_setting,TYP_LIB_FILES)"; lef=; rules=nom ;; \
      fast) libs="$(call quadrant_setting,FAST_LIB_FILES)"; lef=; rules=min ;; \
    esac; \
    VIEW_LIBERTY="$$libs" VIEW_CORNER=$$corner VIEW_ODB=$(1) VIEW_RCX_RULES="$(if $(2),$(QUADRANT_RCX).$$rules.calibre)" VIEW_TREE=$(3) \
    VIEW_SDC=$(QUADRANT_VIEW_SDC) VIEW_LIB=$(QUADRANT_RESULTS)/trg_quadrant_$$corner.lib VIEW_LEF=$$lef \
    VIEW_CELL_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
      $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/trg_quadrant/views.tcl \
      > $(QUADRANT_BUILD)/logs/views_$$corner.log || exit 1; \
  done

views-quadrant: finish-quadrant
	$(call quadrant_views,$(QUADRANT_RESULTS)/6_final.odb,extracted,1)
	cp $(QUADRANT_RESULTS)/6_final.v $(QUADRANT_RESULTS)/trg_quadrant.v
	@ls -l $(QUADRANT_RESULTS)/trg_quadrant{.lef,.v,_slow.lib,_typ.lib,_fast.lib}

# Early views from the placed database, with ideal clocks, so that the
# top can start before the partition is routed
QUADRANT_ABSTRACT_SOURCE ?= 3_place

abstract-quadrant:
	$(call quadrant_views,$(QUADRANT_RESULTS)/$(QUADRANT_ABSTRACT_SOURCE).odb,,$(if $(filter 1_% 2_% 3_%,$(QUADRANT_ABSTRACT_SOURCE)),0,1))

# ---- Layout picture ----------------------------------------------
picture-quadrant: finish-quadrant
	mkdir -p doc/images
	klayout -zz -rd gds=$(QUADRANT_RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp \
	  -rd png=doc/images/trg_quadrant.png -r flow/trg_quadrant/picture.py

# ---- Sign-off ----------------------------------------------------
signoff-quadrant: views-quadrant
	$(SIGNOFF) run signoff/trg_quadrant.toml

clean-quadrant:
	rm -rf $(QUADRANT_BUILD)

# ==================================================================
# Top level kylite_trg
# ==================================================================
-include flow/kylite_trg/top.mk
-include flow/checks.mk

# ==================================================================
# Every level
# ==================================================================
# From a clean checkout: the partition to its views and sign-off, the top
# on those views to GDS and sign-off, the hand-off views of both levels,
# then the own checks on both routed levels, each with its damaged input.
# It runs outside CI.
OWN_CHECKS = scan-shift-quadrant scan-shift-top scan-shift-bad xsim xsim-bad \
             flat-timing flat-timing-bad measure-targets measure-targets-bad \
             check-floorplan-quadrant-routed check-floorplan-quadrant-routed-bad \
             check-floorplan-top-routed check-floorplan-top-routed-bad bench-extra \
             pin-order-check pin-order-bad check-views-bad gds-outline-bad \
             antenna-gds-quadrant antenna-gds-top antenna-gds-cases

# The views and own checks are built on the routed top whatever its
# sign-off says, and the target fails if any of the three fails.
.PHONY: signoff own-checks
signoff: signoff-quadrant
	status=0; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks:
	@failed=0; for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target > build/own_$$target.log 2>&1 \
	    && echo "PASS $$target" || { echo "FAIL $$target (build/own_$$target.log)"; failed=1; }; \
	done; exit $$failed

-include flow/views.mk

# ==================================================================
# Directed bench runs beyond the sign-off list
# ==================================================================
# The build takes sign-off's bench options with the kit's cell and SRAM
# models, and a run passes as a sign-off run does.
EXTRA_BUILD := build/bench_extra
EXTRA_TESTS := restart_close
EXTRA_FILES := $(shell python3 -c 'import json; design = json.load(open("designs/kylite_trg.json")); \
  print(" ".join(design["files"] + design["bench"]["files"]))')
EXTRA_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
EXTRA_SRAM  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

# The kit's SRAM model prints every access, so a copy is made quiet
$(EXTRA_BUILD)/sram.v: $(EXTRA_SRAM)
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

$(EXTRA_BUILD)/obj/bench: $(EXTRA_BUILD)/sram.v $(EXTRA_FILES) designs/kylite_trg.json
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(EXTRA_BUILD)/obj \
	  --cc --main --exe --prefix Vbench --top-module kylite_trg_tb -o bench \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -Irtl/common -Irtl/top -Irtl/quadrant -Itb -I. \
	  $(EXTRA_CELLS)/primitives.v $(EXTRA_CELLS)/sky130_fd_sc_hd.v $(EXTRA_BUILD)/sram.v $(EXTRA_FILES) \
	  > $(EXTRA_BUILD)/build.log 2>&1
	$(MAKE) -s -C $(EXTRA_BUILD)/obj -f Vbench.mk -j $(NUM_CORES) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(EXTRA_BUILD)/compile.log 2>&1

.PHONY: bench-extra
bench-extra: $(EXTRA_BUILD)/obj/bench
	@failed=0; for test in $(EXTRA_TESTS); do \
	  log=$(EXTRA_BUILD)/$$test.log; \
	  prlimit --fsize=50000000 --core=0 --stack=1000000000 $(EXTRA_BUILD)/obj/bench \
	    +verilator+seed+1 +test=$$test +period_ns=12.5 > $$log 2>&1; \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q '^%Error\|BENCH FAIL' $$log; then \
	    echo "PASS $$test"; \
	  else \
	    echo "FAIL $$test ($$log)"; grep '^ERROR\|^%Error\|BENCH FAIL' $$log | sed 's/^/  /'; failed=1; \
	  fi; \
	done; exit $$failed
