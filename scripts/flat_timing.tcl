# ------------------------------------------------------------------
# flat_timing.tcl                   Timing across both levels, flat
# ------------------------------------------------------------------
# FLAT_ROLE partition times the partition alone under its own SDC, which
# gives the reference times of its port budgets.

set role     $::env(FLAT_ROLE)
set out      $::env(FLAT_OUT)
set root     $::env(FLAT_ROOT)
set instances {u_quad_nw u_quad_ne u_quad_sw u_quad_se}
file mkdir $out

proc need {path} {
  if {![file readable $path] || [file size $path] == 0} { error "missing input $path" }
  return $path
}

# ==================================================================
# Netlists and libraries
# ==================================================================
foreach lib $::env(FLAT_LIBS) { read_liberty [need $lib] }
read_verilog [need $::env(FLAT_PART_NETLIST)]
if {$role eq "flat"} {
  read_verilog [need $::env(FLAT_TOP_NETLIST)]
  set top kylite_trg
} else {
  set top trg_quadrant
}
if {![link_design $top]} { error "link of $top failed" }

# A partition port that the top leaves open or drives with a bus of
# another width links with a warning only, so the connections are
# counted here.
if {$role eq "flat"} {
  foreach inst $instances {
    if {[get_cells -quiet $inst] eq ""} { error "no instance $inst in $top" }
    set open 0
    foreach pin [get_pins $inst/*] {
      if {[get_nets -quiet -of_objects $pin] in {"" NULL}} { incr open }
    }
    if {$open} { error "$inst has $open unconnected ports" }
  }
}

# ==================================================================
# Parasitics
# ==================================================================
if {$role eq "flat"} {
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef [need $::env(FLAT_TOP_SPEF)]
  }
  foreach inst $instances {
    read_spef -path $inst [need $::env(FLAT_PART_SPEF)]
  }
} else {
  read_spef [need $::env(FLAT_PART_SPEF)]
}

# A driver whose net has no load carries no parasitics and is left out.
sta::redirect_file_begin $out/annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set unannotated {}
set lines [split [read [set file [open $out/annotation.rpt]]] \n]
close $file
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net in {"" NULL}} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction==input && is_hierarchical==0"]
  if {[llength $loads]} { lappend unannotated $name }
}

# ==================================================================
# Constraints
# ==================================================================
# The SDCs count port budgets from the mean clock arrival at the
# registers, which needs the built tree.
set ::clock_tree_built 1
cd $root
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set facts [open $out/facts.tsv w]
puts $facts "unannotated\t[llength $unannotated]\t[join [lrange $unannotated 0 19] { }]"
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts $facts "reference\t[lindex [split $key ,] 0]\t[get_full_name $pin]"
}

# ==================================================================
# Slack
# ==================================================================
foreach side {max min} {
  puts $facts "worst_$side\t[sta::time_sta_ui [sta::worst_slack_cmd $side]]"
  puts $facts "tns_$side\t[sta::time_sta_ui [sta::total_negative_slack_cmd $side]]"
}

sta::redirect_file_begin $out/timing.rpt
puts "Worst setup paths"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
puts "Worst hold paths"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
sta::redirect_file_end

# ==================================================================
# Boundary pins
# ==================================================================
# Each partition port is timed at the leaf pins beside it: the loads
# of an input's net and the driver of an output's net, all inside the
# partition. The standalone run gives the same pins under the budget.
if {$role eq "flat"} {
  set prefixes [lmap inst $instances { string cat $inst / }]
} else {
  set prefixes {""}
}
proc arrival {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || [string match *INF* $value]} { return NA }
  return $value
}

proc clock_mean {pin} {
  set early [arrival $pin arrival_min_rise]
  set late  [arrival $pin arrival_max_rise]
  if {$early eq "NA" || $late eq "NA"} { return NA }
  return [expr {($early + $late) / 2.0}]
}

proc register_clock {pin} {
  if {$pin in {"" NULL} || [$pin is_top_level_port]} { return "" }
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} { return "" }
  return [lindex [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"] 0]
}

set rows [open $out/ports.tsv w]
puts $rows [join {instance port direction leaf ref_late ref_early arrival_max arrival_min required_max required_min} \t]
set clocks [open $out/clocks.tsv w]
puts $clocks [join {instance group direction launch_clock capture_clock launch capture} \t]
set boundary {}
set reference_name [lindex [split [lindex [array get ::clock_arrival::chosen clk,*] 0] ,] 1]
if {$role eq "flat"} {
  set reference_name $::env(FLAT_PART_REFERENCE)
}

foreach prefix $prefixes {
  set reference [get_pins -quiet $prefix$reference_name]
  if {$reference eq ""} { error "no reference register $prefix$reference_name" }
  set ref_late  [arrival $reference arrival_max_rise]
  set ref_early [arrival $reference arrival_min_rise]
  set inst [string trimright $prefix /]

  # The flat run takes the leaf pins that the partition run found, by name.
  set pairs {}
  if {$role eq "flat"} {
    set file [open $::env(FLAT_PART_PORTS)]
    gets $file
    while {[gets $file line] >= 0} {
      lassign [split $line \t] - port direction leaf
      set pin [get_pins -quiet $inst/[string map {[ \\[ ] \\]} $leaf]]
      if {$pin eq ""} { error "no pin $inst/$leaf for port $port" }
      lappend pairs $port $direction $pin
    }
    close $file
  } else {
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      if {$name eq "clk" || $direction ni {input output}} continue
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name] \
                     -filter "direction==$direction && is_hierarchical==0"] {
        lappend pairs $name $direction $pin
      }
    }
  }
  array unset group_leaves
  foreach {port direction leaf} $pairs {
    lappend boundary $leaf
    lappend group_leaves([regsub {\[\d+\]$} $port {}],$direction) $leaf

    # Required time from slack, rise and fall apart
    set required_max NA
    set required_min NA
    foreach edge {rise fall} {
      set late [arrival $leaf arrival_max_$edge]
      set slack [arrival $leaf slack_max_$edge]
      if {$late ne "NA" && $slack ne "NA"} {
        set value [expr {$late + $slack}]
        if {$required_max eq "NA" || $value < $required_max} { set required_max $value }
      }
      set early [arrival $leaf arrival_min_$edge]
      set slack [arrival $leaf slack_min_$edge]
      if {$early ne "NA" && $slack ne "NA"} {
        set value [expr {$early - $slack}]
        if {$required_min eq "NA" || $value > $required_min} { set required_min $value }
      }
    }
    set arrival_max [arrival $leaf arrival_max_rise]
    set fall [arrival $leaf arrival_max_fall]
    if {$fall ne "NA" && ($arrival_max eq "NA" || $fall > $arrival_max)} { set arrival_max $fall }
    set arrival_min [arrival $leaf arrival_min_rise]
    set fall [arrival $leaf arrival_min_fall]
    if {$fall ne "NA" && ($arrival_min eq "NA" || $fall < $arrival_min)} { set arrival_min $fall }
    puts $rows [join [list $inst $port $direction [get_full_name $leaf] $ref_late $ref_early \
      $arrival_max $arrival_min $required_max $required_min] \t]
  }

  # Port registers on both sides of the worst setup paths of each group
  foreach key [lsort [array names group_leaves]] {
    lassign [split $key ,] group direction
    set ends [find_timing_paths -through $group_leaves($key) -path_delay max \
      -group_path_count 8 -endpoint_path_count 1]
    # Path ends die at the timer's next query, so their pins are taken first.
    set points [concat {*}[lmap end $ends { list [get_property $end startpoint] [get_property $end endpoint] }]]
    foreach {start finish} $points {
      set start_reg [register_clock $start]
      set end_reg [register_clock $finish]
      if {$start_reg eq "" || $end_reg eq ""} continue
      puts $clocks [join [list $inst $group $direction [clock_mean $start_reg] [clock_mean $end_reg] \
        [get_full_name $start_reg] [get_full_name $end_reg]] \t]
    }
  }
}
close $rows
close $clocks

# ==================================================================
# Paths across the boundary
# ==================================================================
sta::redirect_file_begin $out/boundary.rpt
puts "Worst setup paths through a partition port"
report_checks -through $boundary -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3
puts "Worst hold paths through a partition port"
report_checks -through $boundary -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3
sta::redirect_file_end

# ==================================================================
# Clock arrival by sink group
# ==================================================================
# Mean of early and late arrival of clk at every register clock pin and
# SRAM clock pin, grouped by partition instance, the top's registers
# behind a clock gate, the top's other registers and the SRAMs.
if {$role eq "flat"} {
  set groups [open $out/sink_groups.tsv w]
  puts $groups [join {group pin arrival} \t]
  set sinks [get_pins -quiet -hierarchical -filter "is_register_clock==1"]
  foreach pin [get_pins -quiet -hierarchical */clk0] { lappend sinks $pin }
  foreach pin [get_pins -quiet -hierarchical */clk1] { lappend sinks $pin }
  foreach pin $sinks {
    set name [get_full_name $pin]
    set value [clock_mean $pin]
    if {$value eq "NA"} continue
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(u_quad_[a-z]+)/} $name -> inst]} {
      set group $inst
    } elseif {[string match sky130_sram_* [get_property [get_lib_cells -of_objects $cell] name]]} {
      set group sram
    } else {
      set gated 0
      set root ""
      set net [get_nets -quiet -of_objects $pin]
      for {set level 0} {$level < 40 && $net ne ""} {incr level} {
        set port [get_ports -quiet -of_objects $net]
        if {$port ne ""} { set root [get_full_name $port]; break }
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        set input [lindex [get_pins -quiet -of_objects $cell -filter "direction==input"] 0]
        if {[string match *lclkp* [get_property [get_lib_cells -of_objects $cell] name]]} {
          set gated 1
          set input [get_pins -quiet [get_full_name $cell]/CLK]
        }
        if {$input eq ""} break
        set net [get_nets -quiet -of_objects $input]
      }
      if {$root eq "pclk"} {
        set group pclk_registers
      } elseif {$gated} {
        set group top_gated
      } else {
        set group top_registers
      }
    }
    puts $groups [join [list $group $name $value] \t]
  }
  close $groups
}

if {$role eq "partition"} {
  write_sdc -no_timestamp -digits 4 $out/constraints.sdc
}
puts $facts "finished\t1"
close $facts
