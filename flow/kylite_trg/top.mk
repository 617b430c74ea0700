# ----------------------------------------------------------------------
# top.mk                          Top-level flow targets
# ----------------------------------------------------------------------
TOP_BUILD  ?= build/kylite_trg
TOP_CONFIG := flow/kylite_trg/config.mk
# Fixed whatever NUM_CORES says, so that a run repeats exactly
TOP_CORES  := 12

TOP_SRAM     := sky130_sram_1kbyte_1rw1r_32x256_8
TOP_SRAM_KIT  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TOP_VIEW_DIR := $(TOP_BUILD)/views

# Partition abstract, from its placed or routed database
QUAD_VIEWS ?= build/trg_quadrant/results

top_comma := ,
top_space := $(subst ,, )

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) NUM_CORES=$(TOP_CORES) \
	WORK_HOME=$(TOP_BUILD) TOP_VIEWS=$(TOP_VIEW_DIR) \
	RESULTS_DIR=$(TOP_BUILD)/results LOG_DIR=$(TOP_BUILD)/logs \
	REPORTS_DIR=$(TOP_BUILD)/reports OBJECTS_DIR=$(TOP_BUILD)/objects

.PHONY: synth-top floorplan-top place-top cts-top route-top finish-top early-top early-top-placed \
	check-floorplan-top check-floorplan-top-bad picture-top

# ======================================================================
# Run-time SRAM views
# ======================================================================
# The Liberty copy drops the 0.04 ns pin slew limit, which stops repair at
# the slow corner. The SDC's design-wide limit binds repair instead, and
# sign-off reads the kit's view with the pin limit.
$(TOP_VIEW_DIR)/$(TOP_SRAM).lib: $(TOP_SRAM_KIT)/lib/$(TOP_SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# The kit's LEF has no antenna figures, so nets into the SRAM would go
# unchecked. Each input gets a gate area for the antenna repair to see.
$(TOP_VIEW_DIR)/$(TOP_SRAM).lef: $(TOP_SRAM_KIT)/lef/$(TOP_SRAM).lef
	mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

TOP_SRAM_VIEWS = $(TOP_VIEW_DIR)/$(TOP_SRAM).lib $(TOP_VIEW_DIR)/$(TOP_SRAM).lef

# The top works on its own copy of the partition's abstract, so that a
# partition run in progress cannot change the views under a top run.
$(QUAD_VIEWS)/trg_quadrant.lef $(QUAD_VIEWS)/trg_quadrant_slow.lib $(QUAD_VIEWS)/trg_quadrant_fast.lib \
$(QUAD_VIEWS)/trg_quadrant_typ.lib:
	@echo "Missing partition abstract $@: run the partition flow and its generate_abstract first." >&2
	@false

# The copy is checked on every run and renewed only when the partition's
# view differs, so that a switch of QUAD_VIEWS always takes effect.
$(TOP_VIEW_DIR)/trg_quadrant%: $(QUAD_VIEWS)/trg_quadrant% top-always
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

.PHONY: top-always
top-always:

TOP_QUAD_VIEWS = $(TOP_VIEW_DIR)/trg_quadrant.lef $(TOP_VIEW_DIR)/trg_quadrant_slow.lib $(TOP_VIEW_DIR)/trg_quadrant_fast.lib \
	$(TOP_VIEW_DIR)/trg_quadrant_typ.lib

# The partition's ports, written from its RTL, make it a black box in the
# top's synthesis, so that the top's netlist needs none of its views.
# Where its Liberty is present, synthesis takes that in place of this file.
TOP_QUAD_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/trg_quadrant.json"))["files"]))')
TOP_QUAD_PORTS := $(TOP_VIEW_DIR)/trg_quadrant_ports.v
TOP_CELL_LIB    = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

$(TOP_QUAD_PORTS): $(TOP_QUAD_RTL)
	mkdir -p $(@D)
	rm -f $@
	yosys -q -p "read_liberty -lib $(TOP_CELL_LIB); \
	  read_slang -D SYNTHESIS --ignore-assertions --top trg_quadrant $(TOP_QUAD_RTL); \
	  blackbox trg_quadrant; setattr -mod -unset top =trg_quadrant; select =trg_quadrant; \
	  write_verilog -blackboxes -selected $@" 2>&1 | grep -v 'Ignoring boxed module' || true
	test -s $@

# ======================================================================
# Flow stages
# ======================================================================
synth-top: $(TOP_SRAM_VIEWS) $(TOP_QUAD_VIEWS) $(TOP_QUAD_PORTS)
	$(TOP_ORFS) synth

floorplan-top: synth-top
	$(TOP_ORFS) floorplan

# The placed database must pass the constraint and supply checks, and its
# timing is reported in every mode.
TOP_SDC = constraints/kylite_trg/func.sdc constraints/kylite_trg/shift.sdc constraints/kylite_trg/capture.sdc

top_setting = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(TOP_CONFIG) -f flow/common/settings.mk \
	TOP_VIEWS=$(TOP_VIEW_DIR) print-$(1))

place-top: floorplan-top
	$(TOP_ORFS) place
	rm -rf $(TOP_BUILD)/reports/placed
	for sdc in $(TOP_SDC); do \
	  for corner in slow fast; do \
	    case $$corner in \
	      slow) libs="$(call top_setting,SLOW_LIB_FILES)" ;; \
	      fast) libs="$(call top_setting,FAST_LIB_FILES)" ;; \
	    esac; \
	    CHECK_CORNER=$$corner CHECK_LIBS="$$libs" \
	    CHECK_ODB=$(TOP_BUILD)/results/3_place.odb CHECK_SDC=$$sdc CHECK_REPORT_DIR=$(TOP_BUILD)/reports/placed \
	      openroad -exit -no_init -threads $(TOP_CORES) flow/common/check_placed.tcl \
	      > $(TOP_BUILD)/logs/check_placed_$$(basename $$sdc .sdc)_$$corner.log || exit 1; \
	  done; \
	done
	cat $(TOP_BUILD)/reports/placed/func.txt $(TOP_BUILD)/reports/placed/shift.txt $(TOP_BUILD)/reports/placed/capture.txt

cts-top: place-top
	$(TOP_ORFS) cts

# Global route by the top's own stage, then antenna diodes on it in a
# session of their own. The run target pipes the log through tee, so each
# stage is judged by the database that it writes. The detailed route is
# the ECO's, after the repair on the global route.
route-top: cts-top
	rm -f $(TOP_BUILD)/results/5_1_grt_global.odb $(TOP_BUILD)/results/5_1_grt.odb
	$(TOP_ORFS) run RUN_SCRIPT=flow/kylite_trg/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -s $(TOP_BUILD)/results/5_1_grt_global.odb
	$(TOP_ORFS) run RUN_SCRIPT=flow/kylite_trg/global_route_antenna.tcl RUN_LOG_NAME_STEM=5_1_grt_antenna
	test -s $(TOP_BUILD)/results/5_1_grt.odb

# The ECO's first round works on the global route with its parasitics:
# it hangs SRAM scan taps off the driver chains, moves branch-net
# registers to leaves, buffers long leaves and early port registers,
# repairs slew, setup and hold, legalises only new and resized cells,
# routes the changed nets globally again and the whole top in detail,
# and places the filler cells. The detailed route of the flow itself
# is not run, since the round's route replaces every wire. A second
# round (ECO_ROUND=2) reads the parasitics extracted from the first's
# detailed route and routes globally from the start (run record
# top_eco_1). An incremental global route of many new clock nets did
# not end within 8 minutes (runs t13 and t14), so the repeaters on long
# clock nets (ECO_CLOCK_NET_SLEW) stay off in the first round.
# Each stage saves its result, so that a round starts again with
# eco-top-round ECO_ROUND=N, at its route with eco-top-route ECO_ROUND=N
# or at its antennas and fill with eco-top-antenna ECO_ROUND=N, without
# rebuilding the route: the clock edits (5_4_ecoN_clock.tcl), the
# repaired database with its incremental global route (5_4_ecoN.odb), the
# detailed route (5_4_ecoN_route.odb), the antenna repair
# (5_5_ecoN_routed.odb) and the filler cells (5_3_fillcell.odb, which the
# flow copies to 5_route.odb).
TOP_ECO_CORES := 12
TOP_ECO_ORFS   = $(TOP_ORFS) NUM_CORES=$(TOP_ECO_CORES) $(TOP_ECO_ROUND$(ECO_ROUND))
TOP_RCX_RULES  = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

TOP_ECO_ROUND1 = ECO_ROUND=1 ECO_INPUT=5_1_grt.odb ECO_PARASITICS=global_route \
	ECO_BALANCE=99 ECO_CLOCK_NET_SLEW=99 ECO_SETUP_MARGIN=0.3 ECO_HOLD_MARGIN=0.15 \
	ECO_ANTENNA_ROUNDS=0 ECO_GLOBAL_ROUTE=incremental ECO_CLOCK_ROUTE_LENGTH=1800 ECO_CLOCK_ROUTE_SPAN=1000
TOP_ECO_ROUND2 = ECO_ROUND=2 ECO_INPUT=5_5_eco1_routed.odb ECO_PARASITICS=extraction \
	ECO_BALANCE=0.3 ECO_CLOCK_NET_SLEW=0.7 ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.1 \
	ECO_ANTENNA_ROUNDS=0 ECO_GLOBAL_ROUTE=full

.PHONY: eco-top eco-top-round eco-top-route eco-top-antenna
eco-top: route-top
	$(MAKE) --no-print-directory eco-top-round ECO_ROUND=1
	$(TOP_ORFS) do-5_route do-5_route.sdc

eco-top-round:
	test -n "$(TOP_ECO_ROUND$(ECO_ROUND))"
	rm -f $(TOP_BUILD)/results/5_4_eco$(ECO_ROUND)_clock.tcl $(TOP_BUILD)/results/5_4_eco$(ECO_ROUND).odb \
	  $(TOP_BUILD)/results/5_5_eco$(ECO_ROUND)_routed.odb $(TOP_BUILD)/results/5_3_fillcell.odb
	if echo "$(TOP_ECO_ROUND$(ECO_ROUND))" | grep -q extraction; then \
	  $(TOP_ECO_ORFS) run RUN_SCRIPT=flow/kylite_trg/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco$(ECO_ROUND)_slow \
	    ECO_EXTRACT_RULES=$(TOP_RCX_RULES).max.calibre \
	    ECO_EXTRACT_SPEF=$(abspath $(TOP_BUILD)/results/5_4_eco$(ECO_ROUND)_slow.spef) && \
	  $(TOP_ECO_ORFS) run RUN_SCRIPT=flow/kylite_trg/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco$(ECO_ROUND)_fast \
	    ECO_EXTRACT_RULES=$(TOP_RCX_RULES).min.calibre \
	    ECO_EXTRACT_SPEF=$(abspath $(TOP_BUILD)/results/5_4_eco$(ECO_ROUND)_fast.spef) && \
	  test -s $(TOP_BUILD)/results/5_4_eco$(ECO_ROUND)_slow.spef && \
	  test -s $(TOP_BUILD)/results/5_4_eco$(ECO_ROUND)_fast.spef; \
	fi
	$(TOP_ECO_ORFS) run RUN_SCRIPT=flow/kylite_trg/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_eco$(ECO_ROUND)_clock
	test -s $(TOP_BUILD)/results/5_4_eco$(ECO_ROUND)_clock.tcl
	$(TOP_ECO_ORFS) run RUN_SCRIPT=flow/kylite_trg/eco.tcl RUN_LOG_NAME_STEM=5_4_eco$(ECO_ROUND)
	test -s $(TOP_BUILD)/results/5_4_eco$(ECO_ROUND).odb
	$(MAKE) --no-print-directory eco-top-route

eco-top-route:
	rm -f $(TOP_BUILD)/results/5_4_eco$(ECO_ROUND)_route.odb
	$(TOP_ECO_ORFS) run RUN_SCRIPT=flow/kylite_trg/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco$(ECO_ROUND)_route
	test -s $(TOP_BUILD)/results/5_4_eco$(ECO_ROUND)_route.odb
	$(MAKE) --no-print-directory eco-top-antenna

eco-top-antenna:
	rm -f $(TOP_BUILD)/results/5_5_eco$(ECO_ROUND)_routed.odb $(TOP_BUILD)/results/5_3_fillcell.odb
	$(TOP_ECO_ORFS) run RUN_SCRIPT=flow/kylite_trg/eco_antenna.tcl RUN_LOG_NAME_STEM=5_5_eco$(ECO_ROUND)_antenna
	test -s $(TOP_BUILD)/results/5_3_fillcell.odb

# The stock layer map streams fill to the metal's own layer with
# datatype 28. A copy maps it to the kit's fill layers, and writes no
# placement blockages, which the map gives no layer of their own.
TOP_LYT := $(TOP_BUILD)/klayout/sky130hd.lyt

$(TOP_LYT): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(@D)
	sed -e "s#'via.pin : 68/58')#'via.pin : 68/58';'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28')#" \
	    -e 's#<produce-placement-blockages>true#<produce-placement-blockages>false#' \
	    -e 's#<base-path>./platforms/sky130hd/</base-path>#<base-path>$(FLOW_HOME)/platforms/sky130hd/</base-path>#' $< > $@
	grep -q "<produce-placement-blockages>false" $@
	grep -q "met1.FILL : 36/28" $@

# Metal fill, final report and the GDS merged with the SRAM and
# partition GDS, by the flow's own steps so that no earlier stage is
# rebuilt by file dates. The merged GDS has the die rectangle on the
# boundary layer, so 6_final.gds is written from it with the L outline,
# and the step fails, leaving no 6_final.gds, on any shape in the notch.
.PHONY: finish-top-stages gds-outline-bad
finish-top: eco-top $(TOP_LYT)
	$(MAKE) --no-print-directory finish-top-stages

finish-top-stages: $(TOP_LYT)
	$(TOP_ORFS) KLAYOUT_TECH_FILE=$(abspath $(TOP_LYT)) do-finish do-klayout_tech do-klayout do-gds-merged
	rm -f $(TOP_BUILD)/results/6_final.gds
	$(PYTHON_EXE) scripts/gds_outline.py --config $(TOP_CONFIG) \
	  $(TOP_BUILD)/results/6_1_merged.gds $(TOP_BUILD)/results/6_final.tmp.gds
	mv $(TOP_BUILD)/results/6_final.tmp.gds $(TOP_BUILD)/results/6_final.gds

# The outline step must pass a clean small GDS and reject one with met1
# in the notch and one without a die boundary
TOP_OUTLINE_BAD := $(TOP_BUILD)/check/gds_outline

gds-outline-bad:
	$(PYTHON_EXE) tests/cases/gds_notch_bad.py --config $(TOP_CONFIG) --out $(TOP_OUTLINE_BAD)
	$(PYTHON_EXE) scripts/gds_outline.py --config $(TOP_CONFIG) \
	  $(TOP_OUTLINE_BAD)/clean.gds $(TOP_OUTLINE_BAD)/clean_outline.gds
	@for case in notch_metal:68/20 no_boundary:235/4; do \
	  name=$${case%%:*}; \
	  if $(PYTHON_EXE) scripts/gds_outline.py --config $(TOP_CONFIG) $(TOP_OUTLINE_BAD)/$$name.gds \
	      $(TOP_OUTLINE_BAD)/$${name}_outline.gds > $(TOP_OUTLINE_BAD)/$$name.log 2>&1; then \
	    echo "gds_outline passed $$name.gds"; exit 1; \
	  fi; \
	  grep -q "$${case#*:}" $(TOP_OUTLINE_BAD)/$$name.log \
	    || { echo "gds_outline rejected $$name.gds without naming $${case#*:}"; exit 1; }; \
	  echo "gds_outline rejected $$name.gds: $$(tail -1 $(TOP_OUTLINE_BAD)/$$name.log)"; \
	done

# ======================================================================
# Checks
# ======================================================================
TOP_PLACED ?= $(TOP_BUILD)/results/3_place.odb

# CI judges the top's constraints on its synthesized netlist, which takes
# a minute from a clean checkout. The partition's views are pointed at a
# folder that holds none, so that the partition has its RTL's ports and no
# arcs, whatever state its own flow is in.
TOP_NETLIST  := $(TOP_BUILD)/results/1_2_yosys.v
TOP_NO_VIEWS := $(TOP_BUILD)/no_views

early-top: $(TOP_SRAM_VIEWS) $(TOP_QUAD_PORTS)
	$(TOP_ORFS) $(TOP_NETLIST)
	signoff run signoff/kylite_trg.toml --early $(TOP_NETLIST) -D quad_views=$(TOP_NO_VIEWS)

# The placed top with the partition's views, which sign-off also times at
# the typical corner
early-top-placed: $(TOP_QUAD_VIEWS) $(TOP_VIEW_DIR)/trg_quadrant_typ.lib
	signoff run signoff/kylite_trg.toml --early $(TOP_PLACED) -D quad_views=$(TOP_VIEW_DIR)

check-floorplan-top:
	openroad -python -exit -no_splash scripts/check_floorplan_top.py \
		--odb $(TOP_PLACED) --config $(TOP_CONFIG)

# The check must reject a floorplan that breaks its targets
TOP_BAD := $(TOP_BUILD)/check/floorplan_bad.odb

check-floorplan-top-bad:
	mkdir -p $(dir $(TOP_BAD))
	CHECK_ODB=$(TOP_PLACED) CHECK_BAD_ODB=$(TOP_BAD) openroad -exit -no_init -no_splash tests/cases/floorplan_top_bad.tcl \
		> $(TOP_BUILD)/check/damage.log
	@if openroad -python -exit -no_splash scripts/check_floorplan_top.py --odb $(TOP_BAD) --config $(TOP_CONFIG) \
	    > $(TOP_BUILD)/check/floorplan_bad.txt; then \
	  echo "check_floorplan_top passed a damaged floorplan"; exit 1; \
	fi
	@grep '^FAIL' $(TOP_BUILD)/check/floorplan_bad.txt
	@echo "check_floorplan_top rejected the damaged floorplan"

# PNG of the placed top, beside the flow's reports
TOP_PICTURE_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(abspath $(TOP_VIEW_DIR)/$(TOP_SRAM).lef) $(abspath $(TOP_VIEW_DIR)/trg_quadrant.lef)

picture-top:
	TOP_PLACED=$(TOP_PLACED) TOP_PICTURE_DEF=$(TOP_BUILD)/reports/placed.def \
		openroad -exit -no_init -no_splash flow/kylite_trg/picture.tcl > $(TOP_BUILD)/logs/picture.log
	klayout -zz -r flow/kylite_trg/picture.py -rd layout=$(TOP_BUILD)/reports/placed.def \
		-rd png=$(TOP_BUILD)/reports/placed.png -rd lefs=$(subst $(top_space),$(top_comma),$(strip $(TOP_PICTURE_LEFS)))

# PNG of the routed top's metal from its GDS
.PHONY: picture-top-routed
picture-top-routed:
	mkdir -p doc/images
	klayout -zz -rd gds=$(TOP_BUILD)/results/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp \
	  -rd png=doc/images/kylite_trg_routed.png -r flow/trg_quadrant/picture.py

# ======================================================================
# Last ECO
# ======================================================================
# Sign-off extracts the finished top's parasitics (--only parasitics,
# in a folder of its own), eco_final.tcl repairs the routed database on
# them and routes what it changed, and the top is finished again.
TOP_FINAL_PARASITICS ?= $(TOP_BUILD)/eco_parasitics
TOP_FINAL_ORFS = $(TOP_ORFS) NUM_CORES=$(TOP_ECO_CORES) \
	ECO_FINAL_SPEF_SLOW=$(abspath $(TOP_FINAL_PARASITICS)/parasitics/ss_100C_1v60.spef) \
	ECO_FINAL_SPEF_FAST=$(abspath $(TOP_FINAL_PARASITICS)/parasitics/ff_n40C_1v95.spef)

.PHONY: eco-top-final eco-top-final-stage
# The last ECO's edits end at their guides, and eco_route.tcl routes the
# whole top and repairs its antennas and slew in one session.
eco-top-final: finish-top
	signoff run signoff/kylite_trg.toml --only parasitics --out $(TOP_FINAL_PARASITICS) \
	  -D top_build=$(TOP_BUILD) -D quad_views=$(TOP_VIEW_DIR)
	$(MAKE) --no-print-directory eco-top-final-stage
	$(MAKE) --no-print-directory finish-top-stages

# Touch-up: the last ECO once more on the finished top, on sign-off's
# parasitics of that finish, routing only the nets that it changes, in
# a new session on the routed top. It is not part of signoff-top, since
# such routes stopped on RESET_B pins without access point (DRT-1231)
# on run c8 (run record top_route_19); the last ECO's own route repairs
# antennas and slew in its session instead (eco_route.tcl). Its
# input is kept as 5_5_eco_touch_input.odb, so that the target can start
# again. Since all but the changed nets keep sign-off's parasitics, the
# repair keeps 0.05 ns of setup, 0.08 ns of hold and 10% of slew to
# spare; tree nets over 0.7 ns are split, where the flow's timer read a
# pin of 0.762 ns at sign-off under 0.74 ns (run c7). The antenna pins
# of its input get their diodes before its route, and no round follows:
# on run c7 the rounds after a touch-up stood at 311 shorts of diode
# nets in the west strip, where its own route of 599 changed nets with
# 37 diodes had ended at none (run record top_route_18).
TOP_TOUCH_PARASITICS := $(TOP_BUILD)/touch_parasitics
TOP_TOUCH_ARGS ?= ECO_FINAL_SETUP_MARGIN=0.05 ECO_FINAL_HOLD_MARGIN=0.08 ECO_FINAL_SLEW_MARGIN=10 \
	ECO_FINAL_CLOCK_NET_SLEW=0.7 ECO_FINAL_ANTENNA_ROUNDS=0 ECO_PORT_REACH=0 \
	ECO_PORT_WINDOW=0.45 ECO_PORT_SPLIT_WINDOW=0.45

.PHONY: eco-top-touch eco-top-touch-stage
eco-top-touch:
	signoff run signoff/kylite_trg.toml --only parasitics --out $(TOP_TOUCH_PARASITICS) \
	  -D top_build=$(TOP_BUILD) -D quad_views=$(TOP_VIEW_DIR)
	cp $(TOP_BUILD)/results/5_5_eco_final_routed.odb $(TOP_BUILD)/results/5_5_eco_touch_input.odb
	$(MAKE) --no-print-directory eco-top-touch-stage
	$(MAKE) --no-print-directory finish-top-stages

eco-top-touch-stage:
	test -s $(TOP_BUILD)/results/5_5_eco_touch_input.odb
	$(MAKE) --no-print-directory eco-top-final-stage TOP_FINAL_PARASITICS=$(TOP_TOUCH_PARASITICS) \
	  ECO_FINAL_INPUT=5_5_eco_touch_input.odb ECO_FINAL_ROUTE=changed $(TOP_TOUCH_ARGS)

# The stage saves the detailed route before the diodes, so that
# eco-top-final-antenna starts again from there, or from its own result
# with ECO_FINAL_ANTENNA_INPUT=5_5_eco_final_routed.odb. Each step gives the
# router its own log, where it finds the pins of a stopped route.
.PHONY: eco-top-final-antenna
eco-top-final-stage:
	rm -f $(TOP_BUILD)/results/5_4_eco_final.odb $(TOP_BUILD)/results/5_4_eco_final_route.odb
	$(TOP_FINAL_ORFS) run RUN_SCRIPT=flow/kylite_trg/eco_final.tcl RUN_LOG_NAME_STEM=5_6_eco_final \
	  ECO_FINAL_LOG=$(abspath $(TOP_BUILD)/logs/5_6_eco_final.log)
	test -s $(TOP_BUILD)/results/5_4_eco_final.odb
	if [ "$(ECO_FINAL_ROUTE)" != changed ]; then \
	  $(TOP_FINAL_ORFS) run RUN_SCRIPT=flow/kylite_trg/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_final_route \
	    ECO_ROUND=_final ECO_GLOBAL_ROUTE=incremental; \
	fi
	test -s $(TOP_BUILD)/results/5_4_eco_final_route.odb
	$(MAKE) --no-print-directory eco-top-final-antenna

eco-top-final-antenna:
	rm -f $(TOP_BUILD)/results/5_3_fillcell.odb
	rm -f $(TOP_BUILD)/results/5_5_eco_final_routed.odb $(TOP_BUILD)/results/5_5_eco_final_slow.spef
	$(TOP_FINAL_ORFS) run RUN_SCRIPT=flow/kylite_trg/eco_final_antenna.tcl RUN_LOG_NAME_STEM=5_6_eco_final_antenna \
	  ECO_FINAL_LOG=$(abspath $(TOP_BUILD)/logs/5_6_eco_final_antenna.log)
	test -s $(TOP_BUILD)/results/5_5_eco_final_routed.odb
	$(MAKE) --no-print-directory $(if $(filter 1,$(ECO_FINAL_SLEW)),eco-top-final-slew,eco-top-final-fill)

# The slew round reads the antenna rounds' result with the slow corner's
# parasitics, extracted in a session of their own. It routes only the
# nets that it changes, which stops on pins without access point in
# this top (run record top_route_17), so it runs only with
# ECO_FINAL_SLEW=1, and eco-top-final-fill follows the antenna stage
# otherwise.
ECO_FINAL_SLEW ?= 0
.PHONY: eco-top-final-slew
eco-top-final-slew:
	rm -f $(TOP_BUILD)/results/5_3_fillcell.odb $(TOP_BUILD)/results/5_5_eco_final_slow.spef
	$(TOP_FINAL_ORFS) run RUN_SCRIPT=flow/kylite_trg/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_final_extract \
	  ECO_INPUT=5_5_eco_final_routed.odb ECO_EXTRACT_RULES=$(TOP_RCX_RULES).max.calibre \
	  ECO_EXTRACT_SPEF=$(abspath $(TOP_BUILD)/results/5_5_eco_final_slow.spef)
	test -s $(TOP_BUILD)/results/5_5_eco_final_slow.spef
	$(TOP_FINAL_ORFS) run RUN_SCRIPT=flow/kylite_trg/eco_final_slew.tcl RUN_LOG_NAME_STEM=5_6_eco_final_slew \
	  ECO_FINAL_LOG=$(abspath $(TOP_BUILD)/logs/5_6_eco_final_slew.log) \
	  ECO_FINAL_SLEW_SPEF=$(abspath $(TOP_BUILD)/results/5_5_eco_final_slow.spef)
	test -s $(TOP_BUILD)/results/5_3_fillcell.odb
	$(TOP_ORFS) do-5_route do-5_route.sdc

# The last ECO's result filled without the slew round, where the round
# is not run (eco_final_fill.tcl gives the reason)
.PHONY: eco-top-final-fill
eco-top-final-fill:
	rm -f $(TOP_BUILD)/results/5_3_fillcell.odb
	$(TOP_FINAL_ORFS) run RUN_SCRIPT=flow/kylite_trg/eco_final_fill.tcl RUN_LOG_NAME_STEM=5_6_eco_final_fill
	test -s $(TOP_BUILD)/results/5_3_fillcell.odb
	$(TOP_ORFS) do-5_route do-5_route.sdc

# ======================================================================
# Sign-off
# ======================================================================
.PHONY: signoff-top
signoff-top: eco-top-final
	signoff run signoff/kylite_trg.toml -D top_build=$(TOP_BUILD) -D quad_views=$(TOP_VIEW_DIR)
