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

# Loads that a chain net carries beside its chain, such as the scan
# input that the stitching hung on a register's Q, go behind a buf_2 of
# their own beside the driver. The chain net then stays a few um long,
# and the tap net can be buffered and repaired for hold.
proc tap_sram_chains {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  set count 0
  foreach net [sram_chain_nets] {
    set driver ""
    set outside {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set load [[$iterm getInst] getMaster]
      if {[$load isBlock] || [string match *inv_16 [$load getName]]} continue
      lappend outside $iterm
    }
    if {$driver eq "" || ![llength $outside]} continue

    set index 0
    while {[$block findInst sram_tap_$index] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $block $master sram_tap_$index]
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set tap [odb::dbNet_create $block sram_tap_${index}_net]

    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$buffer findITerm A] connect $net
    foreach iterm $outside {
      $iterm disconnect
      $iterm connect $tap
    }
    $net setDoNotTouch $held
    [$buffer findITerm X] connect $tap
    incr count
  }
  global_connect
  puts "sram chains: $count chain nets tapped"
  return $count
}
