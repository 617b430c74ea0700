# ------------------------------------------------------------------
# views.tcl                         Extracted views of one level
# ------------------------------------------------------------------

# One corner a session: with several loaded, every timing view takes
# the slow corner's clock-to-output.
foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# ---- Extraction --------------------------------------------------
# The kit's cut resistances, as sign-off extracts them
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF)

# The timer sees extracted wires only once they are read back
read_spef $::env(VIEW_SPEF)

# ---- Netlist -----------------------------------------------------
# Written once, in the slow session. Fill, decap and tap cells have no
# signal pin and are left out. The antenna diodes stay, because the
# SPEF loads their pins.
if {$::env(VIEW_NETLIST) ne ""} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
}

# ---- Timing model ------------------------------------------------
# Functional mode on the built clock tree. The SDC is read as before the
# tree, so that its port delays take no reference pin, and the clocks are
# propagated after it. Read as after the tree, the SDC times the design
# while it is read, with its port loads on the wires; write_timing_model
# then kept those loads: the output tables counted the 0.020 pF of the
# SDC on top of the load that they are read at (apb_pready 48 ps late at
# the fast corner) and each input's capacitance held it as well. Ports
# get no load here, and nothing is timed before the model is written.
if {$::env(VIEW_LIB) ne ""} {
  set ::clock_tree_built 0
  source [file join [file dirname [info script]] views_sdc.tcl]
  set_load 0 [all_outputs]
  set_load 0 [all_inputs]
  set_propagated_clock [all_clocks]
  write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] $::env(VIEW_LIB)
}

# ---- Abstract ----------------------------------------------------
# Written once, in the top's slow session
if {$::env(VIEW_LEF) ne ""} {
  source [file join [file dirname [info script]] views_abstract.tcl]
}
