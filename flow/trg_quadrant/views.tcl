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

  # Antenna figures by port
  # An input's diffusion is that of the partition's own diodes on the
  # port net. Left out, the top sees the pin unprotected and adds diodes.
  set areas [dict create]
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
    set lines {}
    if {$gate > 0} { lappend lines "ANTENNAGATEAREA [format %.4f $gate] ;" }
    if {$diffusion > 0} { lappend lines "ANTENNADIFFAREA [format %.4f $diffusion] ;" }
    if {[llength $lines]} { dict set areas [$bterm getName] $lines }
  }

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
