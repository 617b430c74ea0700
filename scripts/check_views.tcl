# ------------------------------------------------------------------
# check_views.tcl                   Timing view against routed netlist
# ------------------------------------------------------------------

# An input's value is the model's own definition: the latest (setup) or
# earliest (hold) data arrival less the clock's arrival at the register,
# plus the register's check. An output's is its latest arrival after the
# clock edge. Clock uncertainty is left out, as the model leaves it out.
proc input_values {port clock} {
  set_input_delay 0 -clock $clock $port
  set values {}
  foreach side {max min} {
    set worst ""
    foreach end [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side \
                   -group_path_count 10000 -endpoint_path_count 1] {
      if {![$end is_check]} continue
      set arrival [$end data_arrival_time]
      set latency [$end target_clk_delay]
      if {$side eq "max"} {
        set value [expr {$arrival - $latency + [$end margin]}]
      } else {
        set value [expr {$latency - $arrival + [$end margin]}]
      }
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
    lappend values [expr {$worst eq "" ? "none" : [format %.4f [sta::time_sta_ui $worst]]}]
  }
  return $values
}

proc output_value {port clock} {
  set_output_delay 0 -clock $clock $port
  set worst ""
  foreach end [find_timing_paths -from [get_clocks $clock] -to $port -path_delay max] {
    set arrival [$end data_arrival_time]
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.4f [sta::time_sta_ui $worst]]}]
}

# ==================================================================
# Routed netlist
# ==================================================================
if {$::env(CHECK_STEP) eq "netlist"} {
  foreach lib $::env(CHECK_LIBERTY) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)

  # Every SPEF net and pin must be the netlist's, and every driver with
  # wires fully annotated
  sta::redirect_string_begin
  set status [catch {read_spef $::env(CHECK_SPEF)} message]
  set spef_messages [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  set warnings [regexp -all -line {^Warning} $spef_messages]
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  puts [format "%s spef/%s-%s %d warnings, %d partially annotated drivers" \
          [expr {$warnings == 0 && $partial == 0 ? "PASS" : "FAIL"}] $::env(CHECK_TOP) $::env(CHECK_CORNER) \
          $warnings $partial]

  # The view session's constraints, with plain port delays in place of
  # the mean-arrival references, since each checked port gets its own.
  # The partition's SDC leaves out its port drivers, as its views are
  # written.
  set ::clock_tree_built 0
  set ::timing_view 1
  source [file join [file dirname [info script]] views_sdc.tcl]
  set_propagated_clock [all_clocks]

  # The model is written without the SDC's derates, and its user derates
  # it again, so the netlist is timed without them as well.
  unset_timing_derate

  # The first and last bit of each named port group
  set ports {}
  foreach group $::env(CHECK_PORTS) {
    set bits [lsort -dictionary [lmap port [get_ports -quiet $group] {get_full_name $port}]]
    if {![llength $bits]} {
      error "check_views: no port $group"
    }
    lappend ports {*}[lsort -unique [list [lindex $bits 0] [lindex $bits end]]]
  }

  set table [open $::env(CHECK_TABLE) w]
  foreach clock [all_clocks] {
    set source [lindex [get_property $clock sources] 0]
    puts $table "clock [get_name $clock] [get_full_name $source] [get_property $clock period]"
  }
  foreach name $ports {
    set port [get_ports $name]
    foreach clock [all_clocks] {
      if {[get_property $port direction] eq "input"} {
        puts $table "input $name [get_name $clock] [input_values $port $clock]"
      } else {
        set load [format %.4f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
        puts $table "output $name [get_name $clock] $load [output_value $port $clock]"
      }
    }
  }
  close $table
  exit
}

# ==================================================================
# Liberty view in a wrapper
# ==================================================================
read_liberty $::env(CHECK_MODEL)
set cell [lindex [get_lib_cells */$::env(CHECK_TOP)] 0]

set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} continue
  set name [$port name]
  set range [expr {[$port is_bus] ? [string range [$port bus_name] [string length $name] end] : ""}]
  lappend names $name
  lappend declarations "  [sta::liberty_port_direction $port] $range $name;"
  lappend connections ".$name\($name\)"
}
$ports finish

set wrapper [file rootname $::env(CHECK_TABLE)]_wrapper.v
set channel [open $wrapper w]
puts $channel "module model_wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $::env(CHECK_TOP) model ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design model_wrapper

# Arc values of both, by port and clock
set channel [open $::env(CHECK_TABLE)]
set rows [split [string trim [read $channel]] \n]
close $channel
foreach row $rows {
  if {[lindex $row 0] eq "clock"} {
    lassign $row - clock source period
    create_clock -name $clock -period $period [get_ports $source]
  }
}
# With an ideal clock the timer takes the model's clock tree path out
# of its arcs.
set_propagated_clock [all_clocks]

lassign $::env(CHECK_TOLERANCE) tolerance percent
set failed 0
foreach row $rows {
  lassign $row kind name clock
  switch $kind {
    input {
      set netlist [lrange $row 3 4]
      set model [input_values [get_ports $name] $clock]
      set arcs {setup hold}
    }
    output {
      # The view gives the output the capacitance of its own wire, and
      # its table is indexed by the whole load, that wire included, so
      # the wrapper's port takes the netlist's external load as it is.
      set netlist [lrange $row 4 4]
      set_load [lindex $row 3] [get_ports $name]
      set model [list [output_value [get_ports $name] $clock]]
      set arcs {clock-to-output}
    }
    default continue
  }
  foreach arc $arcs expected $netlist found $model {
    if {$expected eq "none" || $found eq "none"} {
      set pass [expr {$expected eq $found}]
    } else {
      set pass [expr {abs($found - $expected) <= max($tolerance, abs($expected) * $percent / 100.0)}]
    }
    if {!$pass} {
      set failed 1
    }
    puts [format "%s timing/%s-%s %-16s %-5s %-15s netlist %8s  view %8s" [expr {$pass ? "PASS" : "FAIL"}] \
            $::env(CHECK_TOP) $::env(CHECK_CORNER) $name $clock $arc $expected $found]
  }
}
exit $failed
