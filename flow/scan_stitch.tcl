proc scan_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc new_cell {block master_name name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Takes a constant driver off a scan output, and removes the tie cell and buffers behind it once they drive nothing.
proc remove_constant_driver {iterm} {
  set inst [$iterm getInst]
  $iterm disconnect
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} return
  }
  set inputs [lmap other [$inst getITerms] { if {![$other isInputSignal] || [$other getNet] eq "NULL"} continue; set other }]
  foreach input $inputs {
    set net [$input getNet]
    $input disconnect
    if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
      foreach driver [$net getITerms] { remove_constant_driver $driver }
    }
  }
  odb::dbInst_destroy $inst
}

# Follows a net back through buffers, inverters and clock gates to the port or register that drives it.
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    # The database gave no driving pin for the clock gates' output nets, so the output pin on the net is taken.
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return {none {}} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return {none {}}
}

# SCAN FLIP-FLOPS
set domain {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  lassign [net_source [[$inst findITerm CLK] getNet]] kind source
  if {$kind ne "port" || $source ni {clk_core clk_reg}} {
    error "scan flip-flop [$inst getName] is clocked from $kind $source"
  }
  dict set domain $inst $source
}

# A synchronizer's first stage takes its data from the other clock or from a reset pin, through at most a few
# gates (the synchronizer's own reset). No chain may end on one.
proc foreign_input {inst clock domain} {
  set frontier [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[string match rst_* [$bterm getName]]} { return 1 }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [$iterm getInst]
        if {[dict exists $domain $source]} {
          if {[dict get $domain $source] ne $clock} { return 1 }
          continue
        }
        foreach input [$source getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
  }
  return 0
}

set first_stages {}
dict for {inst clock} $domain {
  if {[foreign_input $inst $clock $domain]} { dict set first_stages $inst 1 }
}
puts "SCAN [dict size $first_stages] flip-flops take data from the other clock or a reset pin"

# ORDER BY LOCATION
# Flip-flops are read in a serpentine over horizontal bands from north to south, so each chain is a compact run and
# the last chain, which carries the clk_reg part, lies on the south side beside the register port.
proc serpentine {insts band} {
  set rows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {-int($y / $band)}] [list $x $inst]
  }
  set order {}
  set flip 0
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lsort -real -index 0 [dict get $rows $row]]
    if {$flip} { set line [lreverse $line] }
    foreach item $line { lappend order [lindex $item 1] }
    set flip [expr {!$flip}]
  }
  return $order
}

set band [expr {round(20.0 * $dbu)}]
set core_flops [serpentine [dict keys [dict filter $domain value clk_core]] $band]
set reg_flops [serpentine [dict keys [dict filter $domain value clk_reg]] $band]
set total [expr {[llength $core_flops] + [llength $reg_flops]}]
set last_core [expr {(($total + $scan_chains - 1) / $scan_chains) - [llength $reg_flops]}]
set shared [expr {[llength $core_flops] - $last_core}]

set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  set size [expr {$shared / ($scan_chains - 1) + ($chain < $shared % ($scan_chains - 1) ? 1 : 0)}]
  lappend chains [lrange $core_flops $start [expr {$start + $size - 1}]]
  incr start $size
}
lappend chains [concat [lrange $core_flops $start end] [list lockup] $reg_flops]

# STITCH
set buffer_master BUFx2_ASAP7_75t_L
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]

  # End the chain on the nearest flip-flop that is no first stage.
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    set member [lindex $members $index]
    if {$member ne "lockup" && ![dict exists $first_stages $member]} break
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

  # scan_in[chain] through an input buffer
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [scan_net $block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  lassign [[lindex $members 0] getLocation] x y
  set buffer [new_cell $block $buffer_master "scan_in_buffer_$chain" $x $y]
  [$buffer findITerm A] connect $port_net
  set previous_net [scan_net $block "scan_in_${chain}_buffered"]
  [$buffer findITerm Y] connect $previous_net
  set previous_flop ""

  foreach member $members {
    if {$member eq "lockup"} {
      # The lockup latch holds the last clk_core bit through the high phase of clk_core, so the clk_reg part
      # takes it safely whichever clock comes first.
      lassign [$previous_flop getLocation] x y
      set latch [new_cell $block $lockup_cell "scan_lockup_$chain" $x $y]
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [scan_net $block "scan_lockup_${chain}_out"]
      [$latch findITerm Q] connect $previous_net
      continue
    }
    [$member findITerm SI] connect $previous_net
    set previous_net [output_net $block [$member findITerm QN] "[$member getName]_scan_out"]
    set previous_flop $member
  }

  # scan_out[chain] through an output buffer, in place of the constant that the RTL drives
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [scan_net $block "scan_out\[$chain\]"]
    $port connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { remove_constant_driver $iterm }
  }
  lassign [$previous_flop getLocation] x y
  set buffer [new_cell $block $buffer_master "scan_out_buffer_$chain" $x $y]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $port_net
  lappend lengths [expr {[llength $members] - ($chain == $scan_chains - 1 ? 1 : 0)}]
}
puts "SCAN chains [llength $lengths], flip-flops $total ([llength $reg_flops] on clk_reg), lengths $lengths"
