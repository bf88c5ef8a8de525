# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}
set corner SS
set timing_corners {SS FF}
set site asap7sc7p5t

# FLOORPLAN
# The die is a 3:2 box less its north-east quarter. Its size comes from the cell area after the scan swap and the
# macro area at the starting utilization. The notch corner sits on the 0.432 um x and 2.16 um y grids, which
# keep sites, rows, M4 and M5 tracks in step, so macros placed on these grids line up with all of them.
set start_utilization 0.54
set aspect_width 3
set aspect_height 2
set grid_x 0.432
set grid_y 2.16
set core_margin 2.16
# Width and height of the outline in um, frozen with the RTL.
set die_size {283.392 190.080}

# MACROS
set macro_halo 5.0
set min_row_length 14.0
set bank_channel 25.0
# Free width between the bank block and the west arm's east core edge. Wires between the two arms cross the inner
# corner there; the macro halo still covers it, so it holds no row too short for a tap.
set corner_gap 4.0

# PINS
set pin_hor_layer M4
set pin_ver_layer M5

# POWER GRID
# The base grid is the lightest that passed the drop bar with margin in every region in the trials at route_3:
# M5 and M6 straps every 5.4 um, which puts a via stack from the rails to M5 every 2.7 um along a row, and M7 every
# 10.8 um. Local hot spots of the virus drop get straps of their own net after placement (hot-spot stage), and the
# macro supply pins get twice the M5 straps of before in the macro grids.
set rail_width 0.018
set strap_layers {M5 M6 M7}
set strap_width {M5 0.12 M6 0.288 M7 0.544}
set strap_pitch {M5 5.4 M6 5.4 M7 10.8}
set macro_strap_width 0.12
set macro_strap_pitch 1.08
set mesh_width 1.6
set mesh_pitch 8.0
set bump_pitch 50.0
set bump_size 16.0
set tap_distance 25

# PLACEMENT
# The target density sits just above the utilization. At 0.62, with the timing-driven placer alone, the south strip
# under the bank block packed tighter than its horizontal tracks allowed and global routing overflowed by 18 tracks;
# routability-driven placement and 0.55 left none. The smaller miss unit of release 1.1 fills 50% of the frozen
# core, and at 0.55 its cells packed into that strip again (4 tracks over after repair, 2 at 0.52); 0.50 left none.
set place_density 0.50
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set scan_chains 16
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set lockup_cell DLLx1_ASAP7_75t_L
set scan_fanout 24

# REPAIR
# Flip-flops, latches and clock gates stay as synthesis and the scan swap left them.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* DHL* DLL* ICG*}
set setup_margin 0
set area_per_period 20
# Hold is repaired at FF to this slack on top of the 8 ps uncertainty, to cover extraction after routing.
set hold_margin 13

# CLOCK TREE
# The tree is built of strong LVT buffers and estimated on M5, the layer that its trunks take. Skew stays within
# the port registers' window of sign-off (30 ps at ASAP7), and the slew at every clock pin within 60 ps at SS.
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 25
set clock_max_slew 55
set clock_cluster_size 24
set clock_cluster_diameter 40

# ROUTING
# M2 carries the rails' pin access and the cells' own pins, so it keeps half its tracks in hand; the upper layers
# keep a fifth for the detailed router.
set route_layer_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# FINISH
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
