# SCAN SWAP
# Every flip-flop becomes the scan flip-flop of the same drive, keeping its name, place and pins. Its scan enable
# joins scan_en now; the scan inputs stay open until the chains are stitched after the first placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master_name -> base vt]} continue
  if {![dict exists $scan_swap $base]} continue
  set scan_master [[ord::get_db] findMaster [dict get $scan_swap $base]_ASAP7_75t_$vt]
  # The scan twin has two more pins, which swapMaster refuses, so a new instance takes over the pins and the name.
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan_swap"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} { [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "SCAN swapped $swapped flip-flops"
