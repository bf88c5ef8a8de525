lassign $argv netlist plusargs_file
set chains 16
set failures 0

proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts "CHECK PASS $item: $detail"
  } else {
    puts "CHECK FAIL $item: $detail"
    incr failures
  }
}

# READ NETLIST
# Only the cells that a scan path or a clock path can pass through keep their pins. Every output pin of every cell
# is kept as the driver of its net, so a trace that leaves those cells says where it went.
set file [open $netlist]
set text [read $file]
close $file

set output_pins {Y Q QN SN CON H L GCLK rd_out rdata_out}
set input_ports {}
set drivers [dict create]
set masters [dict create]
set pins [dict create]
set statements 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^input\s+(\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> range high low name]} {
    if {$range eq ""} {
      dict set input_ports $name 1
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} { dict set input_ports "$name\[$bit\]" 1 }
    }
    continue
  }
  if {![regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> master inst connections]} continue
  if {$master in {module wire output input assign}} continue
  incr statements
  dict set masters $inst $master
  set keep [regexp {^(SDF|DLL|DHL|ICG|BUF|HB|INV|CKINV)} $master]
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
    set net [string trim $net]
    if {$keep} { dict set pins $inst $pin $net }
    if {$pin in $output_pins} {
      foreach bit [split [string trim $net "{} \n"] ","] {
        set bit [string trim $bit]
        if {$bit ne ""} { dict set drivers $bit [list $inst $pin] }
      }
    }
  }
}
if {$statements == 0} {
  puts "CHECK FAIL netlist: no cell instances read from $netlist"
  exit 1
}

proc master_of {inst} { dict get $::masters $inst }
proc pin_net {inst pin} {
  if {![dict exists $::pins $inst $pin]} { return "" }
  dict get $::pins $inst $pin
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_of {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 100 && $net ne ""} {incr depth} {
    if {[dict exists $::input_ports $net]} { return $net }
    if {![dict exists $::drivers $net]} { return none }
    set driver [lindex [dict get $::drivers $net] 0]
    set master [master_of $driver]
    if {[regexp {^ICG} $master]} {
      set net [pin_net $driver CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [pin_net $driver A]
    } else {
      return none
    }
  }
  return none
}

# TRACE
# Each chain is followed back from its scan_out port, through buffers and inverters, to the QN pin of a scan
# flip-flop and on from its SI pin, or through a lockup latch from Q to D, until an input port is reached. The
# length is the number of flip-flops, and the polarity counts every QN and inverter on the way.
set on_chain [dict create]
set plusargs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net "scan_out\[$chain\]"
  set flops {}
  set inverted 0
  set problem ""
  set start ""
  set visited [dict create]
  while {$problem eq ""} {
    if {[dict exists $input_ports $net]} {
      set start $net
      break
    }
    if {![dict exists $drivers $net]} {
      set problem "net $net has no driver"
      break
    }
    lassign [dict get $drivers $net] inst pin
    if {[dict exists $visited $inst]} {
      set problem "the path loops at $inst"
      break
    }
    dict set visited $inst 1
    set master [master_of $inst]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [pin_net $inst A]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
      set net [pin_net $inst A]
    } elseif {[regexp {^SDF} $master] && $pin eq "QN"} {
      set inverted [expr {!$inverted}]
      set flops [linsert $flops 0 $inst]
      set net [pin_net $inst SI]
    } elseif {[regexp {^(DLL|DHL)} $master] && $pin eq "Q"} {
      set flops [linsert $flops 0 latch:$inst]
      set net [pin_net $inst D]
    } else {
      set problem "net $net is driven by $master $inst pin $pin, which is off the scan path"
    }
  }

  # Each flip-flop belongs to one chain, and each change of clock along a chain needs a lockup latch that is open
  # while the earlier flip-flop is low on its own clock.
  set length 0
  set parts {}
  set previous_clock ""
  set pending_latch ""
  foreach member $flops {
    if {[string match latch:* $member]} {
      set pending_latch [string range $member 6 end]
      continue
    }
    incr length
    if {[dict exists $on_chain $member]} {
      append problem "[expr {$problem eq "" ? "" : ", "}]$member is also on chain [dict get $on_chain $member]"
    }
    dict set on_chain $member $chain
    set clock [clock_of $member]
    if {$clock ne $previous_clock} {
      if {$previous_clock ne ""} {
        set ok [expr {$pending_latch ne "" && [regexp {^DLL} [master_of $pending_latch]] && [clock_of $pending_latch] eq $previous_clock}]
        if {!$ok} {
          append problem "[expr {$problem eq "" ? "" : ", "}]$previous_clock to $clock without a lockup latch on $previous_clock before $member"
        }
        lappend parts "lockup latch $pending_latch"
      }
      lappend parts "1 $clock"
    } else {
      lset parts end "[expr {[lindex [lindex $parts end] 0] + 1}] $clock"
    }
    set previous_clock $clock
    set pending_latch ""
  }
  if {$pending_latch ne ""} {
    append problem "[expr {$problem eq "" ? "" : ", "}]latch $pending_latch ends the chain"
  }
  if {$problem eq "" && $start ne "scan_in\[$chain\]"} {
    set problem "the path starts at $start"
  }
  if {$problem eq "" && $length == 0} {
    set problem "no flip-flop"
  }
  verdict [expr {$problem eq ""}] trace_$chain \
    "$length flip-flops from [expr {$start eq "" ? "no input" : $start}] ([join $parts ", "]), [expr {$inverted ? "inverting" : "non-inverting"}][expr {$problem eq "" ? "" : ": $problem"}]"

  # A path that reached some input port is still simulated, so that a wrong start shows up in the shift too.
  if {$start eq ""} { set length 0 }
  lappend plusargs "+length_$chain=$length" "+invert_$chain=$inverted"
}

# COVERAGE
set scan_flops 0
set missing {}
dict for {inst master} $masters {
  if {![regexp {^SDF} $master]} continue
  incr scan_flops
  if {![dict exists $on_chain $inst]} { lappend missing $inst }
}
verdict [expr {$scan_flops > 0 && ![llength $missing]}] coverage \
  "[dict size $on_chain] of $scan_flops scan flip-flops on a chain[expr {[llength $missing] ? ", missing [lrange $missing 0 2][expr {[llength $missing] > 3 ? " and [expr {[llength $missing] - 3}] more" : ""}]" : ""}]"

set file [open $plusargs_file w]
puts $file [join $plusargs "\n"]
close $file

if {$failures} {
  puts "CHECK FAIL: the chain trace fails on $failures items"
  exit 1
}
puts "CHECK PASS: $chains chains traced in $netlist"
