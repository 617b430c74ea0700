# ------------------------------------------------------------------
# budgets.tcl                       trg_quadrant port budgets
# ------------------------------------------------------------------
# The partition's port budgets by group and mode, the one place that
# the three SDC files take them from. The derivation from the
# floorplan is in the specification, section 7.4 (Port budgets of the
# partition). Each budget is the time that the top owns beyond the
# pin, counted from the mean clock arrival at the partition's
# registers. Minimum delays take no credit for the outside path.
#
# Each group: input or output, ports, then the maximum delay in ns in
# func, shift and capture. The test modes keep the functional budgets,
# which their 50 ns period meets with room; scan_en and test_mode are
# held by case analysis there and have no budget.
set ::quadrant_budgets {
  pixels        input  {pix_valid pix_sof pix_abort pix_data*}     {6.25 6.25 6.25}
  configuration input  {cfg_*}                                     {6.25 6.25 6.25}
  candidates    output {cand_*}                                    {6.25 6.25 6.25}
  state_read    input  {st_rd_data*}                               {6.25 6.25 6.25}
  state_request output {st_rd_en st_rd_addr* st_wr_*}              {6.25 6.25 6.25}
  exchange_in   input  {xh_in_* xv_in_* xd_in_*}                   {6.25 6.25 6.25}
  exchange_out  output {xh_out_* xv_out_* xd_out_*}                {6.25 6.25 6.25}
  reset         input  {rst_n}                                     {6.25 6.25 6.25}
  test_control  input  {scan_en test_mode}                         {6.25 -    -}
  scan_in       input  {scan_in*}                                  {6.25 6.25 6.25}
  scan_out      output {scan_out*}                                 {6.25 6.25 6.25}
}

proc quadrant_apply_budgets {mode} {
  set column [lsearch -exact {func shift capture} $mode]
  if {$column < 0} { error "budgets: unknown mode $mode" }
  set outside [at_mean_arrival clk]
  foreach {group direction ports delays} $::quadrant_budgets {
    set delay [lindex $delays $column]
    if {$delay eq "-"} continue
    set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
    $command {*}$outside -max $delay [get_ports $ports]
    $command {*}$outside -min 0.00 [get_ports $ports]
  }
}
