# ------------------------------------------------------------------
# views.mk                          Hand-off views of both levels
# ------------------------------------------------------------------

# ==================================================================
# Sources and corners
# ==================================================================
VIEWS_DIR   ?= build/views
TOP_VIEWS   ?= $(TOP_VIEW_DIR)
VIEWS_TOP    = $(TOP_BUILD)/results
VIEWS_SRAM   = $(TOP_VIEWS)/$(TOP_SRAM)
VIEWS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEWS_RCX   := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

VIEWS_CORNERS  := slow typ fast
VIEWS_LIB_slow := $(VIEWS_CELLS)/sky130_fd_sc_hd__ss_100C_1v60.lib
VIEWS_LIB_typ  := $(VIEWS_CELLS)/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEWS_LIB_fast := $(VIEWS_CELLS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
VIEWS_RCX_slow := $(VIEWS_RCX).max.calibre
VIEWS_RCX_typ  := $(VIEWS_RCX).nom.calibre
VIEWS_RCX_fast := $(VIEWS_RCX).min.calibre

VIEWS_CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                 $(VIEWS_SRAM).lef $(QUADRANT_RESULTS)/trg_quadrant.lef
VIEWS_THREADS := 3

# ==================================================================
# Views
# ==================================================================
# Copies of the GDS, the partition's own LEF and Liberty views and the
# SDC, then one session a corner and level that extracts the routed
# database and writes its SPEF. The top's sessions also write its
# Liberty view, and the slow ones its LEF and both netlists.
.PHONY: views check-views check-views-bad

views:
	mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/sdc/kylite_trg $(VIEWS_DIR)/sdc/trg_quadrant
	cp $(VIEWS_TOP)/6_final.gds $(VIEWS_DIR)/kylite_trg.gds
	cp $(QUADRANT_RESULTS)/6_final.gds $(VIEWS_DIR)/trg_quadrant.gds
	cp $(QUADRANT_RESULTS)/trg_quadrant.lef $(QUADRANT_RESULTS)/trg_quadrant_{slow,typ,fast}.lib $(VIEWS_DIR)
	cp constraints/kylite_trg/{func,shift,capture}.sdc $(VIEWS_DIR)/sdc/kylite_trg
	cp constraints/trg_quadrant/{func,shift,capture}.sdc constraints/trg_quadrant/budgets.tcl $(VIEWS_DIR)/sdc/trg_quadrant
	for corner in $(VIEWS_CORNERS); do \
	  start=$$SECONDS; \
	  case $$corner in \
	    slow) libs="$(VIEWS_LIB_slow)"; rules=$(VIEWS_RCX_slow); first=1 ;; \
	    typ)  libs="$(VIEWS_LIB_typ)";  rules=$(VIEWS_RCX_typ);  first= ;; \
	    fast) libs="$(VIEWS_LIB_fast)"; rules=$(VIEWS_RCX_fast); first= ;; \
	  esac; \
	  VIEW_LIBERTY="$$libs $(VIEWS_SRAM).lib $(QUADRANT_RESULTS)/trg_quadrant_$$corner.lib" VIEW_RULES=$$rules \
	  VIEW_ODB=$(VIEWS_TOP)/6_final.odb VIEW_SPEF=$(VIEWS_DIR)/kylite_trg_$$corner.spef \
	  VIEW_SDC=constraints/kylite_trg/func.sdc VIEW_LIB=$(VIEWS_DIR)/kylite_trg_$$corner.lib \
	  VIEW_NETLIST=$${first:+$(VIEWS_DIR)/kylite_trg.v} VIEW_LEF=$${first:+$(VIEWS_DIR)/kylite_trg.lef} \
	  VIEW_CELL_LEF="$(VIEWS_CELL_LEF)" \
	    $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS) scripts/views.tcl \
	    > $(VIEWS_DIR)/logs/kylite_trg_$$corner.log 2>&1 || exit 1; \
	  echo "views: kylite_trg $$corner in $$((SECONDS - start)) s"; \
	  start=$$SECONDS; \
	  VIEW_LIBERTY="$$libs" VIEW_RULES=$$rules \
	  VIEW_ODB=$(QUADRANT_RESULTS)/6_final.odb VIEW_SPEF=$(VIEWS_DIR)/trg_quadrant_$$corner.spef \
	  VIEW_SDC= VIEW_LIB= VIEW_NETLIST=$${first:+$(VIEWS_DIR)/trg_quadrant.v} VIEW_LEF= \
	    $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS) scripts/views.tcl \
	    > $(VIEWS_DIR)/logs/trg_quadrant_$$corner.log 2>&1 || exit 1; \
	  echo "views: trg_quadrant $$corner in $$((SECONDS - start)) s"; \
	done
	$(MAKE) --no-print-directory views-manifest
	$(MAKE) --no-print-directory check-views

# ---- Manifest ----------------------------------------------------
VIEWS_COMMIT = $(shell git rev-parse HEAD)$(shell git diff --quiet HEAD -- || echo ' with uncommitted changes')

define VIEWS_SOURCES
View                              Made from
kylite_trg.gds                    $(VIEWS_TOP)/6_final.gds
kylite_trg.lef                    $(VIEWS_TOP)/6_final.odb, slow session of scripts/views.tcl
kylite_trg_slow.lib               $(VIEWS_TOP)/6_final.odb, slow session, typical $(TOP_SRAM)
kylite_trg_typ.lib                $(VIEWS_TOP)/6_final.odb, typical session
kylite_trg_fast.lib               $(VIEWS_TOP)/6_final.odb, fast session, typical $(TOP_SRAM)
kylite_trg.v                      $(VIEWS_TOP)/6_final.odb, slow session
kylite_trg_{slow,typ,fast}.spef   $(VIEWS_TOP)/6_final.odb, OpenRCX max, nom and min rules
trg_quadrant.gds                  $(QUADRANT_RESULTS)/6_final.gds
trg_quadrant.lef                  $(QUADRANT_RESULTS)/trg_quadrant.lef
trg_quadrant_{slow,typ,fast}.lib  $(QUADRANT_RESULTS)/trg_quadrant_{slow,typ,fast}.lib
trg_quadrant.v                    $(QUADRANT_RESULTS)/6_final.odb, slow session
trg_quadrant_{slow,typ,fast}.spef $(QUADRANT_RESULTS)/6_final.odb, OpenRCX max, nom and min rules
sdc/kylite_trg/                   constraints/kylite_trg
sdc/trg_quadrant/                 constraints/trg_quadrant
endef

.PHONY: views-manifest
views-manifest: export VIEWS_SOURCES := $(VIEWS_SOURCES)
views-manifest:
	{ echo "Kylite-TRG hand-off views"; \
	  echo; \
	  echo "Commit   $(VIEWS_COMMIT)"; \
	  echo "Written  $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo "SRAM     $(VIEWS_SRAM).lib"; \
	  echo; \
	  echo "The SRAM has a typical Liberty view only, so the top's slow and fast"; \
	  echo "Liberty views are estimates."; \
	  echo; \
	  echo "$$VIEWS_SOURCES"; \
	  echo; \
	  cd $(VIEWS_DIR) && sha256sum *.gds *.lef *.lib *.v *.spef sdc/*/*; \
	} > $(VIEWS_DIR)/manifest.txt

# ==================================================================
# Checks
# ==================================================================
# Each Liberty view against its level's netlist and SPEF at the same
# corner, and each LEF view against its GDS and netlist. The Liberty,
# LEF, GDS and SPEF views under test are taken from VIEWS_CHECKED, and
# the netlists and SDC from VIEWS_DIR.
STA ?= sta

VIEWS_CHECKED       ?= $(VIEWS_DIR)
VIEWS_CHECK         ?= $(VIEWS_DIR)/check
VIEWS_CHECK_CORNERS ?= $(VIEWS_CORNERS)
VIEWS_LAYERS        := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

# Timing agrees within 10 ps; the views of run t22f agree within 5 ps
VIEWS_TOLERANCE := 0.010 0

# First and last bit of each group
VIEWS_TOP_PORTS      := pix_nw_data pix_se_valid apb_paddr apb_pwdata apb_psel \
                        trig_word trig_valid apb_prdata apb_pready scan_out
VIEWS_QUADRANT_PORTS := pix_data pix_valid cfg_gain xh_in_pix xv_in_pers xd_in_pix st_rd_data \
                        cand_list cand_done xh_out_pix xv_out_pers xd_out_pix st_wr_data st_rd_addr

# A run that stops without a FAIL line of its own is a FAIL too.
# log, run name
views_result = \
  status=$$?; grep -E '^(PASS|FAIL) ' $(1) >> $(VIEWS_CHECK)/results.txt; \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(1); then \
    echo "FAIL run/$(2) stopped with status $$status, see $(1)" >> $(VIEWS_CHECK)/results.txt; \
  fi

# level, corner, libraries of the netlist, ports
views_timing = \
  CHECK_STEP=netlist CHECK_LIBERTY="$(3)" CHECK_NETLIST=$(VIEWS_DIR)/$(1).v CHECK_TOP=$(1) CHECK_CORNER=$(2) \
  CHECK_SPEF=$(VIEWS_CHECKED)/$(1)_$(2).spef VIEW_SDC=$(VIEWS_DIR)/sdc/$(1)/func.sdc CHECK_PORTS="$(4)" \
  CHECK_TABLE=$(VIEWS_CHECK)/$(1)_$(2).txt \
    $(STA) -no_init -exit scripts/check_views.tcl > $(VIEWS_CHECK)/$(1)_$(2)_netlist.log 2>&1; \
  $(call views_result,$(VIEWS_CHECK)/$(1)_$(2)_netlist.log,$(1)-$(2)-netlist); \
  CHECK_STEP=model CHECK_MODEL=$(VIEWS_CHECKED)/$(1)_$(2).lib CHECK_TOP=$(1) CHECK_CORNER=$(2) \
  CHECK_TABLE=$(VIEWS_CHECK)/$(1)_$(2).txt CHECK_TOLERANCE="$(VIEWS_TOLERANCE)" \
    $(STA) -no_init -exit scripts/check_views.tcl > $(VIEWS_CHECK)/$(1)_$(2)_model.log 2>&1; \
  $(call views_result,$(VIEWS_CHECK)/$(1)_$(2)_model.log,$(1)-$(2)-model)

check-views:
	mkdir -p $(VIEWS_CHECK)
	rm -f $(VIEWS_CHECK)/results.txt
	for corner in $(VIEWS_CHECK_CORNERS); do \
	  case $$corner in \
	    slow) libs="$(VIEWS_LIB_slow)" ;; \
	    typ)  libs="$(VIEWS_LIB_typ)" ;; \
	    fast) libs="$(VIEWS_LIB_fast)" ;; \
	  esac; \
	  $(call views_timing,kylite_trg,$${corner},$$libs $(VIEWS_SRAM).lib $(VIEWS_DIR)/trg_quadrant_$$corner.lib,$(VIEWS_TOP_PORTS)); \
	  $(call views_timing,trg_quadrant,$${corner},$$libs,$(VIEWS_QUADRANT_PORTS)); \
	done
	$(PYTHON_EXE) scripts/check_views.py --top kylite_trg --lef $(VIEWS_CHECKED)/kylite_trg.lef \
	  --gds $(VIEWS_CHECKED)/kylite_trg.gds --netlist $(VIEWS_DIR)/kylite_trg.v --layers $(VIEWS_LAYERS) \
	  --instances trg_quadrant=4 $(TOP_SRAM)=8 --outline \
	  $(foreach view,trg_quadrant.lef trg_quadrant_slow.lib trg_quadrant_typ.lib trg_quadrant_fast.lib, \
	    --same $(TOP_VIEWS)/$(view) $(VIEWS_DIR)/$(view)) \
	  > $(VIEWS_CHECK)/layout_kylite_trg.log 2>&1; \
	  $(call views_result,$(VIEWS_CHECK)/layout_kylite_trg.log,kylite_trg-layout)
	$(PYTHON_EXE) scripts/check_views.py --top trg_quadrant --lef $(VIEWS_CHECKED)/trg_quadrant.lef \
	  --gds $(VIEWS_CHECKED)/trg_quadrant.gds --netlist $(VIEWS_DIR)/trg_quadrant.v --layers $(VIEWS_LAYERS) \
	  > $(VIEWS_CHECK)/layout_trg_quadrant.log 2>&1; \
	  $(call views_result,$(VIEWS_CHECK)/layout_trg_quadrant.log,trg_quadrant-layout)
	@cat $(VIEWS_CHECK)/results.txt
	@! grep -q '^FAIL' $(VIEWS_CHECK)/results.txt && grep -q '^PASS' $(VIEWS_CHECK)/results.txt

# ---- Damaged views -----------------------------------------------
# The checks must reject views damaged by tests/cases/views_bad.py, at
# the slow corner
VIEWS_BAD := $(VIEWS_DIR)/bad

check-views-bad:
	mkdir -p $(VIEWS_BAD)
	$(PYTHON_EXE) tests/cases/views_bad.py --views $(VIEWS_DIR) --top-views $(TOP_VIEWS) --bad $(VIEWS_BAD) \
	  --sram $(TOP_SRAM)
	@if $(MAKE) --no-print-directory check-views VIEWS_CHECKED=$(VIEWS_BAD) VIEWS_CHECK=$(VIEWS_BAD)/check \
	    VIEWS_CHECK_CORNERS=slow TOP_VIEWS=$(VIEWS_BAD)/top_views > $(VIEWS_BAD)/check.log 2>&1; then \
	  echo "check_views passed damaged views"; exit 1; \
	fi
	@for failure in "timing/kylite_trg-slow pix_nw_data\[0\] +clk +setup" \
	    "timing/kylite_trg-slow trig_word\[0\] +clk +clock-to-output" \
	    "timing/trg_quadrant-slow cand_done +clk +clock-to-output" "spef/trg_quadrant-slow" \
	    "ports/kylite_trg .*apb_select" "pins/kylite_trg .*trig_word\[0\]@met" \
	    "instances/$(TOP_SRAM) +7 placed" "outline/kylite_trg .*obstruction differs" \
	    "ports/trg_quadrant .*cand_finished" "same/trg_quadrant.lef"; do \
	  grep -E "^FAIL $$failure" $(VIEWS_BAD)/check/results.txt \
	    || { echo "check_views missed the damage to $$failure"; exit 1; }; \
	done
	@echo "check_views rejected the damaged views"
