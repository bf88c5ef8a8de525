set output [lindex $argv 0]
set kit [file join $env(FLOW_HOME) platforms asap7 verilog stdcell]
set sources [concat [lsort [glob [file join $kit asap7sc7p5t_*_RVT_TT_*.v]]] [list [file join $kit empty.v]]]

# The kit models only the RVT flavour, and the netlists use LVT and SLVT. Each model is copied once per flavour under
# its netlist name. Every flip-flop and latch output gets a 20 ps delay, because clock buffers and clock gates add
# zero-delay steps in simulation, and without it a flip-flop late on its clock could see its neighbour's new value.
set models [open $output w]
foreach flavour {L SL} {
  foreach source $sources {
    set file [open $source]
    set text [read $file]
    close $file
    regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$flavour" text
    regsub -all -line {^(\s*)buf \((QN?), } $text {\1buf #(0.02) (\2, } text
    puts $models $text
  }
}
close $models
