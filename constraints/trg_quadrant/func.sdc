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
# By group and mode, from budgets.tcl beside this file. A copy of this
# file elsewhere (the flow's results) finds it from the project's root.
set budget_file [file join [file dirname [info script]] budgets.tcl]
if {![file exists $budget_file]} {
  set budget_file constraints/trg_quadrant/budgets.tcl
}
source $budget_file
quadrant_apply_budgets func
