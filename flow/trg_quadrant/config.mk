# ------------------------------------------------------------------
# config.mk                         trg_quadrant flow settings
# ------------------------------------------------------------------

# ---- Design ------------------------------------------------------
export DESIGN_NAME            = trg_quadrant
export DESIGN_NICKNAME        = trg_quadrant
export PLATFORM               = sky130hd

export VERILOG_FILES          = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/trg_quadrant.json"))["files"]))')
export SDC_FILE               = constraints/trg_quadrant/func.sdc

# ---- Corners -----------------------------------------------------
LIBERTY_DIR                   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(LIBERTY_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES         = $(LIBERTY_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# Typical is timed only for the top's view of the partition
export TYP_LIB_FILES          = $(LIBERTY_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib

# ---- Synthesis ---------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ADDER_MAP_FILE         =

# ABC maps with the typical Liberty, so its target is the period
# divided by the slow-to-typical delay ratio of about 1.95.
export ABC_CLOCK_PERIOD_IN_PS = 6400

# ---- Floorplan ---------------------------------------------------
# 236 rows of 2.72 um and 1411 sites of 0.46 um: 649.06 x 647.36 um,
# 420,175 um2, under the specification's 421,000 um2 for 50% utilisation
# of the frozen design. The width is a multiple of the met2 pitch and
# the height of the met3 pitch, so that mirrored pins stay on their
# tracks. The core is flush with the die on the west and east. It
# stands one row inside on the south and north, because rows start on
# multiples of the row height and the outer rails must stay within the
# outline.
export DIE_AREA               = 0 0 649.06 647.36
export CORE_AREA              = 0 2.72 649.06 644.64

export FOOTPRINT_TCL          = flow/trg_quadrant/floorplan.tcl
export POST_FLOORPLAN_TCL     = flow/trg_quadrant/scan_replace.tcl
export PDN_TCL                = flow/trg_quadrant/pdn.tcl
export POST_PDN_TCL           = flow/trg_quadrant/pdn_pins.tcl

# ---- Placement ---------------------------------------------------
export PLACE_DENSITY          = 0.55
export BUFFER_PORTS_ARGS      = -buffer_cell sky130_fd_sc_hd__buf_4

export POST_GLOBAL_PLACE_TCL  = flow/trg_quadrant/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = flow/trg_quadrant/legalise.tcl

# ---- Repair ------------------------------------------------------
# Detailed routes and antenna diodes add load after the last repair, so
# repair aims 30% inside the slew limit and 20% inside the capacitance
# limit.
export SLEW_MARGIN            = 30
export CAP_MARGIN             = 20

# ---- Clock tree --------------------------------------------------
# Buffers every 100 um on the tree's long branches, and clock wires
# estimated on met4, where the router puts the trunks
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/trg_quadrant/clock_pre.tcl
export POST_CTS_TCL           = flow/trg_quadrant/cts.tcl
export QUADRANT_SDC           = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 0.10

# ---- Routing -----------------------------------------------------
export MIN_ROUTING_LAYER      = met1
export MAX_ROUTING_LAYER      = met4
# Port cells go beside their pins first, with their own repair
# (port_cells.tcl), and the stage is the partition's own
# (global_route.tcl)
export PRE_GLOBAL_ROUTE_TCL   = flow/trg_quadrant/port_cells.tcl

# The flow's own antenna repair after global routing has no ratio
# margin, so the hook repairs instead, with 30%.
export SKIP_ANTENNA_REPAIR    = 1
export POST_GLOBAL_ROUTE_TCL  = flow/trg_quadrant/route_post.tcl

# ---- Finishing ---------------------------------------------------
export USE_FILL               = 1
