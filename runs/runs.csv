run,commit,stage reached,WNS (ps),TNS (ps),hold WNS (ps),overflow,DRC count,cell area (um2),utilization (%)
synth_4_lanes,1725050 (RTL uncommitted),synthesis,-108,,,,,19489,
place_4_lanes,1725050 (RTL uncommitted),detail_place,-26.6,-286.8,-10.8,,,23869.6,62.4
lvt_flops,1725050 (RTL uncommitted),detail_place,-64.3,-3407.5,-7.9,,,23667.5,62.1
core_margin,1725050 (RTL uncommitted),detail_place,0.6,0.0,-7.6,,,,62.7
rtl_update_4_lanes,1725050 (RTL uncommitted),detail_place,2.8,0.0,-7.6,,,23675.9,62.9
route_trial_4_lanes,1725050 (RTL uncommitted),global route trial,6.8,0.0,-8.1,1108,,23076.9,62.8
north_band_4_lanes,1725050 (RTL uncommitted),global route trial,4.0,0.0,-7.6,695,,23028.2,62.9
context_channel_4_lanes,1725050 (RTL uncommitted),global route trial,3.4,0.0,-8.4,1261,,23003.6,62.8
two_lanes,134cd26,global route trial,22.4,0.0,-9.6,848,,13293.7,64.9
two_lanes_context_out,134cd26,global route trial,20.8,0.0,-9.6,415,,13302.1,65.0
two_lanes_density_60,134cd26,global route trial,1.1,0.0,-9.2,563,,13297.9,64.9
two_lanes_context_035,31e0628 (RTL uncommitted),global route trial,26.0,0.0,-9.7,470,,,
two_lanes_context_025,31e0628 (RTL uncommitted),global route trial,2.1,0.0,-10.0,758,,13297.3,64.9
two_lanes_seed_2,31e0628 (RTL uncommitted),global route trial,30.5,0.0,,544,,13277.1,
two_lanes_seed_3,31e0628 (RTL uncommitted),global route trial,14.6,0.0,,465,,13304.1,
two_lanes_context_035_seed_2,31e0628 (RTL uncommitted),global route trial,23.4,0.0,,676,,13289.2,
two_lanes_context_035_seed_3,31e0628 (RTL uncommitted),global route trial,28.8,0.0,,364,,13296.1,
band_blockage_35,47e435e (RTL uncommitted),global route trial,-25.6,,,471,,,
band_25_gap_20_upper_010,47e435e (RTL uncommitted),global route trial,-5.9,,,2,,,
cts_macros_on_leaf,47e435e (RTL uncommitted),clock tree (hold buffer limit),-9.9,,,,,,71.0
cts_macros_two_levels_unbuffered,47e435e (RTL uncommitted),clock tree,-113.0,-32988.9,-0.4,,,,69.0
cts_macro_buffer,47e435e (RTL uncommitted),clock tree,2.5,0.0,5.2,,,,70.0
route_off_track_macros,47e435e (RTL uncommitted),detailed route (no pin access),,,,,,,
route_rows_on_m4_grid,47e435e (RTL uncommitted),detailed route,-28.2,,1.3,117,1992,,
route_macros_on_track_grid,2210105,detailed route,4.4,0.0,0.4,5,0,,
eco_hold_margin_5,2210105,ECO and finish (GDS),4.3,0.0,5.0,5,0,15098.5,69.4
grid_first_port_buffers,8056934 (flow uncommitted),detailed route (violations),9.9,,0.2,14,19,,
grid_m7_10_8,8056934 (flow uncommitted),detailed route (violations),10.3,,2.1,5,275,,
grid_m5_5_4,8056934 (flow uncommitted),global route (overflow),-35.8,,0.1,470,,,
grid_sram_straps_1_2,8056934 (flow uncommitted),detailed route (violations),0.6,,4.2,2,30,,
grid_m7_offset_2_27,8056934 (flow uncommitted),detailed route (violations),-19.5,,4.5,35,330,,
grid_m7_offset_0_59,8056934 (flow uncommitted),global route (overflow),-21.1,,0.0,82,,,
no_scan_en_repair,8056934 (flow uncommitted),global route (overflow),-25.4,,3.9,131,,,
no_port_buffers,8056934 (flow uncommitted),global route (overflow),8.3,,0.2,28,,,
route_violation_nets_again,8056934 (flow uncommitted),detailed route (violations),0.6,,4.2,2,78,,
router_seed_1,8056934 (flow uncommitted),detailed route (violations),0.6,,4.2,2,29,,
router_seed_2,8056934 (flow uncommitted),ECO and finish (GDS),12.6,0.0,6.3,2,0,15405.4,70.4
m5_wide_router_seed_2,fefe93f (flow uncommitted),detailed route (violations),-25.1,,0.7,10,31,,
m5_7_2,fefe93f (flow uncommitted),global route (overflow),,,,14,,,
m5_wide_router_seed_3,fefe93f (flow uncommitted),ECO and finish (GDS),1.6,0.0,4.9,10,0,15256.7,69.9
b_eco_leaves_next_size,47c3f91 (flow uncommitted),ECO and finish (GDS),5.7,0.0,7.6,,0,,
b_eco_leaves_best_resize,47c3f91 (flow uncommitted),ECO and finish (GDS),5.7,0.0,7.6,,0,,
b_eco_leaves_moved,47c3f91 (flow uncommitted),ECO and finish (GDS),-0.6,,7.6,,0,,
a_grant_rule,078c264,ECO and finish (GDS),7.7,0.0,6.4,10,0,14953.9,69.0
b_grant_rule_first,078c264,global route (setup),-128.9,,0.7,33,,,
b_grant_rule,b2ab9e7 (flow uncommitted),ECO and finish (GDS),7.8,0.0,6.0,28,0,14900.3,74.0
release_a,c5463cf,sign-off (SIGNOFF PASS),12.5,0.0,7.0,10,0,14953.9,69.4
release_b,c5463cf,sign-off (SIGNOFF PASS),2.5,0.0,5.6,28,0,14900.3,74.5
deep_first_floorplan,0e0e687 (flow and RTL uncommitted),global route trial,10.7,0.0,,50,,13128,74
deep_channel_rows,0e0e687 (flow and RTL uncommitted),global route (overflow),-12.6,,0.3,110,,13166,74
deep_contexts_under_gaps,0e0e687 (flow and RTL uncommitted),global route (overflow),-38.1,,0.5,106,,13079,74
deep_contexts_low_16_2,0e0e687 (flow and RTL uncommitted),global route (overflow),-13.1,,0.0,17,,13103,74
deep_contexts_low_21_6,0e0e687 (flow and RTL uncommitted),global route (overflow),-18.0,,0.3,14,,13088,74
deep_side_strip_6_48,0e0e687 (flow and RTL uncommitted),global route (overflow),19.8,0.0,1.7,5,,13192,74
release_a_rebuild_deep_flow,0e0e687 (flow uncommitted),ECO and finish (GDS),7.7,0.0,7.1,10,0,14953.9,69.0
release_b_rebuild_deep_flow,0e0e687 (flow uncommitted),ECO and finish (GDS),7.7,0.0,6.0,28,0,14900.3,74.0
deep_frozen_netlist,6d14dfb,global route (overflow),0.9,,3.4,11,,,
deep_write_data_padding_m5,6d14dfb (flow uncommitted),global route (overflow),0.6,,0.0,5,,13120,74
deep_bank_channels_30,6d14dfb (flow uncommitted),global route (overflow),6.4,,4.9,8,,,
deep_m5_without_padding,6d14dfb (flow uncommitted),global route (overflow),4.0,,0.5,21,,,
deep_write_data_held_low,6d14dfb (flow uncommitted),global route (overflow),-46.4,,4.0,131,,,
deep_padding_m2_35,6d14dfb (flow uncommitted),global route (overflow),1.8,,4.8,7,,,
deep_padding_m2_m4,6d14dfb (flow uncommitted),global route (overflow),2.2,,0.0,6,,,
deep_detailed_route,5430721 (flow uncommitted),ECO and finish (GDS),6.3,0.0,5.6,5,0,14078.6,65.6
deep_m5_straps_5p4,5430721 (flow uncommitted),global route (overflow),,,,19,,,
deep_rows_cut_under_lanes,5430721 (flow uncommitted),global route (overflow),,,,122,,,
deep_foot_rows_empty,814f603 (flow uncommitted),ECO and finish (GDS),5.9,0.0,6.2,5,0,,
deep_m5_order_swapped,814f603 (flow uncommitted),global route (overflow),,,,65,,,
deep_vdd_stub_42p40,1c986f0,ECO and finish (GDS),7.9,0.0,6.2,8,0,13971.2,65.1
eco1_a_hold_unregistered,3ff0eb3 (ECO stages uncommitted),ECO and finish (GDS),-37.1,,8.0,,0,,
eco1_a,279fae6,ECO and finish (GDS),12.5,0.0,7.0,,0,14973.1,65.2
eco1_b,279fae6,ECO and finish (GDS),1.9,0.0,5.6,,0,14905.5,64.9
eco1_deep_nearest_leaf,e5b9050 (ECO level uncommitted),ECO and finish (GDS),7.9,,6.2,,,,
eco1_deep,135a711,ECO and finish (GDS),12.3,0.0,5.7,8,0,13979.3,66.3
tables_seeds_deep,e5b9050,simulation (tables run at bench seeds 1 to 16 and 1 to 12),,,,,,,
power_breakdown,6b18daf,sign-off power (revision A and the derivative),,,,,,,
s2_a_gates_no_spares,88e6a70,ECO and finish (GDS),5.1,0.0,1.7,12,0,15107.1,69.4
s2_a_gate_slew_at_gate,88e6a70 (flow uncommitted),ECO and finish (GDS),5.5,0.0,6.3,,0,15107.1,69.4
s2_a_gate_slew_macro_pin,88e6a70 (flow uncommitted),ECO and finish (GDS),5.3,0.0,7.5,,0,,
s2_a_gate_slew_soft,44637ab (flow uncommitted),ECO and finish (GDS),-5.8,,6.5,,0,,
s2_a_gate_rvt_sizes,44637ab (flow uncommitted),ECO and finish (GDS),9.8,0.0,6.1,,0,,
s2_a_spares_delay_buffers,35b3515,ECO and finish (GDS),5.8,0.0,6.1,110,0,15376.0,
s2_a_spares_placed_again,35b3515 (flow uncommitted),ECO and finish (GDS),,,,101,0,,
s2_deep_no_spares,35b3515 (flow uncommitted),ECO and finish (GDS),5.1,0.0,6.1,18,0,,
s2_deep_spares_placed_again,35b3515 (flow uncommitted),ECO and finish (GDS),,,,16,0,,
s2_deep_spares,35b3515,ECO and finish (GDS),0.8,0.0,4.7,16,0,,
s2_deep_slew_margin_20,79892af (flow uncommitted),ECO and finish (GDS),-5.3,,6.7,16,0,,
s2_deep_slew_after_hold,79892af,ECO and finish (GDS),8.9,0.0,0.1,17,0,,
s2_b_spares,35b3515,ECO and finish (GDS),3.1,0.0,7.0,39,0,,
s2_deep_feed_buffers,f0562b8 (flow uncommitted),ECO and finish (GDS),5.7,,5.8,25,0,,
s2_a_feed_buffers,f0562b8 (flow uncommitted),global route (stopped),-110.7,,4.8,86,,,
s2_b_feed_buffers,f0562b8 (flow uncommitted),ECO and finish (GDS),,,,93,0,,
s2_deep_bare_target,f0562b8 (flow uncommitted),global route (stopped),-24.0,,4.6,167,,,
s2_b_bare_target,f0562b8 (flow uncommitted),ECO and finish (GDS),-2.5,,8.0,108,0,,
s2_deep_target_minus15,f0562b8 (flow uncommitted),ECO and finish (GDS),15.6,,6.4,25,0,,
r21_a,8e08de4,ECO and finish (GDS),6.8,,6.4,26,0,,
r21_b,8e08de4,ECO and finish (GDS),5.2,,6.1,29,0,,
r21_deep,8e08de4,ECO and finish (GDS),14.6,,6.1,14,0,,
r22_b_trial,aea1b80,route (global),-19.9,,3.5,162,,,
r22_a,cf1fa92,ECO and finish (GDS),4.66,,6.82,22,0,,
r22_b,cf1fa92,ECO and finish (GDS),6.54,,6.13,162,0,,
r22_deep,cf1fa92,ECO and finish (GDS),16.00,,6.20,10,0,,
r23_a,9bcdb3d,ECO and finish (GDS),10.6,,6.4,22,0,15198.2,57.1
r23_b,9bcdb3d,ECO and finish (GDS),12.3,,5.6,162,0,15045.9,57.1
r23_deep,9bcdb3d,ECO and finish (GDS),17.3,,5.7,10,0,13965.3,57.3
trial_walkers8_a,9bcdb3d (RTL patched),synthesis and floorplan,,,,,,,59.6
trial_walkers8_deep,9bcdb3d (RTL patched),synthesis and floorplan,,,,,,,59.7
trial_walkers8_intake4_a,9bcdb3d (RTL patched),synthesis and floorplan,,,,,,,65.9
trial_walkers8_intake4_deep,9bcdb3d (RTL patched),synthesis and floorplan,,,,,,,66.6
