# ----------------------------------------------------------------------
# checks.mk                       Own checks on the built levels
# ----------------------------------------------------------------------

# ======================================================================
# Layout targets on the routed levels
# ======================================================================
MEASURE_BUILD     := build/measure
MEASURE_PARTITION ?= $(QUADRANT_RESULTS)/6_final.odb
MEASURE_TOP       ?= $(TOP_BUILD)/results/6_final.odb

.PHONY: measure-targets measure-targets-bad check-floorplan-quadrant-routed \
        check-floorplan-quadrant-routed-bad check-floorplan-top-routed check-floorplan-top-routed-bad

measure-targets:
	mkdir -p $(MEASURE_BUILD)
	$(OPENROAD) -python -exit -no_splash -threads 1 scripts/measure_targets.py \
	  --partition $(MEASURE_PARTITION) --top $(MEASURE_TOP) | tee $(MEASURE_BUILD)/measure_targets.txt

# Damaged copies of both levels, which the routed checks must reject
$(MEASURE_BUILD)/bad/partition.odb: $(MEASURE_PARTITION) tests/cases/measure_bad.tcl
	mkdir -p $(@D)
	MEASURE_ODB=$< MEASURE_BAD_ODB=$@ $(OPENROAD) -exit -no_init -no_splash tests/cases/measure_bad.tcl \
	  > $(MEASURE_BUILD)/bad/damage_partition.log

$(MEASURE_BUILD)/bad/top.odb: $(MEASURE_TOP) tests/cases/measure_bad.tcl
	mkdir -p $(@D)
	MEASURE_ODB=$< MEASURE_BAD_ODB=$@ $(OPENROAD) -exit -no_init -no_splash tests/cases/measure_bad.tcl \
	  > $(MEASURE_BUILD)/bad/damage_top.log

measure-targets-bad: $(MEASURE_BUILD)/bad/partition.odb $(MEASURE_BUILD)/bad/top.odb
	@if $(OPENROAD) -python -exit -no_splash -threads 1 scripts/measure_targets.py \
	    --partition $(MEASURE_BUILD)/bad/partition.odb --top $(MEASURE_BUILD)/bad/top.odb \
	    > $(MEASURE_BUILD)/bad/measure_targets.txt; then \
	  echo "measure_targets passed a damaged layout"; exit 1; \
	fi
	@for target in "partition utilisation" "partition cells" "partition clock gates" "partition channels" \
	    "vertical channel" "notch" "top clock gates"; do \
	  grep "^$$target  .*FAIL$$" $(MEASURE_BUILD)/bad/measure_targets.txt \
	    || { echo "measure_targets missed the damage to $$target"; exit 1; }; \
	done
	@echo "measure_targets rejected the damaged layout"

check-floorplan-quadrant-routed:
	$(QUADRANT_CHECK) CHECK_ODB=$(MEASURE_PARTITION) CHECK_REPORT=$(MEASURE_BUILD)/check_floorplan_routed.txt \
	  $(OPENROAD) -exit -no_init -threads 1 scripts/check_floorplan.tcl

check-floorplan-quadrant-routed-bad: $(MEASURE_BUILD)/bad/partition.odb
	@if $(QUADRANT_CHECK) CHECK_ODB=$< CHECK_REPORT=$(MEASURE_BUILD)/bad/check_floorplan.txt \
	    $(OPENROAD) -exit -no_init -threads 1 scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a damaged routed partition"; exit 1; \
	fi
	@for target in utilisation top_layer; do \
	  grep "^FAIL $$target " $(MEASURE_BUILD)/bad/check_floorplan.txt \
	    || { echo "check_floorplan missed the damage to $$target"; exit 1; }; \
	done
	@echo "check_floorplan rejected the damaged routed partition"

check-floorplan-top-routed:
	openroad -python -exit -no_splash -threads 1 scripts/check_floorplan_top.py \
	  --odb $(MEASURE_TOP) --config $(TOP_CONFIG)

check-floorplan-top-routed-bad: $(MEASURE_BUILD)/bad/top.odb
	@if openroad -python -exit -no_splash -threads 1 scripts/check_floorplan_top.py --odb $< --config $(TOP_CONFIG) \
	    > $(MEASURE_BUILD)/bad/check_floorplan_top.txt; then \
	  echo "check_floorplan_top passed a damaged routed top"; exit 1; \
	fi
	@for target in channel/NW layers/met5; do \
	  grep "^FAIL $$target" $(MEASURE_BUILD)/bad/check_floorplan_top.txt \
	    || { echo "check_floorplan_top missed the damage to $$target"; exit 1; }; \
	done
	@echo "check_floorplan_top rejected the damaged routed top"

# ======================================================================
# Four-state reset simulation
# ======================================================================
XSIM_BUILD    := build/xsim
XSIM_TOP      ?= $(TOP_BUILD)/results/6_final.v
XSIM_QUADRANT ?= $(QUADRANT_RESULTS)/6_final.v

.PHONY: xsim xsim-bad

xsim:
	python3 scripts/xsim.py $(XSIM_TOP) $(XSIM_QUADRANT) --out $(XSIM_BUILD)/run

# The check must reject a missing reset in either clock domain
xsim-bad:
	@for damage in pready:apb_pready core_reset:trig_valid; do \
	  name=$${damage%%:*}; port=$${damage##*:}; \
	  mkdir -p $(XSIM_BUILD)/bad_$$name; \
	  python3 tests/cases/xsim_bad.py $(XSIM_TOP) $(XSIM_BUILD)/bad_$$name/top.v --damage $$name || exit 1; \
	  if python3 scripts/xsim.py $(XSIM_BUILD)/bad_$$name/top.v $(XSIM_QUADRANT) --out $(XSIM_BUILD)/bad_$$name \
	      | tee $(XSIM_BUILD)/bad_$$name.log; then \
	    echo "xsim passed the $$name damage"; exit 1; \
	  fi; \
	  grep -q "^XSIM ERROR $$port unknown" $(XSIM_BUILD)/bad_$$name.log \
	    || { echo "xsim missed the unknown $$port of the $$name damage"; exit 1; }; \
	done
	@echo "xsim rejected both damaged netlists"

# ======================================================================
# Scan shift simulation
# ======================================================================
SCAN_SHIFT      := python3 scripts/scan_shift.py --build build/scan_shift
SCAN_SHIFT_QUAD ?= $(QUADRANT_RESULTS)/6_final.v
SCAN_SHIFT_TOP  ?= $(TOP_BUILD)/results/6_final.odb
SCAN_SHIFT_BAD  := build/scan_shift/bad

.PHONY: scan-shift-quadrant scan-shift-top scan-shift-bad

scan-shift-quadrant:
	$(SCAN_SHIFT) --level partition --netlist $(SCAN_SHIFT_QUAD)

scan-shift-top:
	$(SCAN_SHIFT) --level top --odb $(SCAN_SHIFT_TOP) --partition-netlist $(SCAN_SHIFT_QUAD)

# The simulation must reject crossed, broken and ungated chains
scan-shift-bad:
	python3 tests/cases/scan_shift_bad.py --netlist $(SCAN_SHIFT_QUAD) --output $(SCAN_SHIFT_BAD)/trg_quadrant_bad.v
	@if $(SCAN_SHIFT) --build $(SCAN_SHIFT_BAD) --level partition --netlist $(SCAN_SHIFT_BAD)/trg_quadrant_bad.v \
	    > $(SCAN_SHIFT_BAD)/report.log; then echo "scan_shift passed a damaged netlist"; exit 1; fi
	@for chain in 0 1 2; do grep "^$$chain .* FAIL *netlist:.*simulation: \(carries\|constant\)" $(SCAN_SHIFT_BAD)/report.log \
	    || { echo "scan_shift missed the damage to chain $$chain"; exit 1; }; done
	@grep "^3 .* FAIL *simulation:" $(SCAN_SHIFT_BAD)/report.log || { echo "scan_shift missed the damage to chain 3"; exit 1; }
	@echo "scan_shift rejected the damaged netlist"

# ======================================================================
# Flat timing across both levels
# ======================================================================
# Reads the netlists and SPEF files that the two sign-off runs leave in
# build/signoff, so it follows them.
.PHONY: flat-timing flat-timing-dev flat-timing-bad

# The top's netlist is the sign-off's export of the routed layout, which
# holds the antenna diodes that its SPEF connects; the flow's 6_final.v
# leaves them out, and 433 nets of run t22c were then only partly
# annotated.
flat-timing:
	python3 scripts/flat_timing.py --top-netlist build/signoff/kylite_trg/layout/final.v --out build/flat/final

# A development run on a clock-tree database, with placement estimates
flat-timing-dev:
	python3 scripts/flat_timing.py --top-odb $(TOP_BUILD)/results/4_cts.odb --top-views $(TOP_VIEW_DIR) \
	  --out build/flat/dev_run

flat-timing-bad:
	tests/cases/flat_timing_bad.sh --top-netlist build/flat/dev_run/top/kylite_trg.v \
	  --top-spef-slow build/flat/dev_run/top/kylite_trg.spef

# ======================================================================
# Partition pin order
# ======================================================================
# The committed table in doc/pin_order.rst must match the partition's
# abstract, and the check must reject a damaged abstract.
PIN_ORDER_RUN ?= q11
PIN_ORDER_BAD := build/pin_order

.PHONY: pin-order pin-order-check pin-order-bad

pin-order:
	python3 scripts/pin_table.py $(QUADRANT_RESULTS)/trg_quadrant.lef --run $(PIN_ORDER_RUN) --output doc/pin_order.rst

pin-order-check:
	python3 scripts/pin_table.py $(QUADRANT_RESULTS)/trg_quadrant.lef --run $(PIN_ORDER_RUN) --output doc/pin_order.rst --check

pin-order-bad:
	mkdir -p $(PIN_ORDER_BAD)
	python3 tests/cases/pin_order_bad.py $(QUADRANT_RESULTS)/trg_quadrant.lef $(PIN_ORDER_BAD)/trg_quadrant_bad.lef
	@if python3 scripts/pin_table.py $(PIN_ORDER_BAD)/trg_quadrant_bad.lef --run bad > $(PIN_ORDER_BAD)/report.txt; then \
	  echo "pin_table passed a damaged abstract"; exit 1; fi
	@for target in tracks "pairs xh" "pairs xd" "facing NW-NE" "facing NW-SE"; do \
	  grep "^FAIL $$target:" $(PIN_ORDER_BAD)/report.txt || { echo "pin_table missed the damage to $$target"; exit 1; }; done
	@echo "pin_table rejected the damaged abstract"

# ======================================================================
# Process antenna rule on the streamed GDS
# ======================================================================
# The flow's antenna check and sign-off's see only a level's own metal
# and the gate areas that the LEF states. The deck measures the rule
# again on each level's GDS, flat, with the metal and gates inside the
# cells, the SRAMs and the partition, and a driver or diode counted only
# from the layer that joins it.
ANTENNA_GDS_THREADS ?= 4
ANTENNA_GDS       = klayout -b -r scripts/antenna_gds.drc -rd threads=$(ANTENNA_GDS_THREADS)
ANTENNA_GDS_BUILD := build/antenna_gds
ANTENNA_CASES     := $(ANTENNA_GDS_BUILD)/cases

.PHONY: antenna-gds-quadrant antenna-gds-top antenna-gds-cases

antenna-gds-quadrant:
	mkdir -p $(ANTENNA_GDS_BUILD)
	$(ANTENNA_GDS) -rd input=$(QUADRANT_RESULTS)/6_final.gds -rd topcell=trg_quadrant \
	  -rd report=$(ANTENNA_GDS_BUILD)/trg_quadrant.lyrdb > $(ANTENNA_GDS_BUILD)/trg_quadrant.log
	tail -1 $(ANTENNA_GDS_BUILD)/trg_quadrant.txt

antenna-gds-top:
	mkdir -p $(ANTENNA_GDS_BUILD)
	$(ANTENNA_GDS) -rd input=$(TOP_BUILD)/results/6_final.gds -rd topcell=kylite_trg \
	  -rd report=$(ANTENNA_GDS_BUILD)/kylite_trg.lyrdb > $(ANTENNA_GDS_BUILD)/kylite_trg.log
	tail -1 $(ANTENNA_GDS_BUILD)/kylite_trg.txt

# The deck against the small layouts of tests/cases: each good case
# passes, each bad one fails with its number of met3 violations, and a
# layout without gates or a missing file gives no result.
ANTENNA_GOOD := short diode_met1
ANTENNA_BAD  := long:1 diode_met1_long:1 diode_met4:1 pin_datatype:1 placed_twice:2

antenna-gds-cases:
	python3 tests/cases/antenna_gds_cases.py --cells $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
	  --out $(ANTENNA_CASES)
	@for name in $(ANTENNA_GOOD); do \
	  $(ANTENNA_GDS) -rd input=$(ANTENNA_CASES)/$$name.gds -rd report=$(ANTENNA_CASES)/$$name.lyrdb \
	    > $(ANTENNA_CASES)/$$name.log || { echo "antenna_gds rejected $$name"; exit 1; }; done
	@for entry in $(ANTENNA_BAD); do name=$${entry%:*}; count=$${entry#*:}; \
	  if $(ANTENNA_GDS) -rd input=$(ANTENNA_CASES)/$$name.gds -rd report=$(ANTENNA_CASES)/$$name.lyrdb \
	    > $(ANTENNA_CASES)/$$name.log; then echo "antenna_gds passed $$name"; exit 1; fi; \
	  test "$$(grep -c '^met3 ' $(ANTENNA_CASES)/$$name.txt)" = $$count \
	    && grep -qx "antenna violations: $$count" $(ANTENNA_CASES)/$$name.txt \
	    || { echo "antenna_gds did not give $$count met3 violations on $$name"; exit 1; }; done
	@for name in no_gates missing; do \
	  if $(ANTENNA_GDS) -rd input=$(ANTENNA_CASES)/$$name.gds -rd report=$(ANTENNA_CASES)/$$name.lyrdb \
	    > $(ANTENNA_CASES)/$$name.log 2>&1 || test -e $(ANTENNA_CASES)/$$name.txt; then \
	    echo "antenna_gds gave a result on $$name"; exit 1; fi; done
	@echo "antenna_gds passed the good cases and rejected the bad ones"
