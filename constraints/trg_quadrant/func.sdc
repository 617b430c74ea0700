# ------------------------------------------------------------------
# func.sdc                          trg_quadrant functional mode
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ==================================================================
# Clock clk
# ==================================================================
create_clock -name clk -period 12.500 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ==================================================================
# Drivers and loads
# ==================================================================
# Every pin faces a buf_4: the top's channel repeater or the port
# buffer of the neighbouring partition. The load is that buffer and
# up to 80 um of channel wire. The top's timing views of the partition
# are written without the driver, because the model would otherwise
# count it into every arc and the top would count it again.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ==================================================================
# Port budgets
# ==================================================================
# The top owns 6.25 ns beyond each pin, counted from the mean clock
# arrival at the partition's registers. Minimum delays take no credit
# for the outside path.
set outside [at_mean_arrival clk]

# Ingress
set_input_delay  {*}$outside -max 6.25 [get_ports {pix_valid pix_sof pix_abort pix_data*}]
set_input_delay  {*}$outside -min 0.00 [get_ports {pix_valid pix_sof pix_abort pix_data*}]

# Configuration
set_input_delay  {*}$outside -max 6.25 [get_ports cfg_*]
set_input_delay  {*}$outside -min 0.00 [get_ports cfg_*]

# Candidates
set_output_delay {*}$outside -max 6.25 [get_ports cand_*]
set_output_delay {*}$outside -min 0.00 [get_ports cand_*]

# State memory
set_input_delay  {*}$outside -max 6.25 [get_ports st_rd_data*]
set_input_delay  {*}$outside -min 0.00 [get_ports st_rd_data*]
set_output_delay {*}$outside -max 6.25 [get_ports {st_rd_en st_rd_addr* st_wr_*}]
set_output_delay {*}$outside -min 0.00 [get_ports {st_rd_en st_rd_addr* st_wr_*}]

# Horizontal, vertical and diagonal exchange
set_input_delay  {*}$outside -max 6.25 [get_ports {xh_in_* xv_in_* xd_in_*}]
set_input_delay  {*}$outside -min 0.00 [get_ports {xh_in_* xv_in_* xd_in_*}]
set_output_delay {*}$outside -max 6.25 [get_ports {xh_out_* xv_out_* xd_out_*}]
set_output_delay {*}$outside -min 0.00 [get_ports {xh_out_* xv_out_* xd_out_*}]

# Reset and test
set_input_delay  {*}$outside -max 6.25 [get_ports {rst_n scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -min 0.00 [get_ports {rst_n scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 6.25 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.00 [get_ports scan_out*]
