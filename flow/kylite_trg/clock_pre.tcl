# ----------------------------------------------------------------------
# clock_pre.tcl                   clk trunk and top tree roots
# ----------------------------------------------------------------------
set block [ord::get_db_block]
source [file join [file dirname [info script]] fences_off.tcl]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc to_dbu {um} { return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}] }
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A clock buffer at a point in um, driving a new net
proc clock_buffer {name master x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [clock_net ${name}_net]
  [$inst findITerm X] connect $output
  return $output
}

proc centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ======================================================================
# Floorplan geometry
# ======================================================================
set core_ly [um [[$block getCoreArea] yMin]]
foreach name {u_quad_nw u_quad_ne u_quad_sw u_quad_se} {
  set box [[$block findInst $name] getBBox]
  set quad($name) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set centre_x [expr {([lindex $quad(u_quad_sw) 2] + [lindex $quad(u_quad_se) 0]) / 2.0}]
set centre_y [expr {([lindex $quad(u_quad_sw) 3] + [lindex $quad(u_quad_nw) 1]) / 2.0}]
lassign [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] trunk_x

# ======================================================================
# Sinks of clk
# ======================================================================
# The partition clock pins go on the trunk. The SRAM clock pins are
# taken off and hung on the register tree after it is built, because
# the tree builder would give the macros a tree of their own, clocked
# well ahead of the registers beside them.
set clock_port_net [[$block findBTerm clk] getNet]
set partition_pins {}
set sram_clock_pins {}
set register_pins {}
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "trg_quadrant"} {
    lappend partition_pins $iterm
  } elseif {[string match sky130_sram_* $master]} {
    lappend sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [$clock_port_net getITerms] { $iterm disconnect }
puts "clock: [llength $partition_pins] partition pins, [llength $sram_clock_pins] SRAM pins, [llength $register_pins] other sinks"

# ======================================================================
# Trunk
# ======================================================================
# A clkbuf_16 beside the pin takes the port's load. The trunk then runs
# up the vertical channel and west along the channel between the
# partition rows, with a clkbuf_16 at most 220 um apart, to the cluster
# centre, where one buffer drives the four partition clock pins.
set entry_y [expr {$core_ly + 2.0}]
set entry [clock_buffer clk_entry sky130_fd_sc_hd__clkbuf_16 [expr {$trunk_x - 4.0}] $entry_y $clock_port_net]

set step 220.0
set points {}
set rise [expr {$centre_y - $entry_y}]
set rise_steps [expr {int(ceil($rise / $step))}]
for {set index 1} {$index <= $rise_steps} {incr index} {
  lappend points [list $trunk_x [expr {$entry_y + $rise * $index / double($rise_steps)}]]
}
set run [expr {$trunk_x - $centre_x}]
set run_steps [expr {int(ceil($run / $step))}]
for {set index 1} {$index <= $run_steps} {incr index} {
  lappend points [list [expr {$trunk_x - $run * $index / double($run_steps)}] $centre_y]
}

set net $entry
set index 0
foreach point $points {
  incr index
  set net [clock_buffer clk_trunk_$index sky130_fd_sc_hd__clkbuf_16 {*}$point $net]
}
foreach iterm $partition_pins { $iterm connect $net }
puts "clock: trunk of [llength $points] buffers to ([format %.1f $centre_x], [format %.1f $centre_y])"

# ======================================================================
# Top register trunk
# ======================================================================
# The top's registers spread over the whole die, and the tree builder
# would drive its H-tree root from wherever the root buffer stands. A
# trunk of its own, beside the partitions' trunk, takes the clock from
# the entry buffer to the point of the cluster channel nearest the
# registers' centroid, where clk_top roots the tree. The entry buffer
# then drives two short nets only. The delay that puts the registers
# level with the partitions' internal registers is inserted ahead of
# clk_top once the tree exists.
set sum_x 0.0
set sum_y 0.0
foreach iterm $register_pins {
  lassign [centre [[$iterm getInst] getBBox]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set register_x [expr {$sum_x / [llength $register_pins]}]
set register_y [expr {$sum_y / [llength $register_pins]}]
set root_x [expr {min(max($register_x, $centre_x), $trunk_x)}]
puts [format "clock: top registers' centroid at (%.1f, %.1f), root at (%.1f, %.1f)" \
  $register_x $register_y $root_x $centre_y]

set top_points {}
set top_x [expr {$trunk_x + 8.0}]
for {set index 1} {$index <= $rise_steps} {incr index} {
  lappend top_points [list $top_x [expr {$entry_y + $rise * $index / double($rise_steps)}]]
}
set top_run [expr {$top_x - $root_x}]
set top_run_steps [expr {int(ceil($top_run / $step))}]
for {set index 1} {$index <= $top_run_steps} {incr index} {
  lappend top_points [list [expr {$top_x - $top_run * $index / double($top_run_steps)}] [expr {$centre_y + 8.0}]]
}

set net $entry
set index 0
foreach point [lrange $top_points 0 end-1] {
  incr index
  set net [clock_buffer clk_top_trunk_$index sky130_fd_sc_hd__clkbuf_16 {*}$point $net]
}
set top_root [clock_buffer clk_top sky130_fd_sc_hd__clkbuf_16 {*}[lindex $top_points end] $net]
foreach iterm $register_pins { $iterm connect $top_root }
puts "clock: top trunk of [llength $top_points] buffers"

set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend gated_nets [$gated getName] }
}

# ======================================================================
# pclk
# ======================================================================
set pclk_port_net [[$block findBTerm pclk] getNet]
lassign [centre [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]] pclk_x
set pclk_sinks [$pclk_port_net getITerms]
foreach iterm $pclk_sinks { $iterm disconnect }
set pclk_root [clock_buffer pclk_entry sky130_fd_sc_hd__clkbuf_8 $pclk_x $entry_y $pclk_port_net]
foreach iterm $pclk_sinks { $iterm connect $pclk_root }

# ======================================================================
# Tree builder
# ======================================================================
# Only the listed nets get a tree, so the trunk stays as placed. Gated
# nets are listed one by one, since an unlisted one would get none. The
# builder splits the names at spaces and reads no Tcl list.
global_connect
set ::env(CTS_ARGS) [list -clk_nets [join [concat [$top_root getName] [$pclk_root getName] $gated_nets] " "] \
  -sink_clustering_enable -distance_between_buffers 300 -repair_clock_nets]
puts "clock: tree builder on [expr {[llength $gated_nets] + 2}] nets"
