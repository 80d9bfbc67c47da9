# Layout settings of eis_warp, by stage

# Floorplan
set utilization 0.48
set core_margin 2.16
set macro_grid_x 0.432
set macro_grid_y 2.16
set stack_pitch_y 43.2
set channel_min 12.0
set stack_gap 4.32
set macro_halo 1.08
set ram_master fakeram_256x64
set table_master fakeram7_64x256
set stack_pattern {u_bank_([0-3])_([0-3])\.u_macro$}
set table_pattern {u_table\.u_macro$}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set south_pin_margin 8.0
set centre_pin_gap 12.0

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 4.0

# SoC rules
set reserved_track_period 4
set reserved_track_layers {M6 M7}
set clock_trunk_layers {M6 M7}
set clock_trunk_rule clock_trunk
set padding_sites 1
set padding_min_signal_pins 5

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.136
set m5_strap_pitch 5.376
set macro_m5_strap_pitch 1.28
set mesh_strap_width 1.6
set mesh_strap_spacing 1.472
set m8_strap_pitch 10.752
set m9_strap_pitch 21.504

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set top_supply_layer M9

# Scan
set scan_chains 16
set ring_scan_chains {0}
set scan_flop_pattern {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$}
set scan_twin {SDFHx\1_ASAP7_75t_\2}
set synchronizer_first_stages {*.first_stage$* *.stages\[0\]$*}
set scan_enable_port scan_en
set scan_out_buffer BUFx2_ASAP7_75t_L

# Cells that neither synthesis nor repair may use: DFFHQx4 has no scan twin, and scan flops come from the swap
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}

# Placement
set place_density 0.70

# Spares: clusters whose sites leave every row within spare_site_reach, so that a register stays within
# the plan's 20 um of a cluster after legalization spreads it. All LVT, as most of the logic is.
set spare_prefix spare_
set spare_site_reach 14.0
set spare_sample_rows 4
set spare_sample_step 2.0
set spare_core_clock core_clk
set spare_ring_clock ring_clk
set spare_ring_margin 5.0
set spare_flop_master SDFHx1_ASAP7_75t_L
set spare_kinds {
    flop SDFHx1_ASAP7_75t_L inv_a INVx1_ASAP7_75t_L inv_b INVx1_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L ao22 AO22x1_ASAP7_75t_L
    xnor2 XNOR2x2_ASAP7_75t_L buf BUFx2_ASAP7_75t_L delay HB2xp67_ASAP7_75t_L
}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_pin L

# Metal-only ECO: touched nets route below the held layers, which keep every wire and via
set eco_route_layers M2-M5
set eco_held_layers {M6 M7}
