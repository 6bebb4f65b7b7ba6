run,rtl,stage,instances,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
synth_first,first full file list,synth,101455,36156.8,,,,,,,synth_first.rst
synth_2794f0e6,2794f0e6229a,synth,70641,32573.1,,,,,,,synth_first.rst
place_plain_sdc,2794f0e6229a,place,89281,34928,63.7,-378.8,-92111.7,29.1,0,,place_first.rst
place_reset_bounds,2794f0e6229a,place,89321,34925,63.7,-122.3,-1386.6,28.0,0,,place_first.rst
place_setup_repair,2794f0e6229a,place,88653,34932,63.7,10.5,0.0,30.4,0,,place_first.rst
check_moved_macro,2794f0e6229a,check,89273,,,,,,,,check_floorplan_fail.rst
check_lost_supply,2794f0e6229a,check,89273,,,,,,,,check_floorplan_fail.rst
synth_7eba8201,7eba8201ede2,synth,71649,32720.9,,,,,,,place_first.rst
place_7eba8201,7eba8201ede2,place,89489,35110,63.7,24.4,0.0,30.6,0,,place_first.rst
size_n2,78ff323 with NUM_BAR_ENGINES=2,place,66119,32043,63,27.8,0.0,30.8,0,,size_study.rst
size_n3,78ff323 with NUM_BAR_ENGINES=3,place,72406,32843,64,24.8,0.0,31.5,0,,size_study.rst
size_n4,78ff323 with NUM_BAR_ENGINES=4,place,77549,33548,63,27.1,0.0,30.8,0,,size_study.rst
size_n6,78ff323 with NUM_BAR_ENGINES=6,place,89227,35092,63,15.0,0.0,31.1,0,,size_study.rst
size_n7,78ff323 with NUM_BAR_ENGINES=7,place,95324,35858,64,33.2,0.0,30.6,0,,size_study.rst
place_n5,78ff323,place,83779,34306,63.3,31.8,0.0,32.7,0,,size_study.rst
equivalence_placed,02c472228ad0,equivalence,83779,,,,,,,,equivalence.rst
equivalence_broken_gate,02c472228ad0,equivalence,83779,,,,,,,,equivalence.rst
four_state,ea13123,rtl,,,,,,,,,four_state.rst
place_unstitched,ea13123,place,83779,34306,63.5,31.8,0.0,32.7,0,,scan_stitch.rst
place_stitched_unbuffered,ea13123,place,83786,34319,63.5,26.1,0.0,-9.3,0,,scan_stitch.rst
place_stitched,ea13123,place,84562,34373,63.6,15.1,0.0,12.2,0,,scan_stitch.rst
check_chain_cut,ea13123,check,84562,,,,,,,,scan_stitch.rst
scan_shift_stitched,ea13123,scan_shift,84562,,,,,,,,scan_shift.rst
scan_shift_skipped_flop,ea13123,scan_shift,84562,,,,,,,,scan_shift.rst
scan_shift_swapped_flops,ea13123,scan_shift,84562,,,,,,,,scan_shift.rst
cts_first,909881b with stitched scan,cts,,34559,64,-14.0,,10.0,,,route_first.rst
grt_setup_first,909881b with stitched scan,grt,,,,-41.0,,0.1,0,,route_first.rst
grt_hold_first,909881b with stitched scan,grt,,,,-2.3,,10.2,0,,route_first.rst
route_first,909881b with stitched scan,route,,34623,64,19.1,0.0,11.1,0,19,route_first.rst
route_stack_gap,fddf48e,route,86512,34611,64,46.6,0.0,11.2,0,0,signoff_first.rst
signoff_whole_first,fddf48e,signoff,86512,34611,64,38.2,0.0,11.2,0,0,signoff_first.rst
route_reset_select,8fcba33 with the 10 um M8 and M9 mesh,route,85356,34567,64,81.9,0.0,9.5,0,0,signoff_first.rst
signoff_grid_10um,79de0bd,signoff,85356,34567,64,,,,0,0,signoff_first.rst
scan_shift_routed,8fcba33 with the 10 um M8 and M9 mesh,scan_shift,85356,,,,,,,,scan_shift.rst
scan_shift_routed_swapped_flops,8fcba33 with the 10 um M8 and M9 mesh,scan_shift,85356,,,,,,,,scan_shift.rst
route_freeze,2e871d6,route,85671,34599,64,60.5,0.0,10.9,0,0,signoff_first.rst
signoff_whole,2e871d6,signoff,85671,34599,64,63.1,0.0,11.5,0,0,signoff_pass.rst
check_routed_bad_summaries,bea34b4,check,,,,,,,,,check_routed.rst
kit_update,a525530,kit,,,,,,,,,kit_update.rst
eco_frozen_updated_rc,ccc063a build/dev6 with the updated RC,signoff,92029,35394,64,53.9,0.0,10.1,,,eco_first.rst
eco_full_repair,ccc063a build/dev6,eco,95908,,,8.7,0.0,11.0,,0,eco_first.rst
eco_wires_off,ccc063a build/dev6,eco,95903,,,16.5,0.0,13.2,,0,eco_first.rst
signoff_eco_wires_off,ccc063a build/dev6,signoff,95903,,,26.2,0.0,12.9,,0,eco_first.rst
eco_wires_kept,ccc063a build/dev6,eco,95903,35742,65,10.9,0.0,13.2,,0,eco_first.rst
signoff_eco_wires_kept,ccc063a build/dev6,signoff,95903,35742,65,19.3,0.0,12.7,,0,eco_first.rst
eco_setup_margin,ccc063a build/dev6,eco,95902,35743,65,15.0,0.0,11.1,,0,eco_first.rst
signoff_eco_setup_margin,ccc063a build/dev6,signoff,95902,35743,65,23.6,0.0,11.1,,0,eco_first.rst
eco_frozen_route_no_margin,a525530 frozen route in build/eco9/frozen_snap,eco,,,,-2.2,-2.2,12.0,,0,eco_first.rst
eco_frozen_route,a525530 frozen route in build/eco9/frozen_snap,eco,95941,35739,65,18.8,0.0,12.1,,0,eco_first.rst
signoff_eco_frozen_route,a525530 frozen route in build/eco9/frozen_snap,signoff,95941,35739,65,35.5,0.0,0.5,,0,eco_first.rst
check_banned_frozen,ccc063a,check,,,,,,,,,eco_first.rst
compare_macros_moved,ccc063a build/dev6,check,,,,,,,,,eco_first.rst
equivalence_eco,ccc063a build/dev6,equivalence,95902,,,,,,,,eco_first.rst
scan_shift_eco,ccc063a build/dev6,scan_shift,95902,,,,,,,,eco_first.rst
route_six_unchanged,ccc063a,route,92029,35394,64,54.2,0.0,10.6,0,0,closure_six.rst
signoff_slack_six_unchanged,ccc063a,signoff,92029,35394,64,68.9,0.0,9.9,0,0,closure_six.rst
clock_skew20_six,ccc063a,route,93222,35465,64,37.5,0.0,10.0,0,0,closure_six.rst
clock_m6m7_pricing_six,ccc063a,route,92472,35433,64,60.7,0.0,10.1,0,0,closure_six.rst
clock_balance_leaves_six,ccc063a,route,,,,38.5,0.0,8.6,0,0,closure_six.rst
clock_balance_three_passes_six,ccc063a,route,92259,35375,64,55.7,0.0,8.7,0,0,closure_six.rst
place_density55_six,ccc063a,place,90968,35286,64,38.2,0.0,20.9,0,,closure_six.rst
clock_balance_ss_six,ccc063a,route,,35392,64,53.0,0.0,11.5,0,0,closure_six.rst
signoff_timing_balance_ss_six,ccc063a,signoff,,35392,64,63.7,0.0,0.6,0,0,closure_six.rst
clock_balance_slvt_six,ccc063a,route,,,64,41.1,0.0,8.8,0,0,closure_six.rst
route_six_balanced,ccc063a,route,92329,35406,64,61.4,0.0,8.8,0,0,closure_six.rst
check_route_six_balanced,ccc063a,check,92329,35406,61.9,,,,,,closure_six.rst
equivalence_routed_six,ccc063a,equivalence,92329,,,,,,,,closure_six.rst
scan_shift_routed_six,ccc063a,scan_shift,92329,,,,,,,,closure_six.rst
signoff_subsets_six_balanced,ccc063a,signoff,92329,35406,64,67.9,0.0,10.0,0,0,closure_six.rst
signoff_six,ccc063a,signoff,92329,35406,64,67.9,0.0,10.0,0,0,signoff_six.rst
signoff_slack_frozen_updated_rc_final,ccc063a layout of 7acce15 with the updated RC,signoff,,,,53.1,0.0,10.3,,,eco_final.rst
eco_final,ccc063a layout of 7acce15,eco,,,,10.8,0.0,10.8,,0,eco_final.rst
signoff_slack_eco_final,ccc063a ECO of the layout of 7acce15,signoff,,,,28.6,0.0,10.7,,,eco_final.rst
release_signoff_frozen,ccc063a layout of 7acce15 at 0e45ee6,signoff,,,,67.9,0.0,10.0,,0,release.rst
release_signoff_eco,ccc063a ECO of the layout of 7acce15 at 0e45ee6,signoff,,,,28.6,0.0,10.7,,0,release.rst
synth_grade,ccc063a at 841.75 ps on the updated kit,synth,71419,32781.2,,,,,,,grade_closure.rst
place_grade,ccc063a at 841.75 ps on the updated kit,place,,35202,64,43.1,0.0,,0,,grade_closure.rst
cts_grade_released_stage,ccc063a at 841.75 ps with the released clock stage,cts,,35417,64,5.2,0.0,6.8,,,grade_closure.rst
route_grade_a1,ccc063a at 841.75 ps,route,92780,35559,64,32.2,0.0,7.6,0,0,grade_closure.rst
signoff_slack_grade_a1,ccc063a at 841.75 ps,signoff,,,,42.7,0.0,7.5,,,grade_closure.rst
route_grade_a2,ccc063a at 841.75 ps,route,93031,35587,64,27.9,0.0,10.6,0,0,grade_closure.rst
signoff_slack_grade_a2,ccc063a at 841.75 ps,signoff,,,,37.9,0.0,8.6,,,grade_closure.rst
route_grade_a3,ccc063a at 841.75 ps,route,93561,35598,64,33.8,0.0,9.6,0,0,grade_closure.rst
signoff_slack_grade_a3,ccc063a at 841.75 ps,signoff,,,,36.3,0.0,8.7,,,grade_closure.rst
route_grade_a4,ccc063a at 841.75 ps,route,94381,35559,64,38.8,0.0,18.8,0,0,grade_closure.rst
signoff_slack_grade_a4,ccc063a at 841.75 ps,signoff,,,,42.1,0.0,18.4,,,grade_closure.rst
check_route_grade_a4,ccc063a at 841.75 ps,check,94381,,62.0,,,,,,grade_closure.rst
signoff_grade,ccc063a at 841.75 ps layout of 2b69a92,signoff,84067,,64.5,42.1,0.0,18.4,0,0,grade_closure.rst
release_1_1_signoff_frozen,ccc063a layout of 7acce15 at 5fbf178,signoff,,,,67.9,0.0,10.0,,0,release_1_1.rst
release_1_1_signoff_eco,ccc063a ECO of the layout of 7acce15 at 5fbf178,signoff,,,,28.6,0.0,10.7,,0,release_1_1.rst
release_1_1_signoff_grade,ccc063a at 841.75 ps at 5fbf178,signoff,84067,,,42.1,0.0,18.4,,0,release_1_1.rst
spare_base,ccc063a spare cells on the ECO route,signoff,86956,35575.0,64.35,28.6,0.0,10.7,0,0,spare_base.rst
spare_flops_in_clusters_1,ccc063a spare flops kept in clusters (M4 to M7 double width),signoff clocks,,,,,,,,0,spare_base.rst
rev2_attempt_1,rev2 nearest spare per gate,route,,,,-302.8,,,,0,rev2_eco.rst
rev2_attempt_10,rev2 released read decodes by function,signoff,86956,,,28.6,0.0,10.7,0,0,rev2_eco.rst
rev2_final,rev2 with slew and load mended on spare buffers,signoff,86956,,64.89,28.6,0.0,10.7,0,0,rev2_eco.rst
release_1_2_signoff_frozen,ccc063a layout of 7acce15 at 6171683,signoff,82015,,,67.9,0.0,10.0,,0,release_1_2.rst
release_1_2_signoff_eco,ccc063a ECO of the layout of 7acce15 at 6171683,signoff,85867,,,28.6,0.0,10.7,,0,release_1_2.rst
release_1_2_signoff_grade,ccc063a at 841.75 ps at 6171683,signoff,84067,,,42.1,0.0,18.4,,0,release_1_2.rst
release_1_2_signoff_spare,ccc063a spare base at 6171683,signoff,86956,,64.89,28.6,0.0,10.7,,0,release_1_2.rst
release_1_2_signoff_rev2,rev2 metal-only ECO at 6171683,signoff,86956,,64.89,28.6,0.0,10.7,,0,release_1_2.rst
spare_buffers_a,ccc063a spare base with spare-flop clock buffers: attempt A,route,,,,,,-8.6,,0,spare_buffers.rst
spare_buffers_b,ccc063a spare base with spare-flop clock buffers: attempt B,route,,,,,,,,0,spare_buffers.rst
spare_buffers_c,ccc063a spare base with spare-flop clock buffers: attempt C,route,,,,,,6.9,,0,spare_buffers.rst
spare_buffers_d,ccc063a spare base with spare-flop clock buffers: attempt D (make spare-buffers),signoff,87037,,,28.6,0.0,8.7,,,spare_buffers.rst
spare_buffers_e,ccc063a spare base with spare-flop clock buffers: attempt E (SPARE_BUFFERS_STRICT=1),route,,,,,,,,,spare_buffers.rst
release_1_2_dc00e5c_signoff_frozen,ccc063a layout of 7acce15 at dc00e5c,signoff,82015,,,67.9,0.0,10.0,,0,release_1_2.rst
release_1_2_dc00e5c_signoff_eco,ccc063a ECO of the layout of 7acce15 at dc00e5c,signoff,85867,,,28.6,0.0,10.7,,0,release_1_2.rst
release_1_2_dc00e5c_signoff_grade,ccc063a at 841.75 ps at dc00e5c,signoff,84067,,,42.1,0.0,18.4,,0,release_1_2.rst
release_1_2_dc00e5c_signoff_spare,ccc063a spare base at dc00e5c,signoff,86956,,64.89,28.6,0.0,10.7,,0,release_1_2.rst
release_1_2_dc00e5c_signoff_rev2,rev2 metal-only ECO at dc00e5c,signoff,86956,,64.89,28.6,0.0,10.7,,0,release_1_2.rst
rev3_a0,rev3 patch of b9801ae: memory gates hung on the built tree,route,,,,24.2,0.0,18.6,0,0,rev3_layout.rst
rev3_a1,rev3 patch of b9801ae: memory gates left to the tree builder,signoff,86167,35549.9,64.30,72.9,0.0,18.1,0,0,rev3_layout.rst
rev3_a2,rev3 patch of b9801ae: port nets kept after the scan stitch,signoff,86312,35572.0,64.34,51.0,0.0,18.1,0,0,rev3_layout.rst
rev3_a3,rev3 patch of b9801ae: port nets kept after buffer_ports,signoff,85984,35614.1,64.42,92.9,0.0,17.5,0,0,rev3_layout.rst
rev3_a4,rev3 patch of 0e7d660 (make rev3),signoff,82965,35345.1,63.93,81.3,0.0,18.0,0,0,rev3_layout.rst
synth_rev3_step_memory_gates,rev3 RTL patch of 7e90c47 (memory gates only),synth,71082,32780.4,,,,,,,rev3_power.rst
route_rev3_step_memory_gates,rev3 RTL patch of 7e90c47 (memory gates only),route,94358,35652,64,61.2,0.0,18.8,0,0,rev3_power.rst
signoff_power_rev3_step_memory_gates,rev3 RTL patch of 7e90c47 (memory gates only),signoff,,,,,,,,,rev3_power.rst
rev3_record,rev3 patch of 0e7d660 at 33c2f6c (whole sign-off),signoff,,11468.9,,81.3,0.0,18.0,,0,rev3_layout.rst
release_1_3_d469718_signoff_frozen,ccc063a layout of 7acce15 at d469718,signoff,82015,,,67.9,0.0,10.0,,0,release_1_3.rst
release_1_3_d469718_signoff_eco,ccc063a ECO of the layout of 7acce15 at d469718,signoff,85867,,,28.6,0.0,10.7,,0,release_1_3.rst
release_1_3_d469718_signoff_grade,ccc063a at 841.75 ps at d469718,signoff,84067,,,42.1,0.0,18.4,,0,release_1_3.rst
release_1_3_d469718_signoff_spare,ccc063a spare base at d469718,signoff,86956,,64.89,28.6,0.0,10.7,,0,release_1_3.rst
release_1_3_d469718_signoff_rev2,rev2 metal-only ECO at d469718,signoff,86956,,64.89,28.6,0.0,10.7,,0,release_1_3.rst
release_1_3_d469718_signoff_rev3,rev3 patch of 0e7d660 at d469718,signoff,82947,,63.93,81.3,0.0,18.0,,0,release_1_3.rst
compact_c1,rev3 patch of 0e7d660 in the compact outline: first floorplan,place,,,75,38.6,,,0,,compact_floorplan.rst
compact_c2,rev3 patch of 0e7d660 in the compact outline: spare grid at 29 um,route,,,,33.1,,,0,,compact_floorplan.rst
compact_c3,rev3 patch of 0e7d660 in the compact outline: channels widened,signoff,84602,35453.8,75.94,93.9,0.0,18.1,0,0,compact_floorplan.rst
compact_c4,rev3 patch of 0e7d660 in the compact outline: scan outputs gated (make compact),signoff,85052,35481.9,76.00,62.1,0.0,15.7,0,0,compact_floorplan.rst
release_1_4_536806b_signoff_frozen,ccc063a layout of 7acce15 at 536806b,signoff,82015,,64.04,67.9,0.0,10.0,,0,release_1_4.rst
release_1_4_536806b_signoff_eco,ccc063a ECO of the layout of 7acce15 at 536806b,signoff,85867,,64.68,28.6,0.0,10.7,,0,release_1_4.rst
release_1_4_536806b_signoff_grade,ccc063a at 841.75 ps at 536806b,signoff,84067,,64.49,42.1,0.0,18.4,,0,release_1_4.rst
release_1_4_536806b_signoff_spare,ccc063a spare base at 536806b,signoff,86956,,64.89,28.6,0.0,10.7,,0,release_1_4.rst
release_1_4_536806b_signoff_rev2,rev2 metal-only ECO at 536806b,signoff,86956,,64.89,28.6,0.0,10.7,,0,release_1_4.rst
release_1_4_536806b_signoff_rev3,rev3 patch of 0e7d660 at 536806b,signoff,82947,,64.48,81.3,0.0,18.0,,0,release_1_4.rst
release_1_4_536806b_signoff_compact,rev3 patch of 0e7d660 in the compact outline at 536806b,signoff,85052,,76.00,62.1,0.0,15.7,,0,release_1_4.rst
mem256_m1,mem256 patch of 4de3531 in the compact slot: first floorplan,place,,,75.3,39.3,,,0,,mem256_floorplan.rst
mem256_m2,mem256 patch of 4de3531 in the compact slot: spare grid at 30 um,signoff,85592,35528.7,76.02,57.1,0.0,18.2,0,0,mem256_floorplan.rst
mem256_m3,mem256 patch of 4de3531 in the compact slot: bar pair pins east (trial),place,,,75.1,35.5,,,0,,mem256_floorplan.rst
mem256_m4,mem256 patch of 4de3531 in the compact slot: derivative's constraints,signoff,85400,35466.5,75.89,61.2,0.0,16.6,0,0,mem256_floorplan.rst
mem256_m5,mem256 patch of 4de3531 in the compact slot: memory gate feed and routed ECO (make mem256),signoff,85478,35467.5,75.89,51.6,0.0,18.2,0,0,mem256_floorplan.rst
release_1_5_81f6c99_signoff_frozen,ccc063a layout of 7acce15 at 81f6c99,signoff,82015,,64.04,67.9,0.0,10.0,,0,release_1_5.rst
release_1_5_81f6c99_signoff_eco,ccc063a ECO of the layout of 7acce15 at 81f6c99,signoff,85867,,64.68,28.6,0.0,10.7,,0,release_1_5.rst
release_1_5_81f6c99_signoff_grade,ccc063a at 841.75 ps at 81f6c99,signoff,84067,,64.49,42.1,0.0,18.4,,0,release_1_5.rst
release_1_5_81f6c99_signoff_spare,ccc063a spare base at 81f6c99,signoff,86956,,64.89,28.6,0.0,10.7,,0,release_1_5.rst
release_1_5_81f6c99_signoff_rev2,rev2 metal-only ECO at 81f6c99,signoff,86956,,64.89,28.6,0.0,10.7,,0,release_1_5.rst
release_1_5_81f6c99_signoff_rev3,rev3 patch of 0e7d660 at 81f6c99,signoff,82947,,64.48,81.3,0.0,18.0,,0,release_1_5.rst
release_1_5_81f6c99_signoff_compact,rev3 patch of 0e7d660 in the compact outline at 81f6c99,signoff,85052,,76.00,62.1,0.0,15.7,,0,release_1_5.rst
release_1_5_81f6c99_signoff_mem256,mem256 patch of 4de3531 in the compact slot at 81f6c99,signoff,85478,,75.89,51.6,0.0,18.2,,0,release_1_5.rst
port_reset_1cac814_signoff_eco,port patch of 063dfcc by 78 ECO cells on the frozen route at 1cac814,signoff,85943,,64.69,38.3,0.0,10.7,,0,port_reset.rst
port_reset_1cac814_signoff_1188,port patch of 063dfcc at 1188 MHz at 1cac814,signoff,83694,,64.47,34.7,0.0,14.0,,0,port_reset.rst
port_reset_1cac814_signoff_spare,spare base on the ECO of port_reset at 1cac814,signoff,87031,,64.90,38.2,0.0,10.4,,0,port_reset.rst
port_reset_1cac814_signoff_rev2,rev2 metal-only change with the port patch at 1cac814,signoff,87031,,64.90,38.3,0.0,10.4,,0,port_reset.rst
port_reset_1cac814_signoff_rev3,rev3 patch with the port patch at 1cac814,signoff,83963,,64.60,59.2,0.0,18.5,,0,port_reset.rst
port_reset_1cac814_signoff_compact,rev3 patch with the port patch in the compact outline at 1cac814,signoff,84779,,76.00,49.5,0.0,17.9,,0,port_reset.rst
port_reset_1cac814_signoff_mem256,mem256 patch with the port patch in the compact slot at 1cac814,signoff,84646,,75.80,40.7,0.0,18.3,,0,port_reset.rst
port_reset_e035beb_signoff_rev2,rev2 metal-only change with split buffers beside their drivers at e035beb,signoff,87031,,64.90,38.2,0.0,10.3,,0,port_reset.rst
port_reset_e035beb_signoff_rev3,rev3 layout of 1cac814 with the macro models' package at e035beb,signoff,83963,,64.60,59.2,0.0,18.5,,0,port_reset.rst
port_reset_e035beb_signoff_compact,compact layout of 1cac814 with the macro models' package at e035beb,signoff,84779,,76.00,49.5,0.0,17.9,,0,port_reset.rst
port_reset_e035beb_signoff_mem256,mem256 layout of 1cac814 with the macro models' package at e035beb,signoff,84646,,75.80,40.7,0.0,18.3,,0,port_reset.rst
clean_signoff_be19685,all eight designs by make signoff from a fresh clone at be19685,signoff,,,,,,,,,clean_signoff.rst
