# ------------------------------------------------------------------
# views.tcl                         trg_quadrant views for the top
# ------------------------------------------------------------------

# One corner a session: with several loaded, every timing view takes
# the slow corner's clock-to-output.
foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set ::timing_view 1
set ::clock_tree_built $::env(VIEW_TREE)
read_sdc $::env(VIEW_SDC)
# A routed view is timed on wires extracted at its own corner, with the
# kit's cut resistances, as sign-off extracts them.
if {$::env(VIEW_RCX_RULES) ne ""} {
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)

  # The timer sees the extracted wires only once they are read back
  set spef [file rootname $::env(VIEW_LIB)].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$::env(VIEW_TREE)} {
  set_propagated_clock [all_clocks]
}

# The model holds the insertion delay, and the top adds its own
# source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name trg_quadrant_$::env(VIEW_CORNER) $::env(VIEW_LIB)

# ---- Abstract ----------------------------------------------------
# Written once, in the slow session
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

  # The abstract states no gate or diffusion area, so the top's antenna
  # check would see nothing beyond the pins. Each input gets the gate
  # area of the cells that it drives and each output the diffusion area
  # of its driver, as the kit's cell LEF gives them.
  set figures [dict create]
  set channel [open $::env(VIEW_CELL_LEF)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> cell_pin]} continue
    if {[regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([0-9.]+)} $line -> kind value]} {
      dict set figures $macro/$cell_pin $kind $value
    }
  }
  close $channel

  # Metal thickness by layer, from the technology LEF
  set ::layer_thickness [dict create]
  set channel [open $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef]
  foreach line [split [read $channel] \n] {
    regexp {^LAYER\s+(\S+)} $line -> tech_layer
    if {[regexp {^\s*THICKNESS\s+([0-9.]+)} $line -> value]} {
      dict set ::layer_thickness $tech_layer $value
    }
  }
  close $channel

  # Routed metal of a port net, as side area by routing level, and the
  # highest level that it reaches
  proc port_metal {net} {
    set areas [dict create]
    set top_level 0
    set wire [$net getWire]
    if {$wire eq "NULL"} { return [list $areas $top_level] }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                          $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        set previous {}
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set layer [$decoder getLayer]
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $previous] && $layer ne "NULL"} {
          set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
          set level [$layer getRoutingLevel]
          set side [expr {2.0 * $length / [[$net getBlock] getDbUnitsPerMicron] * [dict get $::layer_thickness [$layer getName]]}]
          if {![dict exists $areas $level]} { dict set areas $level 0.0 }
          dict set areas $level [expr {[dict get $areas $level] + $side}]
        }
        set previous $point
      }
      if {$layer ne "NULL"} {
        set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
      }
    }
    return [list $areas $top_level]
  }

  # Antenna figures by port
  # The top's check sees neither the metal inside the partition nor the
  # layer at which a driver or diode inside joins it. Diffusion is stated
  # only where the port net stays at or below its pin's layer, so that it
  # joins at the pin, and is lowered by what would raise the limit by the
  # port's own metal over a gate of 0.06 um2, the smallest at the top.
  # The limit rises by 400 for each um2 of diffusion and is 400 at the
  # least, so an input's gate area is lowered by its own metal over 400.
  # An input that drives no gate gets 0.06. A port's own metal is its
  # largest side area on one layer at or above the pin's.
  set areas [dict create]
  set unjoined 0
  set reduced 0
  set above {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set gate 0.0
    set diffusion 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[$bterm getIoType] eq "INPUT" && [dict exists $figures $key ANTENNAGATEAREA]} {
        set gate [expr {$gate + [dict get $figures $key ANTENNAGATEAREA]}]
      }
      set driving [$iterm isOutputSignal]
      set diode [string match *__diode_* $key]
      if {($driving || $diode) && [dict exists $figures $key ANTENNADIFFAREA]} {
        set diffusion [expr {$diffusion + [dict get $figures $key ANTENNADIFFAREA]}]
      }
    }

    set pin_level 99
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set pin_level [expr {min($pin_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
    lassign [port_metal [$bterm getNet]] metal top_level
    set inside 0.0
    dict for {level side} $metal {
      if {$level >= $pin_level} { set inside [expr {max($inside, $side)}] }
    }

    if {$top_level > $pin_level} { lappend above [$bterm getName] }
    if {$diffusion > 0} {
      set stated [expr {$diffusion - $inside / (400.0 * 0.06)}]
      if {$top_level > $pin_level} {
        set diffusion 0.0
        incr unjoined
      } elseif {$stated < 0.0225} {
        set diffusion 0.0
        incr reduced
      } else {
        set diffusion $stated
      }
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {$gate == 0} {
        set gate 0.06
      } else {
        if {$gate - $inside / 400.0 < 0.01} { lappend above [$bterm getName] }
        set gate [expr {max(0.01, $gate - $inside / 400.0)}]
      }
    }

    set lines {}
    if {$gate > 0} { lappend lines "ANTENNAGATEAREA [format %.4f $gate] ;" }
    if {$diffusion > 0} { lappend lines "ANTENNADIFFAREA [format %.4f $diffusion] ;" }
    if {[llength $lines]} { dict set areas [$bterm getName] $lines }
  }
  puts "views: diffusion left out on $unjoined ports routed above their pins and on $reduced for their own metal"
  # Ports whose own metal the figures cannot hold
  puts "views: [llength $above] ports routed above their pins or with more metal than gate: [lrange $above 0 19]"

  # Each figure after its pin's direction
  set channel [open $::env(VIEW_LEF)]
  set lines [split [read $channel] \n]
  close $channel
  set pin ""
  set written {}
  foreach line $lines {
    lappend written $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^(\s*)DIRECTION } $line -> indent] && [dict exists $areas $pin]} {
      foreach area [dict get $areas $pin] { lappend written "$indent$area" }
    }
  }
  set channel [open $::env(VIEW_LEF) w]
  puts -nonewline $channel [join $written \n]
  close $channel
  puts "views: antenna areas on [dict size $areas] pins"
}
