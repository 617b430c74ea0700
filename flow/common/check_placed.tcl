# ------------------------------------------------------------------
# check_placed.tcl                  Constraint and supply checks
# ------------------------------------------------------------------

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# ==================================================================
# Design
# ==================================================================
# One corner per session, because with both corners loaded the timer
# misreads the fast arcs of the partition's timing views
set corner $::env(CHECK_CORNER)
define_corners $corner
foreach lib $::env(CHECK_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(CHECK_ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set block [ord::get_db_block]

# ==================================================================
# Macros
# ==================================================================
# Inside the core, upright or mirrored, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  lappend macros $inst
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fail "macro $name is turned [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "check: [llength $macros] macros"

# ==================================================================
# Supplies
# ==================================================================
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      if {$open < 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
      incr open
    }
  }
}
if {$open} {
  fail "$open supply pins are not on a supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fail "supply net [$net getName]: $message"
    }
  }
}

# ==================================================================
# Placement
# ==================================================================
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

# ==================================================================
# Constraints, one mode at a time
# ==================================================================
# An object query that matches nothing is an error here, where the
# timer would only warn.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$command ::sta::${command}_unchecked
  proc ::sta::$command {args} [string map [list COMMAND $command] {
    set found [::sta::COMMAND_unchecked {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
  namespace eval :: [list namespace import -force ::sta::$command]
}

set mode [file rootname [file tail $::env(CHECK_SDC)]]
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "$mode constraints: $message"
}
estimate_parasitics -placement

# check_setup reports what it finds and returns true when it is clean
if {![check_setup -verbose]} {
  fail "$mode: check_setup found unconstrained or unclocked objects"
}

# Each corner's session appends to the mode's reports
file mkdir $::env(CHECK_REPORT_DIR)
set report $::env(CHECK_REPORT_DIR)/$mode
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set tns   [sta::total_negative_slack_cmd max]
set channel [open $report.txt a]
puts $channel [format "%-10s %s" mode $mode]
puts $channel [format "%-10s %s" corner $corner]
puts $channel [format "%-10s %.3f ns" setup_wns [sta::time_sta_ui $setup]]
puts $channel [format "%-10s %.3f ns" setup_tns [sta::time_sta_ui $tns]]
puts $channel [format "%-10s %.3f ns" hold_wns [sta::time_sta_ui $hold]]
puts $channel [format "%-10s %d" failures [llength $failures]]
close $channel

foreach {path_delay name fields} {max setup {slew cap fanout} min hold {}} {
  set channel [open $report.$name.rpt a]
  puts $channel "Corner: $corner\n"
  close $channel
  report_checks -path_delay $path_delay -group_path_count 5 -format full_clock_expanded \
    -fields $fields -digits 3 >> $report.$name.rpt
}

puts "check: $mode $corner setup [format %.3f [sta::time_sta_ui $setup]] ns,\
  hold [format %.3f [sta::time_sta_ui $hold]] ns"
if {[llength $failures]} {
  error "[llength $failures] checks failed"
}
