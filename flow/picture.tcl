source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $lef_dir/$master.lef }
read_def $flow_dir/final/pattie_ndc.def
set block [ord::get_db_block]

# PICTURE
# The supply straps and mesh on M7 to M9 would cover the macros and cells, so the picture's copy of the design
# loses them, with their vias, before it is drawn. Signal wires are hidden too; the clock tree's wires stay.
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getBlockVia] }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if {$level >= 7} { odb::dbSBox_destroy $shape }
    }
  }
}
save_image -resolution 0.4 -display_option {Nets/Signal false} $flow_dir/final/layout.png
