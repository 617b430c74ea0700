# ----------------------------------------------------------------------
# gate_balance.tcl                Delay cells out ahead of late clock gates
# ----------------------------------------------------------------------
# The tree stage put clkdlybuf4s50 cells ahead of each clock gate whose
# registers came early against the ungated registers, on placement
# parasitics (cts.tcl). The repeaters on the long clock nets come after
# that, and the gates behind them then come late: run t22c had the
# registers of 31 of its 50 gates 0.50 to 1.54 ns after the ungated
# registers at the slow corner, which put port registers behind them outside sign-off's
# 0.5 ns. gate_balance_bypass returns the delay cells to take out, the
# cells nearest each gate first, as long as each one brings its gate's
# registers nearer the ungated ones. The timer must hold the routed
# parasitics.

# Register clock pins below a net, through clock buffers but not gates
proc gate_balance_registers {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[is_tree_buffer $inst] && [output_net $inst] ne ""} {
        lappend pending [output_net $inst]
      }
    }
  }
  return $pins
}

proc gate_balance_mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
  return [expr {$sum / max(1, [llength $pins])}]
}

proc gate_balance_bypass {} {
  set block [ord::get_db_block]
  report_worst_slack -max
  set level [gate_balance_mean [gate_balance_registers [output_net [$block findInst clk_top]]]]
  puts [format "gate_balance: ungated registers at %.3f ns" $level]
  set removed {}
  foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set pins [gate_balance_registers [output_net $inst]]
    if {![llength $pins]} continue
    set mean [gate_balance_mean $pins]
    set late [expr {$mean - $level}]
    set taken 0
    set driver_iterm ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver_iterm $iterm }
    }
    while {$driver_iterm ne ""} {
      set driver [$driver_iterm getInst]
      if {![string match clk_delay_* [$driver getName]]} break
      if {[llength [[[$driver findITerm X] getNet] getITerms]] != 2} break
      set delay [expr {[get_property [get_pins [$driver getName]/X] arrival_max_rise] - \
                       [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
      if {abs($late - $delay) >= abs($late)} break
      lappend removed [$driver getName]
      set late [expr {$late - $delay}]
      incr taken
      set driver_iterm ""
      foreach iterm [[[$driver findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver_iterm $iterm }
      }
    }
    puts [format "gate_balance: %s, %d registers at %+.3f ns, %d delay cells out, then %+.3f ns" \
            [$inst getName] [llength $pins] [expr {$mean - $level}] $taken $late]
  }
  return $removed
}
