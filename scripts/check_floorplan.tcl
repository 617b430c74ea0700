# ------------------------------------------------------------------
# check_floorplan.tcl               trg_quadrant floorplan and scan targets
# ------------------------------------------------------------------

# ==================================================================
# Targets
# ==================================================================
# Placed utilisation with taps and port buffers, which leaves 7.1
# points for the tree and repair on the way to 50% at freeze
set utilisation_target 42.9
set utilisation_margin 2.0

# A routed database is the frozen layout, whose outline is sized for
# 50% utilisation: it holds 50% within one point, as measure_targets.py
# does (the partition's outline limit in the sign-off limits).
set freeze_max 51.0
set freeze_min 49.0

# Outline square within 1%. The core is flush with the die on the
# west and east, and one row inside it on the south and north, where
# the outer rails would otherwise leave the outline.
set aspect_margin 0.01
set core_inset    2.72

# Edge of every port group in the NW placement (R0)
set sides {
  north {pix_* cfg_* cand_*}
  west  {st_* rst_n scan_en test_mode scan_in* scan_out*}
  east  {xh_*}
  south {xv_* xd_* clk}
}

# Reset and test pins lie in the southern fifth of the west edge, the
# clock and the diagonal exchange within 60 um of the south-east corner
set test_ports   {rst_n scan_en test_mode scan_in* scan_out*}
set corner_ports {clk xd_*}
set corner_reach 60.0

# Exchange pairs: input bit k one track from output bit k
set pairs {
  xh_in_pix  xh_out_pix
  xh_in_pers xh_out_pers
  xv_in_pix  xv_out_pix
  xv_in_pers xv_out_pers
  xd_in_pix  xd_out_pix
  xd_in_pers xd_out_pers
}

set signal_layers {met1 met2 met3 met4}
set supply_layer  met4
set chains        4
set avoid_last    {*meta*}

# ==================================================================
# Database
# ==================================================================
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_DAMAGE)]} {
  source $::env(CHECK_DAMAGE)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set results {}
proc result {ok name detail} {
  global results
  set line [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  lappend results $line
  puts $line
}

# The items of a list that a target found at fault, if any
proc faults {label items} {
  if {![llength $items]} {
    return ""
  }
  return "; $label: [lrange $items 0 5][expr {[llength $items] > 6 ? " ..." : ""}]"
}

proc port_edge {bterm die} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set edges {}
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  return $edges
}

proc pin_layer {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# ==================================================================
# Outline and utilisation
# ==================================================================
set die  [$block getDieArea]
set core [$block getCoreArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set square [expr {abs($width - $height) / max($width, $height)}]
result [expr {$square <= $aspect_margin}] outline \
  [format "%.2f x %.2f um" $width $height]
set inset [expr {round($core_inset * $dbu)}]
result [expr {[$core xMin] == [$die xMin] && [$core xMax] == [$die xMax] \
    && [$core yMin] == [$die yMin] + $inset && [$core yMax] == [$die yMax] - $inset}] core_edges \
  [format "core %.2f %.2f %.2f %.2f um" [expr {[$core xMin] / double($dbu)}] \
    [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
    [expr {[$core yMax] / double($dbu)}]]

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set utilisation [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]

# Routed when most signal nets carry wires
set signal_nets 0
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} { incr wired_nets }
}
if {2 * $wired_nets > $signal_nets} {
  result [expr {$utilisation >= $freeze_min && $utilisation <= $freeze_max}] utilisation \
    [format "%.1f%% routed, %.1f%% to %.1f%% at freeze" $utilisation $freeze_min $freeze_max]
} else {
  result [expr {abs($utilisation - $utilisation_target) <= $utilisation_margin}] utilisation \
    [format "%.1f%% placed, planned %.1f%% +- %.1f" $utilisation $utilisation_target $utilisation_margin]
}

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macros }
}
result [expr {$macros == 0}] macros "$macros in the partition, none planned"

# ==================================================================
# Pins
# ==================================================================
set misplaced {}
set covered 0
dict for {edge patterns} $sides {
  foreach bterm [ports_matching $patterns] {
    incr covered
    if {$edge ni [port_edge $bterm $die]} {
      lappend misplaced "[$bterm getName] ([port_edge $bterm $die])"
    }
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
result [expr {![llength $misplaced] && $covered == $signal_ports}] pin_sides \
  "$covered of $signal_ports ports in the table[faults {off their edge} $misplaced]"

set stray {}
foreach bterm [ports_matching $test_ports] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {"west" ni [port_edge $bterm $die] || [$box yMax] > [$die yMin] + [$die dy] / 5} {
    lappend stray [$bterm getName]
  }
}
result [expr {![llength $stray]}] test_pins "reset and test at the inner end of the west edge[faults outside $stray]"

set stray {}
foreach bterm [ports_matching $corner_ports] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set reach [expr {max([$die xMax] - [$box xMin], [$box yMax] - [$die yMin]) / double($dbu)}]
  if {$reach > $corner_reach} {
    lappend stray [$bterm getName]
  }
}
result [expr {![llength $stray]}] corner_pins "clock and diagonal exchange within $corner_reach um of the inner corner[faults outside $stray]"

set broken {}
set checked 0
foreach {input output} $pairs {
  foreach bterm [ports_matching [list $input*]] {
    set name [$bterm getName]
    set partner [$block findBTerm [string map [list $input $output] $name]]
    if {$partner eq "NULL"} {
      lappend broken "$name (no partner)"
      continue
    }
    incr checked
    set a [[lindex [$bterm getBPins] 0] getBBox]
    set b [[lindex [$partner getBPins] 0] getBBox]
    set layer [[ord::get_db_tech] findLayer [pin_layer $bterm]]
    set pitch [$layer getPitch]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set apart [expr {abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2}]
    } else {
      set apart [expr {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2}]
    }
    if {$apart != $pitch || [pin_layer $bterm] ne [pin_layer $partner] \
        || [port_edge $bterm $die] ne [port_edge $partner $die]} {
      lappend broken "$name [expr {$apart / double($dbu)}] um"
    }
  }
}
result [expr {![llength $broken] && $checked}] exchange_pairs \
  "$checked pairs one track apart on one layer[faults broken $broken]"

# ==================================================================
# Layers and supplies
# ==================================================================
set settings "$::env(CHECK_MIN_LAYER) to $::env(CHECK_MAX_LAYER)"
result [expr {$::env(CHECK_MIN_LAYER) eq [lindex $signal_layers 0] \
    && $::env(CHECK_MAX_LAYER) eq [lindex $signal_layers end]}] routing_layers \
  "flow routes $settings, planned [lindex $signal_layers 0] to [lindex $signal_layers end]"

set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $signal_layers} {
        lappend high "[$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getName] ni $signal_layers} {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
}

# Routed signal wires and metal fill
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      if {[[odb::dbWirePathShape_shape_get $shape] isVia]} continue
      set layer [[odb::dbWirePathShape_layer_get $shape] getName]
      if {$layer ni $signal_layers} {
        lappend high "[$net getName] $layer"
      }
    }
  }
}
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] ni $signal_layers} {
    lappend high "fill [[$fill getTechLayer] getName]"
  }
}
result [expr {![llength $high]}] top_layer "nothing above [lindex $signal_layers end][faults found [lsort -unique $high]]"

set outside {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
          || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend outside "[$net getName] [$box xMin] [$box yMin]"
      }
    }
  }
}
result [expr {![llength $outside]}] grid_inside "every supply shape within the outline[faults outside $outside]"

set supply_pins {}
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend supply_pins [$bterm getName]
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        lappend wrong "[$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
set nets [lsort -unique $supply_pins]
result [expr {[llength $nets] == 2 && ![llength $wrong]}] supply_pins \
  "[llength $supply_pins] shapes of [join $nets {, }] on $supply_layer[faults elsewhere [lsort -unique $wrong]]"

# ==================================================================
# Scan
# ==================================================================
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  if {[string match *dlclkp* [$master getName]]} continue
  incr flops
  if {[$master findMTerm SCD] eq "NULL"} {
    lappend plain [$inst getName]
  }
}
result [expr {$flops && ![llength $plain]}] scan_flops \
  "[expr {$flops - [llength $plain]}] of $flops flops are scan flops[faults plain $plain]"

# Scan inputs of flops, and ports, that a net reaches through buffers
# and inverters that repair may have added
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)[a-z0-9]*_[0-9]+$} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set lengths {}
set chain_faults {}
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set last ""
  while {1} {
    set next [lsearch -all -inline -index 0 $loads flop]
    if {[llength $next] != 1 || $length > $flops} break
    set last [lindex $next 0 1]
    incr length
    set loads [scan_loads [[$last findITerm Q] getNet]]
  }
  set ends [lmap load $loads {[lindex $load 1] getName}]
  if {[llength [lsearch -all -index 0 $loads flop]] > 1} {
    lappend chain_faults "chain $chain forks at [$last getName]"
  } elseif {[lsearch -exact $ends "scan_out\[$chain\]"] < 0} {
    lappend chain_faults "chain $chain ends at {$ends}"
  }
  if {$last ne ""} {
    foreach pattern $avoid_last {
      if {[string match $pattern [$last getName]]} {
        lappend chain_faults "chain $chain ends on [$last getName]"
      }
    }
  }
  lappend lengths $length
  incr stitched $length
}
result [expr {$stitched == $flops && ![llength $chain_faults]}] scan_chains \
  "$chains chains of $lengths flops, $stitched of $flops stitched[faults faults $chain_faults]"

# ==================================================================
# Verdict
# ==================================================================
set failed [llength [lsearch -all $results FAIL*]]
set channel [open $::env(CHECK_REPORT) w]
puts $channel [join $results \n]
puts $channel "[expr {[llength $results] - $failed}] passed, $failed failed"
close $channel
puts "[expr {[llength $results] - $failed}] passed, $failed failed"
if {$failed} {
  error "check_floorplan: $failed targets missed"
}
