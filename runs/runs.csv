run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
slice_place_01,spp_slice,3_place,98.6,0.0,7.3,,,5363
slice_place_02,spp_slice,3_place,136.4,0.0,8.0,,,5358
slice_faults_03,spp_slice,stopped_by_checks,,,,,,
slice_place_04,spp_slice,3_place,139.0,0.0,7.9,,,5372
top_place_01,foglia_spp,3_place,93.3,0.0,11.1,,,4263
top_place_02,foglia_spp,3_place,215.2,0.0,11.2,,,4301
synth_01,spp_slice,synthesis,-7.2,-65.2,,,,5063
synth_01,foglia_spp,synthesis,101.8,0.0,,,,8732
slice_route_05,spp_slice,5_route,91.3,0.0,10.0,0,0,6106
slice_route_06,spp_slice,6_final,74.0,0.0,9.9,0,0,6194
slice_route_07,spp_slice,6_final,91.1,0.0,6.0,0,0,6080
slice_route_08,spp_slice,6_final,65.0,0.0,8.5,0,0,6277
slice_signoff_01,spp_slice,signoff,89.2,0.0,5.0,0,,6085
top_cts_03,foglia_spp,4_cts,38.1,0.0,2.6,,,
top_grt_04,foglia_spp,stopped_at_5_1_grt,,,,83139,,
top_route_05,foglia_spp,6_final,203.0,0.0,2.4,0,0,4741
slice_route_09,spp_slice,6_final,74.4,0.0,9.7,0,0,6248
slice_signoff_02,spp_slice,signoff,77.8,0.0,11.3,0,0,6197
top_signoff_01,foglia_spp,signoff,217.7,0.0,-11.4,0,14,4727
top_eco_07,foglia_spp,6_final_eco,224.1,0.0,12.7,,0,4977
slice_signoff_03,spp_slice,signoff,77.8,0.0,11.3,0,0,6197
top_pads_08,foglia_spp,6_final_eco,222.8,0.0,12.7,,0,4977
flat_01,both,flat_timing,132.6,0.0,11.3,,,
top_signoff_02,foglia_spp,signoff,222.8,0.0,12.7,0,0,4847
slice_route_10,spp_slice,6_final,80.6,0.0,,0,0,6267
slice_signoff_04,spp_slice,signoff,82.6,0.0,6.3,0,0,6267
top_route_10,foglia_spp,6_final,111.5,0.0,,1,0,4858
top_grt_09,foglia_spp,5_1_grt_repair,,,,67,,
coupling_01,both,coupling,38.1,,-5.7,,,
coupling_02,both,coupling,38.1,,3.0,,,
release_01,spp_slice,signoff_release,82.6,0.0,6.3,0,0,3407
release_01,foglia_spp,signoff_release,151.1,0.0,10.8,0,0,4858
ir_02,both,ir_1.25x,,,,,,
drc_01,both,drc_draws,,,,,0,
hold_01,spp_slice,try_A_cts,80.6,,12.0,,,
hold_01,spp_slice,try_B_cts,98.8,,12.0,,,
hold_01,spp_slice,try_C_cts,78.9,,11.9,,,
hold_01,spp_slice,try_19ps_cts,76.0,,16.7,,,
hold_01,spp_slice,try_D_signoff,93.2,0.0,10.8,0,0,2911
hold_01,foglia_spp,try_A_eco,191.7,,4.3,,,
hold_01,foglia_spp,try_D_signoff,171.7,0.0,3.7,0,0,4325
hold_01,foglia_spp,try_F_eco,177.9,,13.2,,,
hold_01,foglia_spp,try_G_eco,183.1,,13.1,,,
release_02,spp_slice,signoff_release,93.2,0.0,10.8,0,0,2911
release_02,foglia_spp,signoff_release,212.9,0.0,11.5,0,0,4363
drc_02,both,drc_draws,,,,,0,
eco_01,spp_slice,eco_signoff,93.2,0.0,10.8,0,0,2912
eco_01,foglia_spp,eco_signoff,212.9,0.0,11.5,0,0,4363
release_03,spp_slice,signoff_release,93.2,0.0,10.8,0,0,2912
release_03,foglia_spp,signoff_release,212.9,0.0,11.5,0,0,4363
drc_03,both,drc_draws,,,,,0,
spares_01,spp_slice,signoff_record,115.3,0.0,10.9,0,0,3015
spares_01,foglia_spp,signoff_record,131.0,0.0,11.4,0,0,4441
release_04,spp_slice,signoff_release,115.3,0.0,10.9,0,0,3015
release_04,foglia_spp,signoff_release,131.0,0.0,11.4,0,0,4441
drc_04,both,drc_draws,,,,,0,
metal_01,foglia_spp,metal_eco,131.0,0.0,11.4,0,0,4441
mutants_04,both,mutant_draws,,,,,,
mutants_05,both,mutant_draws,,,,,,
release_05,spp_slice,signoff_release,115.3,0.0,10.9,0,0,3015
release_05,foglia_spp,signoff_release,131.0,0.0,11.4,0,0,4441
drc_05,foglia_spp,drc_draws,,,,,0,
rebuild_14_01,both,rebuild,,,,,,
trial_1000_01,spp_slice,signoff_partial,58.5,0.0,10.2,0,0,
trial_1000_01,foglia_spp,signoff_partial,40.5,0.0,7.7,0,0,
trial_1000_02,foglia_spp,eco_coupled,12.2,0.0,13.1,0,0,
mutants_06,both,mutant_draws,,,,,,
signoff_1000_01,spp_slice,signoff_record,58.5,0.0,10.2,0,0,3005
signoff_1000_01,foglia_spp,signoff_record,19.9,0.0,11.0,0,0,4537
signoff_1000_02,spp_slice,signoff_record,58.5,0.0,10.2,0,0,3005
signoff_1000_02,foglia_spp,signoff_record,32.6,0.0,11.0,0,0,4534
release_06,spp_slice,signoff_release,58.5,0.0,10.2,0,0,3005
release_06,foglia_spp,signoff_release,32.6,0.0,11.0,0,0,4534
drc_06,both,drc_draws,,,,,0,
