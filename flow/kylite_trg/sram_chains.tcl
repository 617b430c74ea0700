# ----------------------------------------------------------------------
# sram_chains.tcl                 SRAM pin driver chains kept whole
# ----------------------------------------------------------------------
# Each SRAM address pin has its own register, inv_16 and clkinv_16, and
# each mask pin a clkinv_16. The nets between them and the pin are held
# dont-touch, so that no repair buffers a chain and the pin keeps the
# sharp edge that the kit's 0.04 ns limit asks for. Every stage that
# repairs marks them again, since a stage that puts diodes on them has
# to lift the marks first.
proc sram_chain_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { return $candidate }
  }
  return ""
}

# The chain nets, from each SRAM input back to its register
proc sram_chain_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set final [sram_chain_driver $iterm]
      if {$final eq "" || ![string match "*inv_16" [[[$final getInst] getMaster] getName]]} continue
      lappend nets [$iterm getNet]

      set inverter [sram_chain_driver [[$final getInst] findITerm A]]
      if {$inverter eq "" || ![string match "*__inv_16" [[[$inverter getInst] getMaster] getName]]} continue
      lappend nets [[[$final getInst] findITerm A] getNet]

      set register [sram_chain_driver [[$inverter getInst] findITerm A]]
      if {$register eq "" || ![string match "*__*dfxtp_*" [[[$register getInst] getMaster] getName]]} continue
      lappend nets [[[$inverter getInst] findITerm A] getNet]
    }
  }
  return $nets
}

proc hold_sram_chains {held} {
  set nets [sram_chain_nets]
  foreach net $nets { $net setDoNotTouch $held }
  puts "sram chains: [llength $nets] nets [expr {$held ? {held} : {released}}]"
  return [llength $nets]
}
