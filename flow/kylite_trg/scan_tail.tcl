# ----------------------------------------------------------------------
# scan_tail.tcl                   Repeaters of late scan output paths
# ----------------------------------------------------------------------
# The stitching cuts the clk registers into runs from north to south, and
# a run ends on its southernmost row at whichever side that row's
# serpentine ends. On run c3 chain 3 ended on a state-memory register in
# the east arm, 2.4 mm from scan_out[3] on the south edge. The repeaters
# that placement had put on that path were buf_16 stages of 0.17 pF each,
# 0.5 ns apiece, and the first ECO's timing repair could not better them
# (scan_out[3] 1.2 ns over its budget). A scan output whose slack is under
# ECO_SCAN_TAIL_MARGIN loses the single-fanout repeaters between its
# register and its output buffer, and the repair that follows buffers the
# net afresh. On the first-ECO route of c3, with placement estimates on
# both, scan_out[3] went from -0.91 ns with the old repeaters to +2.19 ns
# with those of the repair.

proc scan_tail_is_buffer {inst} {
  regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]
}

proc scan_tail_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc scan_tail_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc scan_tail_rebuffer {port_name margin} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} { error "scan_tail: no port $port_name" }

  set path [lindex [find_timing_paths -to [get_ports $port_name] -path_delay max] 0]
  if {$path eq ""} { error "scan_tail: no path to $port_name" }
  set slack [get_property $path slack]
  if {$slack >= $margin} { return 0 }

  # The output buffer stays beside the port
  set driver [scan_tail_driver [$bterm getNet]]
  if {$driver eq "" || ![scan_tail_is_buffer [$driver getInst]]} {
    error "scan_tail: $port_name has no output buffer"
  }
  set sink [[$driver getInst] findITerm A]

  # Repeaters back to the first net with another load
  set removed {}
  set net [$sink getNet]
  while {1} {
    set driver [scan_tail_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![scan_tail_is_buffer $inst] || [llength [scan_tail_loads $net]] != 1} break
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} break
    lappend removed $inst
    set net $input
  }
  if {$removed eq {}} {
    puts "scan_tail: $port_name slack $slack ns, no repeater to take out"
    return 0
  }

  # The net takes a new name, so that sign-off's parasitics, read again
  # after each estimate, leave it the placement estimate of its new length
  $sink disconnect
  $sink connect $net
  $net rename "scan_tail_[string map {[ _ ] {}} $port_name]"
  foreach inst $removed {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  puts [format "scan_tail: %s slack %.3f ns, %d repeaters taken out after %s" \
    $port_name $slack [llength $removed] [[[scan_tail_driver $net] getInst] getName]]
  return [llength $removed]
}
