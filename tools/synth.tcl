set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set_thread_count $::env(THREADS)

# LIBRARIES
# Sequential cells come from LVT alone, so flip-flops and clock gates stay LVT; SLVT logic is allowed.
# The first file sets the units to ps and fF.
read_liberty $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $libs/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# CELL CHOICE
# Flip-flops that have no scan twin are barred, so that every register can be swapped for an SDFH after the
# floorplan. Scan flip-flops, latches and clock gates come only where the RTL or the scan step places them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ASYNC_DFF* SDF* DHL* DLL* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
# Registers keep their names and stored polarity for the equivalence proof and the scan swap.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
# The netlist is built for 860 ps, not the 943 ps clock. The miss unit's retry path and the decoder's accumulate
# came out about 110 ps slower after placement and the clock tree's derate than the synthesis estimate.
file mkdir $out_dir
synthesize -effort high -period 860 -stages $out_dir/stages
write_hints $out_dir/hints
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
