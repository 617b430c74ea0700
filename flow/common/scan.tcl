# ------------------------------------------------------------------
# scan.tcl                          Scan flop swap and chain stitching
# ------------------------------------------------------------------

# Flops and their scan twins follow the kit's names: sdfxtp for dfxtp,
# sedfxtp for edfxtp, and so on.
proc scan_twin_name {master_name} {
  if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> kit cell]} {
    return "${kit}s$cell"
  }
  return ""
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc net_of_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

# ==================================================================
# Swap
# ==================================================================
# Every flop becomes its scan twin, under its own name and with its
# own connections. swapMaster refuses masters with more pins, so each
# instance is created anew. SCE joins the scan enable at once, and
# SCD stays open until the chains are stitched.
proc scan_swap_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [net_of_port $enable_port]

  set flops {}
  foreach inst [$block getInsts] {
    set twin_name [scan_twin_name [[$inst getMaster] getName]]
    if {$twin_name ne ""} {
      lappend flops $inst $twin_name
    }
  }

  foreach {inst twin_name} $flops {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan: the kit has no $twin_name"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable
  }
  return [expr {[llength $flops] / 2}]
}

# ==================================================================
# Stitch
# ==================================================================
# Port buffers take the port's name without brackets, since an instance
# name with brackets is read back from SPEF as a bus bit
proc port_buffer_name {port} {
  return "[string map {[ _ ] {}} $port]_buffer"
}

# The net that a scan input drives inside the block, past its port
# buffer. The flow buffers ports before the chains exist, so a scan input
# that nothing read until now gets its buffer here, beside its pin.
proc scan_source_net {port {buffer_master sky130_fd_sc_hd__buf_4}} {
  set block [ord::get_db_block]
  set net [net_of_port $port]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] findMTerm X] ne "NULL" && [[$inst getMaster] findMTerm A] ne "NULL"} {
      return [[$inst findITerm X] getNet]
    }
  }
  if {[llength $loads]} {
    return $net
  }
  set name [port_buffer_name $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
  set inner [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  $buffer setLocation [[$pin getBBox] xMin] [[$pin getBBox] yMin]
  $buffer setPlacementStatus PLACED
  return $inner
}

# The input pin that carries a scan output's tie-off. The way back
# from the port passes buffers to a tie cell. Where the tie drives the
# port itself, a port buffer is added beside the pin.
proc scan_output_pin {port {buffer_master sky130_fd_sc_hd__buf_4}} {
  set block [ord::get_db_block]
  set net [net_of_port $port]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan: $port has no driver"
    }
    set inst [$driver getInst]
    if {[string match *conb* [[$inst getMaster] getName]]} {
      $driver disconnect
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] \
        [port_buffer_name $port]]
      [$buffer findITerm X] connect $net
      set pin [lindex [[$block findBTerm $port] getBPins] 0]
      $buffer setLocation [[$pin getBBox] xMin] [[$pin getBBox] yMin]
      $buffer setPlacementStatus PLACED
      return [$buffer findITerm A]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      error "scan: $port is driven by [$inst getName], which is no buffer"
    }
    set net [$input getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match *conb* [[$iterm getInst] getMaster] getName]]} {
        $input disconnect
        return $input
      }
    }
  }
}

proc flop_clock_name {inst} {
  foreach pin {CLK CLK_N} {
    if {[$inst findITerm $pin] ne "NULL"} {
      set clocks [get_property [get_pins [$inst getName]/$pin] clocks]
      if {[llength $clocks] != 1} {
        error "scan: [$inst getName] has [llength $clocks] clocks"
      }
      return "[get_name [lindex $clocks 0]]/$pin"
    }
  }
  error "scan: [$inst getName] has no clock pin"
}

# Flops in serpentine order over rows of band_um
proc serpentine {insts band_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {round($band_um * $dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Stitches every scan flop into one chain per scan_in/scan_out pair,
# each chain within one clock and edge, in serpentine order. A chain
# never ends on a register that matches avoid_last (the first stage
# of a synchroniser), because its output would then be sampled from a
# metastable stage.
proc scan_stitch {in_ports out_ports {avoid_last {}} {band_um 30}} {
  set block [ord::get_db_block]

  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      dict lappend domains [flop_clock_name $inst] $inst
    }
  }
  set chains [llength $in_ports]
  if {[dict size $domains] > $chains} {
    error "scan: [dict size $domains] clock domains for $chains chains"
  }

  # Chains are shared out by domain size, one at least for each
  set total 0
  dict for {domain insts} $domains {
    incr total [llength $insts]
  }
  set shares [dict create]
  set left $chains
  set domain_list [lsort [dict keys $domains]]
  foreach domain $domain_list {
    set others [expr {[llength $domain_list] - [dict size $shares] - 1}]
    set share [expr {max(1, round($chains * [llength [dict get $domains $domain]] / double($total)))}]
    set share [expr {min($share, $left - $others)}]
    if {$domain eq [lindex $domain_list end]} {
      set share $left
    }
    dict set shares $domain $share
    incr left -$share
  }

  set chain 0
  set lengths {}
  foreach domain $domain_list {
    set ordered [serpentine [dict get $domains $domain] $band_um]
    set share [dict get $shares $domain]
    set size [expr {int(ceil([llength $ordered] / double($share)))}]
    for {set part 0} {$part < $share} {incr part} {
      set members [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      set last [lindex $members end]
      if {[llength $avoid_last] && [llength $members] > 1} {
        foreach pattern $avoid_last {
          if {[string match $pattern [$last getName]]} {
            set members [lreplace $members end-1 end $last [lindex $members end-1]]
            break
          }
        }
      }

      set source [scan_source_net [lindex $in_ports $chain]]
      foreach inst $members {
        [$inst findITerm SCD] connect $source
        set source [[$inst findITerm Q] getNet]
        if {$source eq "NULL"} {
          set source [odb::dbNet_create $block "scan_net_[$inst getName]"]
          [$inst findITerm Q] connect $source
        }
      }
      [scan_output_pin [lindex $out_ports $chain]] connect $source
      lappend lengths [llength $members]
      incr chain
    }
  }

  # Tie cells left without a load
  foreach inst [$block getInsts] {
    if {[string match *conb* [[$inst getMaster] getName]]} {
      set used 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" \
            && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }
  }
  return $lengths
}
