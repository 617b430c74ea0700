# ----------------------------------------------------------------------
# config.mk                       Top-level flow settings
# ----------------------------------------------------------------------
export DESIGN_NAME     = kylite_trg
export DESIGN_NICKNAME = kylite_trg
export PLATFORM        = sky130hd

TOP_FLOW   = flow/kylite_trg
TOP_VIEWS ?= build/kylite_trg/views

SRAM     = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ======================================================================
# Synthesis
# ======================================================================
TOP_VERILOG ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/kylite_trg.json"))["files"]))')

# The partition is a black box, declared by its ports alone. Its RTL stays
# out, because the slang front end fails on the blackboxed module's
# generate names.
export VERILOG_FILES      = $(filter-out rtl/quadrant/%,$(TOP_VERILOG)) $(TOP_VIEWS)/trg_quadrant_ports.v
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = constraints/kylite_trg/func.sdc
export TOP_IN_FLOW        = 1

# The SDC is in ns, and the stock extraction would read 12.5 ps.
export ABC_CLOCK_PERIOD_IN_PS = 12500

# The kit's adder map and the stock ABC script made the 32-bit frame
# counter a chain of half adders, 0.28 ns short at placement.
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 1
export ADDER_MAP_FILE =

# Macro views: the SRAM's run-time copies and the partition's abstract
export ADDITIONAL_LEFS = $(TOP_VIEWS)/$(SRAM).lef $(TOP_VIEWS)/trg_quadrant.lef
QUAD_GDS ?= build/trg_quadrant/results/6_final.gds
export ADDITIONAL_GDS  = $(SRAM_KIT)/gds/$(SRAM).gds $(QUAD_GDS)

# Synthesis maps on the slow corner, since that is the one that binds.
# The partition's Liberty is taken where it is present, so that the
# netlist alone can be made without it. The layout targets make sure of
# it before the floorplan.
QUAD_SLOW_LIB = $(wildcard $(TOP_VIEWS)/trg_quadrant_slow.lib)
QUAD_FAST_LIB = $(wildcard $(TOP_VIEWS)/trg_quadrant_fast.lib)
export SLOW_LIB_FILES = $(CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(TOP_VIEWS)/$(SRAM).lib $(QUAD_SLOW_LIB)
export FAST_LIB_FILES = $(CELL_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(TOP_VIEWS)/$(SRAM).lib $(QUAD_FAST_LIB)
export ADDITIONAL_LIBS = $(TOP_VIEWS)/$(SRAM).lib $(QUAD_SLOW_LIB)
override export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# ======================================================================
# Floorplan
# ======================================================================
export DIE_AREA  = 0 0 2870 2615
export CORE_AREA = 10.12 10.88 2859.36 2603.04

# Regions, in um from the core's edges (derived in the specification, section 12)
export TOP_WEST_STRIP    = 200
export TOP_SOUTH_STRIP   = 140
export TOP_CHANNEL       = 40
export TOP_EAST_CHANNEL  = 200
export TOP_REGISTER_BAND = 30
export TOP_SRAM_GAP      = 60
export TOP_SRAM_HALO     = 20
# Rows end this far from the partition cluster's outer edges (pin access)
export TOP_PARTITION_HALO = 30
export TOP_EAST_MARGIN   = 32

# North-east notch for the high-voltage control and housekeeping ADC
export TOP_NOTCH = 1914 1569 2870 2615

export FOOTPRINT_TCL       = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW)/pin_drivers.tcl

export IO_PLACER_H = met3
export IO_PLACER_V = met2

# ======================================================================
# Parasitic estimates
# ======================================================================
# Layer and wire RC fitted to the routed extraction of run t13, at the
# slow and fast corners (specification, section 12.5). With the
# platform's values the global route read setup 1.05 ns better than
# extraction, and long-net slew at 0.8 of it.
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# ======================================================================
# Placement
# ======================================================================
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/global_place_post.tcl
# The detailed placement's improver ignores the frame-control copies'
# fences (frame_copies.tcl) and left three cells across them (DPL-0008,
# run t27), so it is not run.
export ENABLE_DPO             = 0
export PRE_DETAIL_PLACE_TCL   = $(TOP_FLOW)/place_hooks.tcl

# ======================================================================
# Clock tree
# ======================================================================
# The trunk and the roots are built by the hooks, and timing is repaired
# only once the SDC has been read again with the tree in place.
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE           = constraints/kylite_trg/func.sdc
export HOLD_SLACK_MARGIN      = 0.05

# Clock nets whose loads lie further than TOP_CLOCK_REACH um by a path
# round the macros get clkbuf_16 repeaters TOP_CLOCK_STEP um apart
# (clock_repeaters.tcl); 0 turns the step off. With repeaters at a reach
# of 350 um (run t20, 76 repeaters) and of 700 um (run t21, 18), the
# global route kept 300 and 275 overflowing gcell edges at the mouths of
# the cluster's column channel, where t18's tree had none, and t20's
# detailed route stalled at 448 violations there (run record
# top_route_7). The step stays off until the repeaters keep out of the
# channels.
export TOP_CLOCK_REACH = 0
export TOP_CLOCK_STEP  = 450

# A clock gate drives its registers through one buffer in place of the
# builder's tree where that tree holds no more than this many registers
# (gate_leaves.tcl)
export TOP_GATE_LEAVES    = 24
export TOP_GATE_LEAF_CELL = sky130_fd_sc_hd__clkbuf_8

# ======================================================================
# Routing
# ======================================================================
# met5 carries the power grid alone.
export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/route_pre.tcl

# Repair after global routing would put buffers back into the partition
# channels, so the routed database is repaired by ECO instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL    = $(TOP_FLOW)/detail_route_pre.tcl

# Antennas are repaired by jumpers on the global routes
# (global_route_antenna.tcl), with 30% margin on the ratio, and by diodes
# after the ECO's detailed route (eco_antenna.tcl). The flow's own
# repairs are not used.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export TOP_ANTENNA_ITERATIONS       = 3
export TOP_ANTENNA_MARGIN           = 30

# ======================================================================
# ECO on the routed database (eco.tcl, eco_route.tcl)
# ======================================================================
# The rounds' own settings are in top.mk. Clock pins over 0.17 ns of
# slew at the slow corner get a buffer of their own, because the long
# leaves' slew at slow is 1.13 to 1.6 times that at typical, where the
# clock slew limit is 0.15 ns (run t12). Clock buffer inputs over
# ECO_CLOCK_NET_SLEW get a repeater. The clk port registers more than
# 0.3 ns ahead of their mean get a clkbuf_4, inside sign-off's 0.5 ns.
# A register on a branch net whose nearest leaf is over 450 um away gets
# a clkbuf_4 of its own instead of the move (run t24 moved one 1,492 um).
# Slew is repaired 20% and capacitance 35% inside the limits. In the first
# round, setup is repaired with 0.1 ns and hold with 0.15 ns to spare.
# With the wire RC fitted to extraction the global route reads hold
# within 0.05 ns of it (run t13), where the platform's values read it
# 0.26 to 0.38 ns better (run t12). Antenna diodes are sized for 30%
# beyond the rule.
export ECO_ROUND                 ?= 1
export ECO_INPUT                 ?= 5_2_route.odb
export ECO_PARASITICS            ?= global_route
export ECO_GLOBAL_ROUTE          ?= incremental
export ECO_BALANCE               ?= 99
export ECO_CLOCK_SLEW            ?= 0.17
export ECO_CLOCK_MOVE_REACH      ?= 450
export ECO_CLOCK_NET_SLEW        ?= 99
export ECO_PORT_SPREAD           ?= 0.3
export ECO_SLEW_MARGIN           ?= 20
export ECO_CAP_MARGIN             = 35
export ECO_SETUP_MARGIN          ?= 0.1
export ECO_HOLD_MARGIN           ?= 0.15
export ECO_ANTENNA_ROUNDS        ?= 0
export ECO_ANTENNA_MARGIN         = 30
# Antenna repair on the detailed wires in the session of each whole-top
# route (eco_route.tcl): a diode beside each pin over the rule and a
# detailed route of the diodes, at most this many times
export ECO_ROUTE_ANTENNA_ITERATIONS ?= 3
# Then nets with a pin over the slew limit (ns) less this margin (%) at
# the slow corner, on the wires extracted with these rules, are split
# and routed in the same session, at most this many passes; a margin of
# 0 turns it off
export ECO_ROUTE_SLEW_LIMIT         ?= 0.75
export ECO_ROUTE_SLEW_MARGIN        ?= 5
export ECO_ROUTE_SLEW_PASSES        ?= 2
export ECO_ROUTE_RCX_RULES          ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
# In the first round, a clock net whose global route runs longer than
# ECO_CLOCK_ROUTE_LENGTH um gets a clkbuf_16 on its route every
# ECO_CLOCK_ROUTE_SPAN um (clock_guides.tcl); 0 turns it off.
export ECO_CLOCK_ROUTE_LENGTH    ?= 0
export ECO_CLOCK_ROUTE_SPAN      ?= 1000
# The last ECO (eco_final.tcl) reads the routed top without fillers and
# the parasitics that sign-off extracted from it. Slew is repaired 30%
# inside the limit: at 50%, run t29's repair resized 3,011 cells and
# added 1,056 buffers (17,771 pins of t27 lie over 0.375 ns, 2,852 over
# 0.525 ns), and the incremental global route of its 7,912 changed nets
# had not ended after 75 minutes. At 30%, run t24 had 40 diodes and two
# repeater inputs up to 0.798 ns after the antenna rounds, which the
# slew round after them mends (eco_final_antenna.tcl). Setup and hold
# were repaired with 0.05 ns to spare, since the parasitics are
# sign-off's; on run c6 sign-off then gave setup 0.22 ns below the
# repair's figure (+0.18 to -0.041 ns) and hold at ff 0.14 ns below it
# (+0.05 to -0.092 ns), after the route of the whole top that follows
# the repair, so setup now has 0.1 ns and hold 0.15 ns to spare.
# Rounds of diodes follow, each routed incrementally. On run c6 the
# first round's route stopped on register reset pins without access
# point (DRT-1231) and with their reset nets taken up stood at 6,028
# violations (run record top_route_17), so the rounds leave nets that
# reach a reset pin (is_reset_net in eco_procs.tcl). On run c7 two
# rounds then took the last ECO's route from 230 nets over the rule to
# 41 and 21, each route ending at 0 violations (run record
# top_route_18).
export ECO_FINAL_INPUT           ?= 5_5_eco1_routed.odb
export ECO_FINAL_ROUTE           ?= whole
export ECO_FINAL_ANTENNA_INPUT   ?= 5_4_eco_final_route.odb
export ECO_FINAL_SLEW_MARGIN     ?= 30
export ECO_FINAL_SETUP_MARGIN    ?= 0.1
export ECO_FINAL_HOLD_MARGIN     ?= 0.15
# Clock splits before the balance (clock_split.tcl). Over the sign-off
# run's 223 register clock pins over 150 ps at tt, the slew at ss was
# 1.57 to 1.65 times that at tt, and every leaf with a pin over 140 ps
# at tt had one over 0.228 ns at ss (run c6). On tree nets the flow's
# timer read up to 10% over sign-off (0.925 against 0.840 ns at ss on
# the worst net of run c6); at 0.45 ns it split 17 tree nets, SRAM taps
# and the root among them, and left the gates' balance worse, while
# sign-off had found only that one net over the limit of 0.75 ns.
export ECO_FINAL_CLOCK_NET_SLEW  ?= 0.8
export ECO_FINAL_CLOCK_NET_REACH ?= 400
export ECO_FINAL_LEAF_SLEW       ?= 0.21
export ECO_FINAL_LEAF_GROUP      ?= 8
export ECO_FINAL_LEAF_REACH      ?= 250
# A pin of the input route over this side-area ratio has its net split
# before it gets a diode (eco_final.tcl)
export ECO_FINAL_ANTENNA_SPLIT   ?= 2400
# A scan output with less slack than this loses its repeaters to the
# repair (scan_tail.tcl)
export ECO_SCAN_TAIL_MARGIN      ?= 0.3
# Antenna rounds after the last ECO's route, in a session of their own
# (eco_final_antenna.tcl). Off: on run c8 the first round's route, after
# three stops on RESET_B pins without access point, stood at 5,613
# violations; the repair in the session of the route (eco_route.tcl)
# stands in for the rounds.
export ECO_FINAL_ANTENNA_ROUNDS  ?= 0
export ECO_FINAL_POST_SLEW_MARGIN ?= 10
# A net that the slew round leaves over the slew limit, or a pin that
# the antenna rounds leave over the rule, is split by this buffer
# halfway from its driver (eco_final_slew.tcl)
export ECO_SPLIT_CELL            ?= sky130_fd_sc_hd__buf_8
# Stops on a pin without access point before an ECO's detailed route
# takes up every wire (eco_procs.tcl)
export ECO_ROUTE_STOPS           ?= 8
# Times the last ECO routes again the nets that its router's final
# report names (eco_route_cleanup in eco_procs.tcl)
export ECO_ROUTE_CLEANUP_TRIES   ?= 2
# Its clock-gate balance (gate_balance.tcl) puts ECO_GATE_DELAY_CELL and
# ECO_GATE_FINE_CELL ahead of early gates, or takes the tree stage's out
# ahead of late ones, on a gate more than ECO_GATE_TOLERANCE ns off that
# gains at least ECO_GATE_GAIN ns by it, each cell taken out or put in
# counting as ECO_GATE_EDIT_COST ns against its choice, and may move a late gate's
# clock pin up the tree to a buffer within ECO_GATE_REACH um. A gate's
# place is the ungated registers' mean arrival, less ECO_GATE_EARLY for
# the gates that it names, or the mean arrival of the partitions'
# registers (ECO_GATE_PARTITION's clock pins and the insertion delay of
# its slow view) less ECO_GATE_PARTITION_EARLY. The snapshot registers
# capture the partitions' candidates, whose registers are clocked
# 0.11 ns before the partitions' mean, and the candidates' hold-side
# budget is -0.25 ns (specification, section 7.4). On the flat timing of
# runs t32 and t34 the worst candidate's hold-side figure was -0.37 ns
# less the snapshot registers' arrival after the candidate registers'
# (-0.32 ns at -0.05 ns, -0.55 ns at +0.13 ns), while the ungated
# registers stood 0.18 ns before the partitions' registers on t32 and
# 0.02 ns after them on t34 (run record top_route_13). The figure is
# then the aim less 0.48 ns less the gate's distance from its place, and
# the snapshot registers aim 0.40 ns before the partitions' registers:
# -0.08 ns in place, -0.18 ns for a gate left ECO_GATE_TOLERANCE late.
export ECO_GATE_DELAY_CELL       ?= sky130_fd_sc_hd__clkdlybuf4s50_2
export ECO_GATE_FINE_CELL        ?= sky130_fd_sc_hd__clkbuf_2
export ECO_GATE_TOLERANCE        ?= 0.10
export ECO_GATE_GAIN             ?= 0.05
export ECO_GATE_EDIT_COST        ?= 0.025
export ECO_GATE_REACH            ?= 200
export ECO_GATE_EARLY            ?=
export ECO_GATE_PARTITION        ?= trg_quadrant
export ECO_GATE_PARTITION_EARLY  ?= u_merge_*.u_snap_gate.u_icg 0.40
# The balance of the gates and port registers runs this many passes,
# each after the last one's new nets are estimated (eco_final.tcl)
export ECO_GATE_PASSES           ?= 2
# The registers on port paths of clk are brought within ECO_PORT_WINDOW
# ns of the mean arrival of all its registers (sign-off allows 0.5 ns):
# an early one by delay ahead of its leaf, landing ECO_PORT_MARGIN ns
# inside the window, a late one by hanging a buffer above it on its
# driver's input net where the new wire is at most ECO_PORT_REACH um
# longer (port_balance.tcl). The window leaves 0.15 ns for the route
# and the antenna rounds that follow.
export ECO_PORT_WINDOW           ?= 0.35
export ECO_PORT_MARGIN           ?= 0.10
export ECO_PORT_REACH            ?= 100
# Port registers still this late after those edits get a leaf of their
# own (port_balance_split_late)
export ECO_PORT_SPLIT_WINDOW     ?= 0.3
# A gate more than TOP_DETOUR um off the way of a critical path is copied
# onto it (detours.tcl)
export TOP_DETOUR                 = 1000

# ======================================================================
# Finishing
# ======================================================================
export USE_FILL              = 1
export POST_DENSITY_FILL_TCL = $(TOP_FLOW)/fill_post.tcl
