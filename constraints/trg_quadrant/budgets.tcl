# ------------------------------------------------------------------
# budgets.tcl                       trg_quadrant port budgets
# ------------------------------------------------------------------
# The partition's port budgets by group and mode, the one place that
# the three SDC files take them from. The derivation from the
# floorplan is in the specification, section 7.4 (Port budgets of the
# partition). Each budget is the time that the top owns beyond the
# pin, counted from the mean clock arrival at the partition's
# registers.
#
# Each group: input or output, ports, the maximum delay in ns in func,
# shift and capture, then the minimum delay in ns in every mode. The
# groups whose top end lies far off or behind a wide fan-out keep more
# than half the period, and the partition the rest. A negative minimum
# leaves the top's capture clock that much later than the partition's
# registers, so the partition holds its outputs that much longer.
# scan_en and test_mode are held by case analysis in the test modes and
# have no budget there.
set ::quadrant_budgets {
  frame_control input  {pix_valid pix_sof}                         {7.00  7.00  7.00}   0.00
  frame_abort   input  {pix_abort}                                 {6.50  6.50  6.50}   0.00
  pixel_data    input  {pix_data*}                                 {6.25  6.25  6.25}   0.00
  configuration input  {cfg_*}                                     {6.25  6.25  6.25}   0.00
  candidates    output {cand_*}                                    {9.00  9.00  9.00}  -0.25
  state_read    input  {st_rd_data*}                               {8.00  8.00  8.00}   0.00
  state_request output {st_rd_en st_rd_addr* st_wr_*}              {9.25  9.25  9.25}  -0.15
  exchange_in   input  {xh_in_* xv_in_* xd_in_*}                   {6.25  6.25  6.25}   0.00
  exchange_out  output {xh_out_* xv_out_* xd_out_*}                {6.25  6.25  6.25}   0.00
  reset         input  {rst_n}                                     {6.25  6.25  6.25}   0.00
  test_control  input  {scan_en test_mode}                         {6.25  -     -   }   0.00
  scan_in       input  {scan_in*}                                  {8.50  25.00 25.00}  0.00
  scan_out      output {scan_out*}                                 {6.25  6.25  6.25}  -0.15
}

proc quadrant_apply_budgets {mode} {
  set column [lsearch -exact {func shift capture} $mode]
  if {$column < 0} { error "budgets: unknown mode $mode" }
  set outside [at_mean_arrival clk]
  foreach {group direction ports delays minimum} $::quadrant_budgets {
    set delay [lindex $delays $column]
    if {$delay eq "-"} continue
    set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
    $command {*}$outside -max $delay [get_ports $ports]
    $command {*}$outside -min $minimum [get_ports $ports]
  }
}
