lassign $argv netlist limit_pct

set file [open $netlist]
set text [read $file]
close $file

# COUNT BY FLAVOUR
# Tap, filler and decap cells carry no logic and are left out, so the share is of logic cells and cannot be
# diluted by filling. Macros have no flavour and are counted apart.
set counts [dict create L 0 SL 0 R 0]
set physical 0
set macros 0
foreach {-> master} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
  if {$master in {module input output wire assign}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    incr macros
  }
}

set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$total == 0} {
  puts "CHECK FAIL slvt_share: no standard cells read from $netlist"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set detail [format "%.1f%% SLVT (%d SLVT, %d LVT, %d RVT of %d logic cells; %d physical cells and %d macros left out), limit %s%%" \
  $share [dict get $counts SL] [dict get $counts L] [dict get $counts R] $total $physical $macros $limit_pct]
if {$share > $limit_pct} {
  puts "CHECK FAIL slvt_share: $detail"
  exit 1
}
puts "CHECK PASS slvt_share: $detail"
