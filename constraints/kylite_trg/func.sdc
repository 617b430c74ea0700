# ----------------------------------------------------------------------
# func.sdc                        Top level, functional mode
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================
create_clock -name clk  -period 12.5 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# No latency is set before the tree. With ideal clocks the timer takes the
# partition's clock tree path out of its arcs at each corner, so that its
# registers and the top's stand on one edge, as the tree will balance them.
# That holds only for partition views written with the partition's tree.

# The flow reads this file with TOP_IN_FLOW set and leaves the test controls
# free, so that repair buffers their nets and sees the shift paths.
if {![info exists ::env(TOP_IN_FLOW)]} {
  # Scan enable and test mode are held low in operation
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ======================================================================
# Derates
# ======================================================================
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM has a typical view only, so its own arcs get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# ======================================================================
# Port drivers and loads
# ======================================================================
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# ======================================================================
# Slew
# ======================================================================
# The flow reads an SRAM view without the kit's 0.04 ns limit on address
# and mask pins, which stops repair at the slow corner. This limit binds
# repair instead. The kit's view, with its pin limit, is the one for
# sign-off, and the pin drivers are placed to meet it.
set_max_transition 0.75 [current_design]

# ======================================================================
# Port budgets
# ======================================================================
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Pixel ingress, west edge
set_input_delay {*}$clk_outside -max 5.6 [get_ports pix_*]
set_input_delay {*}$clk_outside -min 0.0 [get_ports pix_*]

# Trigger word, south edge
set_output_delay {*}$clk_outside -max 6.25 [get_ports trig_*]
set_output_delay {*}$clk_outside -min 0.0  [get_ports trig_*]

# APB, south edge
set_input_delay  {*}$pclk_outside -max 16.0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay  {*}$pclk_outside -min 0.0  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay {*}$pclk_outside -max 16.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -min 0.0  [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan ports, idle in this mode
set_input_delay  {*}$clk_outside -max 5.0 [get_ports scan_in*]
set_input_delay  {*}$clk_outside -min 0.0 [get_ports scan_in*]
if {[info exists ::env(TOP_IN_FLOW)]} {
  # Flow only: test_mode is static during test and held in every sign-off
  # mode, so its setup is timed nowhere. Its hold paths stay in for repair.
  set_input_delay {*}$clk_outside -max 5.0 [get_ports test_mode]
  set_input_delay {*}$clk_outside -min 0.0 [get_ports test_mode]
  set_false_path -setup -from [get_ports test_mode]

  # Scan enable gets the bound of sign-off's capture mode, so that repair
  # builds a tree for it
  set_input_delay 0.0 -max -clock clk [get_ports scan_en]
  set_max_delay 12.5 -from [get_ports scan_en] -to [get_clocks {clk pclk}]
}
set_output_delay {*}$clk_outside -max 5.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[6] scan_out[7]}]

# Chain 5 ends on the pclk registers, behind its lockup latch
set_output_delay {*}$pclk_outside -max 5.0 [get_ports {scan_out[5]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[5]}]

# ======================================================================
# Resets
# ======================================================================
# Both resets are asserted asynchronously and released through the
# reset synchronisers, so the pins carry a bound of one core period and
# no hold check.
set_input_delay 0.0 -clock clk  [get_ports rst_n]
set_input_delay 0.0 -clock pclk [get_ports presetn]
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ======================================================================
# clk and pclk crossing
# ======================================================================
# clk and pclk are asynchronous. Every path between them is a request,
# an acknowledge through a two-flop synchroniser, or data held stable
# until the synchronised handshake has passed. One core period bounds the
# skew between the data and its request, and the hold check is removed.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
