# Settings of the clock tree, routing and finishing stages of eis_warp

# Port buffers
set port_buffer BUFx2_ASAP7_75t_L
set test_mode_port scan_mode

# Clock tree
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_root_buffer BUFx16f_ASAP7_75t_L
set tree_max_skew 50
set tree_sink_slew 75
set leaf_cluster_size 24
set leaf_cluster_diameter 30
set macro_clock_pin clk
set macro_write_pin {wd_in[0]}
# A macro's clock pin loads 25 fF, where a BUFx4 took 44 ps at FF, 20 ps more than a register leaf
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_buffer_offset 2.0
set core_clock core_clk
set ring_clock ring_clk
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The hold margin covers what the flow's estimates miss against sign-off's extraction, on top of the
# constraints' 8 ps. At 800 ps on release 1.2's RTL the route stage repaired hold to +10.0 ps at FF, the
# final step read +8.8 ps and sign-off +5.3 ps, and the final step read up to 7.0 ps more slack than
# sign-off at the endpoints under 30 ps (make slack-compare on the layout of commit afdf654). Release 1.1's
# 20 ps had no such reason and put buffers on 78% of the scan hops, whose slack before repair is near 18 ps.
set hold_margin 10
# Setup is repaired to 20 ps, and the leakage recovery keeps it. At 800 ps the route stage's legalization
# took up to 6 ps of it back (+19.5 to +13.9 ps at SS on global routes), the final step read +17.8 ps and
# sign-off +25.0 ps, and the final step read 2.2 to 11.2 ps below sign-off at every endpoint under 30 ps
# (make slack-compare, commit afdf654). At 10 ps the final step read +5.4 ps, and the recovery left as
# many SLVT cells (2,316 against 2,398) for 1.4% less leakage.
set setup_margin 20
# Hold repair keeps 80 ps of setup slack on the paths that it delays. At 943 ps and the setup margin alone
# it put 132 and 104 ps of delay cells on two of the ten worst setup paths at SS (replay buffer issue_data
# from the window address stage), where the endpoint's short path shared the branch. At 800 ps none of the
# ten worst carries one, and 40 ps put in as many delay cells (1,352 + 866 against 1,352 + 869) for a
# final setup slack of +14.8 ps against +17.8 ps.
set hold_setup_margin 80

# Corners
set slow_corner ss
set fast_corner ff

# Global routing
set layer_adjustments {M2 0.35 M3 0.3 M4 0.25 M5 0.2 M6 0.15 M7 0.15}
set route_setup_floor -20

# Finishing
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set supply_layer_resistance {M8 8.4e-3 M9 8.9e-3}
