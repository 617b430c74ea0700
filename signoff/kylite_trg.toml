# ------------------------------------------------------------------
# kylite_trg.toml                   Top-level sign-off configuration
# ------------------------------------------------------------------
include = "signoff/kylite_trg.limits.toml"
design  = "designs/kylite_trg.json"

# Four partitions and eight SRAMs flattened for the decks take longer than
# a block's time-outs allow.
patience = 3

# The top's build folder, its copy of the partition's abstract and the
# partition's GDS; -D points a run at another build.
[vars]
top_build    = "build/kylite_trg"
quad_views   = "build/kylite_trg/views"
quad_gds     = "build/trg_quadrant/results/6_final.gds"
quad_netlist = "build/trg_quadrant/results/trg_quadrant.v"

[files]
synth = "$top_build/results/1_2_yosys.v"
odb   = "$top_build/results/6_final.odb"
gds   = "$top_build/results/6_final.gds"

# ---- Modes -------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/kylite_trg/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kylite_trg/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/kylite_trg/capture.sdc"]

# ---- Port budgets -----------------------------------------------
# The functional budgets are the specification's. Scan ports get 40% of
# the period each way, and in the test modes the functional ports keep
# their functional delays, which a 50 ns period meets with room.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 20.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift", "capture"]
output_ns = [0.0, 20.0]

[[timing.port]]
name     = "pix_*"
modes    = ["shift", "capture"]
input_ns = [0.0, 5.6]

[[timing.port]]
name      = "trig_*"
modes     = ["shift", "capture"]
output_ns = [0.0, 6.25]

[[timing.port]]
name      = "apb_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ---- Macros ------------------------------------------------------
# The layout is made with the run-time LEF, which adds antenna gate area
# to every SRAM input. Timing reads the kit's Liberty with its pin limits.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "$top_build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "trg_quadrant"
lef  = "$quad_views/trg_quadrant.lef"
gds  = "$quad_gds"
lib  = { slow = "$quad_views/trg_quadrant_slow.lib", typical = "$quad_views/trg_quadrant_typ.lib", fast = "$quad_views/trg_quadrant_fast.lib" }

# Gate-level runs take the partition's routed netlist, so that both levels
# are simulated as built and from the same random start.
netlist = "$quad_netlist"

# ---- Power -------------------------------------------------------
# The chip's supply pads sit every 217.6 um, one for every eighth strap
# of each net, on the four outer edges of the L and feed the strap ends
# there: met5 on the west and east edges, met4 on the south and north
# edges. The notch edges face the high-voltage control and the ADC and
# carry no feed. The lists are written by scripts/power_sources.py from
# the floorplan database.
[power]
# With a netlist for the gate-level runs, sign-off counts the partition
# by its Liberty, which states no power, and no longer adds the power of
# its own run. The figure that the partition's own sign-off reports is
# given here, so that power and drop count the four partitions.
macro_mw.trg_quadrant = 15.89

sources.VDD = [
  ["met5", 11.12, 38.08], ["met5", 11.12, 255.68], ["met5", 11.12, 473.28], ["met5", 11.12, 690.88],
  ["met5", 11.12, 908.48], ["met5", 11.12, 1126.08], ["met5", 11.12, 1343.68], ["met5", 11.12, 1561.28],
  ["met5", 11.12, 1778.88], ["met5", 11.12, 1996.48], ["met5", 11.12, 2214.08], ["met5", 11.12, 2431.68],
  ["met5", 2858.36, 38.08], ["met5", 2858.36, 255.68], ["met5", 2858.36, 473.28], ["met5", 2858.36, 690.88],
  ["met5", 2858.36, 908.48], ["met5", 2858.36, 1126.08], ["met5", 2858.36, 1343.68], ["met5", 2858.36, 1561.28],
  ["met4", 37.26, 14.86], ["met4", 254.38, 14.86], ["met4", 471.50, 14.86], ["met4", 688.62, 14.86],
  ["met4", 905.74, 14.86], ["met4", 1122.86, 14.86], ["met4", 1339.98, 14.86], ["met4", 1557.10, 14.86],
  ["met4", 1774.22, 14.86], ["met4", 1991.34, 14.86], ["met4", 2208.46, 14.86], ["met4", 2425.58, 14.86],
  ["met4", 2642.70, 14.86], ["met4", 37.26, 2601.78], ["met4", 254.38, 2601.78], ["met4", 471.50, 2601.78],
  ["met4", 688.62, 2601.78], ["met4", 905.74, 2601.78], ["met4", 1122.86, 2601.78], ["met4", 1339.98, 2601.78],
  ["met4", 1557.10, 2601.78], ["met4", 1774.22, 2601.78]
]
sources.VSS = [
  ["met5", 11.12, 24.48], ["met5", 11.12, 242.08], ["met5", 11.12, 459.68], ["met5", 11.12, 677.28],
  ["met5", 11.12, 894.88], ["met5", 11.12, 1112.48], ["met5", 11.12, 1330.08], ["met5", 11.12, 1547.68],
  ["met5", 11.12, 1765.28], ["met5", 11.12, 1982.88], ["met5", 11.12, 2200.48], ["met5", 11.12, 2418.08],
  ["met5", 2858.36, 24.48], ["met5", 2858.36, 242.08], ["met5", 2858.36, 459.68], ["met5", 2858.36, 677.28],
  ["met5", 2858.36, 894.88], ["met5", 2858.36, 1112.48], ["met5", 2858.36, 1330.08], ["met5", 2858.36, 1547.68],
  ["met4", 23.69, 12.14], ["met4", 240.81, 12.14], ["met4", 457.93, 12.14], ["met4", 675.05, 12.14],
  ["met4", 892.17, 12.14], ["met4", 1109.29, 12.14], ["met4", 1326.41, 12.14], ["met4", 1543.53, 12.14],
  ["met4", 1760.65, 12.14], ["met4", 1977.77, 12.14], ["met4", 2194.89, 12.14], ["met4", 2412.01, 12.14],
  ["met4", 2629.13, 12.14], ["met4", 2846.25, 12.14], ["met4", 23.69, 2599.06], ["met4", 240.81, 2599.06],
  ["met4", 457.93, 2599.06], ["met4", 675.05, 2599.06], ["met4", 892.17, 2599.06], ["met4", 1109.29, 2599.06],
  ["met4", 1326.41, 2599.06], ["met4", 1543.53, 2599.06], ["met4", 1760.65, 2599.06]
]

# ---- Crossings ---------------------------------------------------
# Each reset pin reaches only its own domain's reset synchroniser. The
# other side of the APB handshake takes the synchronised reset as data.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.*"]
modes  = ["func"]
reason = "core reset, asserted at once in the clk domain and released through its two-flop reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.*"]
modes  = ["func"]
reason = "APB reset, asserted at once in the pclk domain and released through its two-flop reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.held", "u_apb_reset.held"]
reason = "each domain's synchronised reset, taken by the other side of the APB handshake through a two-flop synchroniser of that side's clock; the clk side clears its handshake registers at its own edges while it sees the APB reset, and the pclk side raises no request and ends a waiting transfer with PSLVERR while it sees the core reset, through a synchroniser without reset that follows the core reset while presetn is asserted too"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
modes  = ["capture"]
reason = "scan enable, switched by the tester between shift and capture with no clock pulse within one core period of the change; its maximum delay bounds it to every load"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronisers, so the tester drives every asynchronous reset from the pins"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req", "u_apb.ack"]
reason = "four-phase APB request into clk and its acknowledge back into pclk, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.reg_addr", "u_apb.reg_write", "u_apb.reg_wdata"]
reason = "transfer loaded in pclk at the edge that raises the request and held until the next transfer starts, which comes only after the acknowledge has fallen or, after presetn, once the request has been low for the reset's minimum length; read in clk after the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.reg_rdata", "u_regfile.reg_error"]
reason = "response held in clk while the acknowledge is high, and read in pclk after the synchronised acknowledge"

[[crossing]]
scheme = "other"
from   = ["scan_lockup_pclk"]
modes  = ["shift", "capture"]
reason = "scan shift from the last clk register of chain 5 into the pclk registers, through a lockup latch that holds the bit while clk is high; the tester pulses both clocks together"

# ---- Unread ports ------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits [1:0] are ignored, as the interface states"

# ---- Scan --------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_pclk"]
reason = "lockup latch between the clk and pclk parts of scan chain 5"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the partitions' chains are stitched in the partition layout, while their RTL ties scan_out low"
