# ------------------------------------------------------------------
# views_abstract.tcl                Top abstract with L outline, antennas
# ------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# The abstract states no gate or diffusion area. Each input gets the
# gate area of the pins that it drives, and each pin the diffusion area
# of its driver and of the diodes on its net, as the cell, SRAM and
# partition LEFs give them. An input without its diodes' area would look
# unprotected to the chip's antenna repair, which would add more.
set figures [dict create]
foreach lef $::env(VIEW_CELL_LEF) {
  set channel [open $lef]
  foreach line [split [read $channel] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> cell_pin]} continue
    if {[regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([0-9.]+)\s*;} $line -> kind value]} {
      dict set figures $macro/$cell_pin $kind $value
    }
  }
  close $channel
}

# Antenna figures by port
set block [ord::get_db_block]
set areas [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set gate 0.0
  set diffusion 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $figures $key]} continue
    set pin_figures [dict get $figures $key]
    if {[dict exists $pin_figures ANTENNADIFFAREA]} {
      set diffusion [expr {$diffusion + [dict get $pin_figures ANTENNADIFFAREA]}]
    }
    if {![$iterm isOutputSignal] && [$bterm getIoType] eq "INPUT" && [dict exists $pin_figures ANTENNAGATEAREA]} {
      set gate [expr {$gate + [dict get $pin_figures ANTENNAGATEAREA]}]
    }
  }
  set lines {}
  if {$gate > 0} {
    lappend lines "ANTENNAGATEAREA [format %.4f $gate] ;"
  }
  if {$diffusion > 0} {
    lappend lines "ANTENNADIFFAREA [format %.4f $diffusion] ;"
  }
  if {[llength $lines]} {
    dict set areas [$bterm getName] $lines
  }
}

# ---- Outline -----------------------------------------------------
# The die is a rectangle to the flow, and the notch is a hard placement
# blockage in its north-east corner. SIZE can only give the bounding
# rectangle, so every layer's obstruction takes the L in place of the
# whole die, and an OVERLAP polygon states it to the chip's floorplan.
set die [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch $box
  }
}
if {$notch eq ""} {
  error "views: no hard blockage in the die's north-east corner"
}
set microns [expr {double([$block getDbUnitsPerMicron])}]
set corners {}
foreach {x y} [list [$die xMin] [$die yMin] [$die xMax] [$die yMin] [$die xMax] [$notch yMin] \
                    [$notch xMin] [$notch yMin] [$notch xMin] [$die yMax] [$die xMin] [$die yMax]] {
  lappend corners [format %.3f [expr {$x / $microns}]] [format %.3f [expr {$y / $microns}]]
}
set outline "POLYGON [join $corners] ;"
set whole_die [format {RECT %g %g %g %g ;} [expr {[$die xMin] / $microns}] [expr {[$die yMin] / $microns}] \
                 [expr {[$die xMax] / $microns}] [expr {[$die yMax] / $microns}]]

# ---- Abstract edits ----------------------------------------------
# The kit's technology LEF has no OVERLAP layer, and OpenROAD then drops
# the whole OBS statement that names it. The polygon therefore stands in
# an OBS statement of its own, after the metal obstructions.
set channel [open $::env(VIEW_LEF)]
set lines [split [read $channel] \n]
close $channel
set macro [$block getName]
set pin ""
set section ""
set replaced 0
set written {}
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obstruction
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set section ""
  } elseif {$line eq "END $macro"} {
    lappend written "  OBS" "    LAYER OVERLAP ;" "     $outline" "  END"
  }
  if {$section eq "obstruction" && [regexp {^(\s*)RECT\s+(.*)$} $line -> indent rectangle]
      && [regsub -all {\s+} "RECT $rectangle" " "] eq $whole_die} {
    lappend written "$indent$outline"
    incr replaced
    continue
  }
  lappend written $line
  if {[regexp {^(\s*)DIRECTION } $line -> indent] && [dict exists $areas $pin]} {
    foreach area [dict get $areas $pin] {
      lappend written "$indent$area"
    }
  }
}
if {$replaced == 0} {
  error "views: the abstract has no obstruction over the whole die"
}
set channel [open $::env(VIEW_LEF) w]
puts -nonewline $channel [join $written \n]
close $channel
puts "views: antenna areas on [dict size $areas] pins, L outline on $replaced layers"
