run,lanes,stage,synth_cells,placed_cells,cell_area_um2,core_um,utilization,wns_ps,tns_ps,hold_ps,grt_edges_over_adjusted,drc,record,whole_signoff
synth32,32,synthesis,39953,,5709.6,183.600x113.130,0.621,4,0,,,,first_synthesis.rst,
synth16,16,synthesis,27680,,4040.2,170.208x104.760,0.622,3,0,,,,first_synthesis.rst,
place32,32,placement,39953,43866,6587.2,183.600x113.130,0.634,11.7,0.0,,,,first_placement.rst,
place16,16,placement,27680,31140,4779.8,170.208x104.760,0.637,22.8,0.0,,,,first_placement.rst,
route32,32,detailed routing,39970,,,183.600x113.130,,15.7,,7.2,8,927,first_routing.rst,
route32_pins,32,detailed routing,38061,,,179.712x110.700,,7.8,0.0,8.3,12,0,clean_routing.rst,
cts32_lead,32,clock trees,38061,,,179.712x110.700,,5.7,0.0,6.9,,,macro_clock_lead.rst,
signoff32_stopped,32,sign-off (stopped in the logic checks),38041,,,179.712x110.700,,,,,,,first_signoff.rst,1
signoff32_first,32,sign-off,38041,,6363.1,179.712x110.700,,16.5,0.0,-168.0,4,0,first_signoff.rst,2
signoff32,32,sign-off,38041,44348,6375.5,179.712x110.700,0.659,16.7,0.0,5.9,3,0,first_signoff.rst,3
signoff32_repeat,32,sign-off (rebuild from commit b3cfe7e),38041,44348,6375.5,179.712x110.700,0.659,16.7,0.0,5.9,3,0,first_signoff.rst,4
eco_trial,32,post-route ECO on signoff32 at 12 ps margins (not kept),38041,,,179.712x110.700,,13.0,0.0,14.5,,0,../doc/flow.rst,
peak_w1,32,power and IR only (one-pixel pattern),38041,44348,,179.712x110.700,,,,,,,peak_workload.rst,
peak_w2,32,power and IR only (two-pixel pattern),38041,44348,,179.712x110.700,,,,,,,peak_workload.rst,
peak_w3,32,power and IR only (three-pixel pattern),38041,44348,,179.712x110.700,,,,,,,peak_workload.rst,
grid_trial,32,routed; power and IR only (centred grid),38041,,,179.712x110.700,,13.6,0.0,9.7,,0,ir_grid.rst,
signoff33,32,sign-off (centred grid; record failed on power),38041,43641,6350.9,179.712x110.700,0.658,20.1,0.0,9.1,6,0,ir_grid.rst,5
hold_trial,32,routed (hold repair of missed ends only),38041,,,179.712x110.700,,19.6,0.0,2.2,,0,hold_cells.rst,
leaf_trial,32,routed (chains by clock leaf),38041,,,179.712x110.700,,15.6,0.0,4.7,6,0,hold_cells.rst,
signoff34,32,sign-off (chains by clock leaf; record failed on area and wire length),38041,42468,6236.4,179.712x110.700,0.652,21.2,0.0,3.2,6,0,signed_off_paths.rst,6
signoff35,32,sign-off from a fresh clone of 3128eb6 (make signoff),38041,42468,6236.4,179.712x110.700,0.652,21.2,0.0,3.2,6,0,release.rst,7
release10,32,release sign-off (--release) of the same build,38041,42468,6236.4,179.712x110.700,0.652,21.2,0.0,3.2,6,0,release.rst,8
route16,16,detailed routing through the ECO stage,26119,29355,,168.048x103.410,,12.1,0.0,5.2,,0,../doc/flow.rst,
ir_rel10,32,power and IR only (release 1.0 layout rebuilt from 1790a16; same DEF),38041,42468,,179.712x110.700,,,,,6,,ir_grid2.rst,
ir_g1,32,power and IR only (M5 pairs in the channels and wider M8/M9 straps),38041,43034,,179.712x110.700,,,,,4,0,ir_grid2.rst,
s36,32,sign-off with the release bars (layout of ir_g1),38041,43034,6274.6,179.712x110.700,0.654,20.3,0.0,4.9,4,0,ir_grid2.rst,9
s37,32,sign-off with the release bars (added pairs 0.2 um clear; failed hold at FF),38041,42956,6286.5,179.712x110.700,0.655,14.8,0.0,-5.5,7,0,ir_grid2.rst,10
s38,32,sign-off with the release bars (ECO hold with FF alone),38041,43036,6293.0,179.712x110.700,0.655,14.8,0.0,7.2,7,0,ir_grid2.rst,11
s39,32,sign-off with the release bars (macro lead 45 ps; two delay buffers),38041,42355,6239.3,179.712x110.700,0.653,22.5,0.0,8.6,6,0,ir_grid2.rst,12
s40,32,sign-off writing the record (make signoff RECORD=1; layout of s39),38041,42355,6239.3,179.712x110.700,0.653,22.5,0.0,8.6,6,0,release.rst,13
release11,32,release sign-off from a fresh clone of 9d4fffb (make signoff RELEASE=1),38041,42355,6239.3,179.712x110.700,0.653,22.5,0.0,8.6,6,0,release.rst,14
route16_11,16,detailed routing through the ECO stage with the flow of release 1.1,26139,29224,,168.048x103.410,,20.0,0.0,8.3,1,0,../doc/flow.rst,
eco1_a1,32,ECO 1 trial (count ORed at the field flops' D pins; partial sign-off: frozen; slack; equiv and rtl),38047,,,179.712x110.700,,22.5,0.0,5.4,,,eco1.rst,
eco1_a2,32,ECO 1 trial (count ORed into the AO32's loaded value; stall tap 17 um from its flop; partial: slack and clocks),38047,,,179.712x110.700,,20.9,0.0,8.6,,,eco1.rst,
eco1_s1,32,ECO 1 sign-off writing its record (make signoff RECORD=1; stall tap at its flop),38047,42421,6247.7,179.712x110.700,0.653,22.5,0.0,8.6,,0,eco1.rst,15
release12,32,release sign-off of ECO 1 from a fresh clone of 57e6103 (make signoff RELEASE=1),38047,42421,6247.7,179.712x110.700,0.653,22.5,0.0,8.6,,0,release.rst,16
fast_p0,32,1.5 GHz grade: placement and global route before any lever (clk at 666.6 ps),38023,,,179.712x110.700,,-36.2,,5.5,,,fast_grade.rst,
fast_a0,32,1.5 GHz grade: global route (scan_en held low in the flow; rst_n bound),38023,,,179.712x110.700,,8.4,0.0,6.2,4,,fast_grade.rst,
fast_a,32,1.5 GHz grade: global route (as fast_a0; lanes clocked 25 ps later),38023,,,179.712x110.700,,7.7,0.0,5.2,6,,fast_grade.rst,
fast_b0,32,1.5 GHz grade: global route (as fast_a0; high effort),38023,,,179.712x110.700,,9.7,0.0,5.9,7,,fast_grade.rst,
fast_b,32,1.5 GHz grade: detailed routing through the ECO stage (as fast_a; high effort),38023,,,179.712x110.700,,16.9,0.0,10.0,5,0,fast_grade.rst,
fast_t1,32,1.5 GHz grade: partial sign-off (timing; frozen) of fast_b's settings at 8 threads,38023,,,179.712x110.700,,28.3,0.0,6.8,5,,fast_grade.rst,
fast_t2,32,1.5 GHz grade: partial sign-off (timing; frozen) with release 1.2's pins and a slew margin; failed on a port buffer,38023,,,179.712x110.700,,11.0,0.0,9.7,,,fast_grade.rst,
fast_t3,32,1.5 GHz grade: partial sign-off (timing; frozen) with the port buffers kept,38023,,,179.712x110.700,,20.1,0.0,7.8,14,,fast_grade.rst,
fast_s1,32,1.5 GHz grade: whole sign-off (power and IR stopped on the workload's name; everything else passed),38003,41887,6267.0,179.712x110.700,0.655,20.1,0.0,7.8,14,0,fast_grade.rst,17
fast_s2,32,1.5 GHz grade: whole sign-off writing its record (make signoff DESIGN=fast RECORD=1),38003,41887,6267.0,179.712x110.700,0.655,20.1,0.0,7.8,14,0,fast_grade.rst,18
release13_eco1,32,release sign-off of release 1.2 in release 1.3 from a fresh clone of 078698a (make signoff RELEASE=1),38047,42421,6247.7,179.712x110.700,0.653,22.5,0.0,8.6,,0,release.rst,19
release13_fast,32,release sign-off of the 1.5 GHz grade in the same run,38003,41887,6267.0,179.712x110.700,0.655,20.1,0.0,7.8,14,0,release.rst,20
pw_fast,32,1.5 GHz grade: partial sign-off (power alone) of CI's layout at 375bcd4 (DEF as release13) to split the power,38003,41887,,179.712x110.700,,,,,,,fast_grade.rst,
pw_eco1,32,release 1.2: partial sign-off (power alone) of CI's layout at 375bcd4 (DEF as release13) to split the power,38047,42421,,179.712x110.700,,,,,,,fast_grade.rst,
spare_logic1,32,release 1.2 with spares: partial sign-off (size structure equiv crossings frozen) of the first insertion; structure failed on an allowance that matched nothing,38047,43123,,179.712x110.700,,,,,,,spare.rst,
spare_s1,32,release 1.2 with spares: whole sign-off writing its record,38047,43123,6341.4,179.712x110.700,0.658,22.5,0.0,8.6,,0,spare.rst,21
fast_spare_e1,32,1.5 GHz grade with spares: whole sign-off stopped in 2 s with every check in error (the grade's design description not built),,,,,,,,,,,spare.rst,22
fast_spare_s1,32,1.5 GHz grade with spares: whole sign-off writing its record,38003,42589,6360.7,179.712x110.700,0.659,20.1,0.0,8.2,,0,spare.rst,23
eco2_t1,32,ECO 2 trial on release 1.2 with spares: term formed at the skid buffer (final stage's timing),,43123,,179.712x110.700,,-31.3,-61.3,10.2,,0,eco2.rst,
eco2_t2,32,ECO 2 trial on release 1.2 with spares: term formed beside bitmap_head & IDLE (final stage's timing),,43123,,179.712x110.700,,12.8,0.0,10.2,,0,eco2.rst,
fast_eco2_t1,32,ECO 2 trial on the grade with spares (final stage's timing),,42589,,179.712x110.700,,11.6,0.0,10.0,,0,eco2.rst,
eco2_logic1,32,release 1.2 with ECO 2: partial sign-off (size structure equiv frozen); frozen failed on M1 (first vias),38104,43123,,179.712x110.700,,,,,,,eco2.rst,
eco2_logic2,32,release 1.2 with ECO 2: partial sign-off (frozen) with V7 M8 V8 M9 frozen,38104,43123,,179.712x110.700,,,,,,,eco2.rst,
eco2_s1,32,release 1.2 with spares and ECO 2: whole sign-off writing its record,38104,43123,6341.4,179.712x110.700,0.658,22.5,0.0,8.6,,0,eco2.rst,24
fast_eco2_s1,32,1.5 GHz grade with spares and ECO 2: whole sign-off writing its record,38104,42589,6360.7,179.712x110.700,0.659,20.1,0.0,7.6,,0,eco2.rst,25
release14_spare,32,release sign-off of release 1.2 with spares in release 1.4 from a fresh clone of e401d0c (make signoff RELEASE=1),38047,43123,6341.4,179.712x110.700,0.658,22.5,0.0,8.6,,0,release.rst,26
release14_fast_spare,32,release sign-off of the grade with spares in the same run,38003,42589,6360.7,179.712x110.700,0.659,20.1,0.0,8.2,,0,release.rst,27
release14_eco2,32,release sign-off of release 1.2 with spares and ECO 2 in the same run,38104,43123,6341.4,179.712x110.700,0.658,22.5,0.0,8.6,,0,release.rst,28
release14_fast_eco2,32,release sign-off of the grade with spares and ECO 2 in the same run,38104,42589,6360.7,179.712x110.700,0.659,20.1,0.0,7.6,,0,release.rst,29
compact_p1,32,compact derivative: synthesis of the RTL with ECO 1 and ECO 2 and placement on 174.528 x 109.080 um,38104,,,170.208x104.760,,18.8,0.0,,,,compact.rst,
compact_g1,32,compact derivative: clock tree and global route,38104,,,170.208x104.760,,8.8,,5.9,2,,compact.rst,
compact_r1,32,compact derivative: detailed route; post-route ECO and final stage,38104,43152,6351.0,170.208x104.760,0.734,13.2,0.0,10.1,,0,compact.rst,
compact_layout1,32,compact derivative: partial sign-off without bench coverage mutants gatesim drc lvs; goals failed only on the bench figures that the run did not measure,38104,43152,6351.0,170.208x104.760,0.734,21.1,0.0,7.2,,,compact.rst,
compact_s1,32,compact derivative: whole sign-off writing its record (SIGNOFF PASS) and every own check,38104,43152,6351.0,170.208x104.760,0.734,21.1,0.0,7.2,2,0,compact.rst,30
release15,32,release sign-off of the compact design in release 1.5 from a fresh clone of 08ca070 (make signoff RELEASE=1) with every released layout rebuilt,38104,43152,6351.0,170.208x104.760,0.734,21.1,0.0,7.2,2,0,release.rst,31
compact_phase3a,32,compact derivative: partial sign-off (power ir) with the bumps at the phase of three columns; VDD 2.22% VSS 1.81%,38104,43152,6351.0,170.208x104.760,0.734,,,,,,compact.rst,
compact_phase3b,32,compact derivative: partial sign-off (power ir) at the same phase with the other parity; VDD 1.94% VSS 2.13%,38104,43152,6351.0,170.208x104.760,0.734,,,,,,compact.rst,
r15_w1,32,release 1.5's compact layout: partial sign-off (power) on the one-pixel pattern; 52.81 mW,38104,43152,6351.0,170.208x104.760,0.734,,,,,,lowpower.rst,
r15_w2,32,release 1.5's compact layout: partial sign-off (power) on the two-pixel pattern; 52.67 mW,38104,43152,6351.0,170.208x104.760,0.734,,,,,,lowpower.rst,
r15_blank,32,release 1.5's compact layout: partial sign-off (power) on a blank frame; 53.09 mW,38104,43152,6351.0,170.208x104.760,0.734,,,,,,lowpower.rst,
r15_random,32,release 1.5's compact layout: partial sign-off (power) on the bench's random traffic (random1); 54.63 mW,38104,43152,6351.0,170.208x104.760,0.734,,,,,,lowpower.rst,
lp_full,32,low-power trial: clock gates and spare gate and an all-LVT tree; partial sign-off (power ir) pw_lowpower 64.26 mW; latest register 380.6 ps,36189,,,170.208x104.760,,-39.6,,10.2,,,lowpower.rst,
lp_t1,32,low-power trial: clock gates; partial sign-off (power ir) pw_lp_t1 63.74 mW,36189,,,170.208x104.760,,16.9,,10.1,,,lowpower.rst,
lp_t2,32,low-power trial: clock gates and the spare flops' gate; partial sign-off (power ir) pw_lp_t2 64.41 mW,36189,,,170.208x104.760,,-10.7,,10.2,,,lowpower.rst,
lp_t3,32,low-power trial: clock gates and LVT clock leaves; partial sign-off (power ir) pw_lp_t3 62.30 mW; DEF as lowpower_s1,36189,42723,6265.3,170.208x104.760,,13.7,,10.1,,,lowpower.rst,
lp_t4,32,low-power trial: as lp_t3 with power recovery at a 25 ps margin; pw_lp_t4 62.30 mW; nothing resized,36189,,,170.208x104.760,,13.7,,10.1,,,lowpower.rst,
lowpower_s1,32,low-power derivative: whole sign-off writing its record (SIGNOFF PASS) and every own check,36189,42723,6265.3,170.208x104.760,0.730,19.1,0.0,9.3,,0,lowpower.rst,32
lowpower_w1,32,low-power layout: partial sign-off (power) on the one-pixel pattern; 49.33 mW,36189,42723,6265.3,170.208x104.760,0.730,,,,,,lowpower.rst,
lowpower_w2,32,low-power layout: partial sign-off (power) on the two-pixel pattern; 49.20 mW,36189,42723,6265.3,170.208x104.760,0.730,,,,,,lowpower.rst,
lowpower_blank,32,low-power layout: partial sign-off (power) on a blank frame; 49.53 mW,36189,42723,6265.3,170.208x104.760,0.730,,,,,,lowpower.rst,
lowpower_random,32,low-power layout: partial sign-off (power) on the bench's random traffic (random1); 50.33 mW,36189,42723,6265.3,170.208x104.760,0.730,,,,,,lowpower.rst,
release16,32,release sign-off of the low-power design in release 1.6 from a fresh clone of f220459 (make signoff RELEASE=1) with every released layout rebuilt,36189,42723,6265.3,170.208x104.760,0.730,19.1,0.0,9.3,,0,release.rst,33
verify_function,32,release 1.7 bench: partial sign-off (lock design bench coverage mutants) of the low-power configuration; 12 runs pass in 7.8 s; lines 789 of 789; branches 391 of 391; mutants 29 of 30 and 20 of 20,36189,42723,6265.3,170.208x104.760,0.730,,,,,,verification.rst,
verify_gatesim,32,release 1.7 bench: partial sign-off (gatesim) on the low-power synthesized and final netlists; 24 of 24,36189,42723,6265.3,170.208x104.760,0.730,,,,,,verification.rst,
mutb_default to mutb_21,32,ECO 2's bench: partial sign-off (mutants) with the default draw and seeds 2 3 4 21; 29 28 29 29 25 of 30 (seed 21 fails the bar),36189,42723,6265.3,170.208x104.760,0.730,,,,,,verification.rst,
muta_2 to muta_21 and verify_function,32,release 1.7 bench: partial sign-off (mutants) with the default draw and seeds 2 3 4 21; 29 28 29 29 26 of 30,36189,42723,6265.3,170.208x104.760,0.730,,,,,,verification.rst,
release17,32,release sign-off of the low-power design in release 1.7 (extended bench) from a fresh clone of 4d67c41 (make signoff RELEASE=1) with every released layout rebuilt,36189,42723,6265.3,170.208x104.760,0.730,19.1,0.0,9.3,,0,release.rst,34
sp_p1,32,single-port derivative: placement on 180.144 x 112.590 um with the distance rows at the core's east edge,37121,,,175.824x108.270,0.684,15.7,0.0,,,,singleport.rst,
sp_g1,32,single-port derivative: clock tree and global route,37121,,,175.824x108.270,,9.6,,5.3,1,,singleport.rst,
sp_r1,32,single-port derivative: detailed route; post-route ECO and final stage (flow's figures),37121,42683,6385.3,175.824x108.270,0.722,11.9,0.0,10.2,,0,singleport.rst,
early_singleport,32,single-port derivative: early sign-off on the placed DEF (SIGNOFF PARTIAL; 5 passed),37121,,,175.824x108.270,0.684,,,,,,singleport.rst,
sp_power1,32,single-port derivative: partial sign-off (power ir) on sp_r1; could not run (locked power.macro_mw names fakeregfile_128x64),37121,42683,6385.3,175.824x108.270,0.722,,,,,,singleport.rst,
sp_function,32,single-port derivative: partial sign-off (lock design bench coverage mutants) on the released bench; 100% lines and branches; 29 of 30 and 20 of 20 mutants,37121,,,,,,,,,,singleport.rst,
sp_r0g,32,single-port derivative trial: distance macros facing west (R0) through global route; not taken,37121,,,175.824x108.270,0.684,8.8,,5.4,2,,singleport.rst,
sp_layout1,32,single-port derivative: partial sign-off of every layout check on sp_r1; frozen power ir stop on the register file (pending),37121,42683,6385.3,175.824x108.270,0.722,17.4,0.0,4.2,,0,singleport.rst,
sp_bench_base,32,single-port derivative: sign-off bench without the single-port bench patch; 12 of 12 runs pass,37121,,,,,,,,,,singleport.rst,
sp_bench_patched,32,single-port derivative: sign-off bench with the single-port bench patch; 12 of 12 pass; three wrong copies each fail 5 of 12,37121,,,,,,,,,,singleport.rst,
sp_mutants1,32,single-port derivative: 30 mutants of the single-port patch on the sign-off bench (before its bench patch); 26 killed,37121,,,,,,,,,,singleport.rst,
ci18,32,CI from a fresh clone of ab0eedc with the single-port layout beside the compact and low-power ones; passed in 10 min 17 s,,,,,,,,,,,,
sp_layout2,32,single-port derivative: layout rebuilt from the committed files on a new machine; the same figures as sp_r1,37121,42683,6385.3,175.824x108.270,0.722,,,,,0,singleport.rst,
sp_retry1,32,single-port derivative: partial sign-off (power frozen) on signoff 1.6d; power stops on the locked macro_mw again; frozen passes once the configuration names the register file,37121,42683,6385.3,175.824x108.270,0.722,,,,,,singleport.rst,
sp_measure1,32,single-port derivative: the sign-off's power and drop checks on the measurement configuration; 57.81 mW; drop VDD 1.387% VSS 1.526% (estimates),37121,42683,6385.3,175.824x108.270,0.722,,,,,,singleport.rst,
sp_patterns1,32,single-port derivative: power on w1 w2 blank random1 on the measurement configuration; 44.66 44.54 44.88 46.40 mW,37121,42683,6385.3,175.824x108.270,0.722,,,,,,singleport.rst,
sp_mutants2,32,single-port derivative: 30 mutants of the single-port patch on the sign-off bench with its bench patch; 26 killed and 4 survived as listed,37121,,,,,,,,,,singleport.rst,
sp_checks1,32,single-port derivative: make singleport-checks; every own check passed and caught its bad inputs; no cell beyond 20.8 um of a spare,37121,42683,6385.3,175.824x108.270,0.722,,,,,,singleport.rst,
sp_held2,32,single-port derivative: held-write count; 10 runs counted; the two tap_fault runs fail in the count's simulator (out_valid unknown after a core reset),37121,,,,,,,,,,singleport.rst,
sp_handoff1,32,single-port derivative: hand-off views of sp_layout2 with the drop of sp_measure1; 19 checks passed and 19 bad copies caught,37121,42683,6385.3,175.824x108.270,0.722,,,,,,singleport.rst,
sp_signoff1,32,single-port derivative: whole sign-off; 26 passed; failed only the record; power ir goals open (pending),37121,42683,6385.3,175.824x108.270,0.722,17.4,0.0,4.2,,0,singleport.rst,35
sp_signoff2,32,single-port derivative: whole sign-off writing its record; SIGNOFF OPEN with power ir goals open (pending),37121,42683,6385.3,175.824x108.270,0.722,17.4,0.0,4.2,,0,singleport.rst,36
sp_measure2,32,single-port derivative: make singleport-measure at commit 91da515; the same figures as sp_measure1; its comparison passed and failed on its bad input,37121,42683,6385.3,175.824x108.270,0.722,,,,,,singleport.rst,
sp_stress1,32,single-port derivative: the four mutant survivors on 1446 seeded runs each and at 16 lanes; distance_row_125_operator killed on macro variants (make singleport-mutant-stress); three equivalent by reasoning,37121,,,,,,,,,,singleport.rst,
release18,32,release run of the single-port design from a fresh clone of 91da515 (make signoff RELEASE=1 DESIGN=singleport); every released DEF rebuilt; SIGNOFF FAIL on power ir goals (pending rows not allowed at release); held-write count fails; no release 1.8,37121,42683,6385.3,175.824x108.270,0.722,17.4,0.0,4.2,,0,release.rst,37
release18_handoff,32,hand-off views of release18 from its clone; 19 checks passed and 19 bad copies caught,37121,42683,6385.3,175.824x108.270,0.722,,,,,,release.rst,
ci19,32,CI from a fresh clone of 37fc1e6 with an empty home folder; function checks and the compact low-power and single-port layouts with their early runs; passed in 5 min 7 s,,,,,,,,,,,,
sp_bench_fix,32,single-port derivative: sign-off bench with the bench patch's larger arrays and fit guards; 12 of 12 runs pass,37121,,,,,,,,,,singleport.rst,
sp_held3,32,single-port derivative: held-write count with the larger arrays; all 12 runs pass (tap_fault 62722 and 62705 cycles); the guard fails on the old sizes,37121,,,,,,,,,,singleport.rst,
sp_function2,32,single-port derivative: partial sign-off (lock design function) with the larger arrays; 100% lines and branches; 30 of 30 and 20 of 20 mutants; gate simulation 24 of 24,37121,,,,,,,,,,singleport.rst,
ci20,32,CI from a fresh clone of 65f8228 (the bench patch with larger arrays) with an empty home folder; passed in 4 min 35 s,,,,,,,,,,,,
sp_mutants3,32,single-port derivative: the 30 mutants again with the larger bench arrays; 26 killed and 4 survived as listed,37121,,,,,,,,,,singleport.rst,
ci21,32,CI from a fresh clone of da9abde with an empty home folder; the final netlists of the compact low-power and single-port layouts proved equal to their RTL (16 to 17 s each) and a spoiled low-power netlist found different (5 s); passed in 5 min 35 s,,,,,,,,,,,,
bist_bench1,32,BIST result patch in its first form (the copy waits for done to fall after the request): the sign-off bench (--only bench) on the patched copy; tap_bist fails (BIST after a rerun: done did not rise) since its rerun stops tck until both runs end,,,,,,,,,,,bist_result.rst,
bist_bench2,32,BIST result patch in its second form (done cleared when a request is taken; the copy waits two tck edges in a state machine): the sign-off bench passes 16 of 16; the BIST result test passes 364 of 364 points and release 1.7's RTL misses 214,,,,,,,,,,,bist_result.rst,
bist_t1,32,low-power flow run again on the second form of the patched RTL: whole sign-off FAIL on the power goal alone (63.15 mW against 63.0); the distance lanes draw 0.41 mW and the clock tree 0.25 mW more than lowpower_s1,36448,41993,6228.8,170.208x104.760,,15.4,0.0,6.1,,0,bist_result.rst,38
bist_bench3,32,BIST result patch in its third form (two history flops and settled in place of done_last): the sign-off bench passes 16 of 16; the BIST result test passes 364 of 364 points and release 1.7's RTL misses 214,,,,,,,,,,,bist_result.rst,
bist_eco1,32,BIST result ECO on release 1.6's routed database: 8 cells added and done_last removed; the flow's final figures as release 1.6 (setup 13.7 ps at SS and hold 10.1 ps at FF); the final netlist proved equal to the patched RTL in 16 s,36489,42730,,170.208x104.760,,13.7,0.0,10.1,,0,bist_result.rst,
bist_s1,32,whole sign-off of bist_eco1; parasitics failed on the five nets of the two history flops whose bracketed names were not escaped as synthesis writes them; stopped,36489,42730,,170.208x104.760,,,,,,,bist_result.rst,39
bist_eco2,32,BIST result ECO again with the flops' names escaped; the same places and flow figures,36489,42730,,170.208x104.760,,13.7,0.0,10.1,,0,bist_result.rst,
bist_s2,32,whole sign-off of bist_eco2 writing its record (SIGNOFF PASS; 62.30 mW; VDD 1.36% and VSS 1.61%) and every own check with the BIST result test and its bad input,36469,42730,6266.0,170.208x104.760,0.730,19.1,0.0,9.3,,0,bist_result.rst,40
ci22,32,CI from a fresh clone of 3182371 with an empty home folder; the compact and single-port proofs passed; stopped in the low-power job: the spoiled-netlist check needs the BIST result ECO's resynthesis which its target did not make; failed after 7 min 7 s,,,,,,,,,,,,
sp_r2,32,single-port derivative laid out again from synthesis with the BIST result patch: detailed route; post-route ECO and final stage (flow's figures),37297,41475,6334.6,175.824x108.270,,9.4,0.0,10.1,,0,singleport.rst,
sp_signoff3,32,single-port derivative: whole sign-off of sp_r2 writing its record; SIGNOFF OPEN with power ir goals open (pending; the tool rows tried again and stopped as before),37297,41475,6334.6,175.824x108.270,,10.4,0.0,6.9,,0,singleport.rst,41
sp_measure3,32,single-port derivative: the sign-off's power and drop checks on the measurement configuration of sp_r2; 58.14 mW (goal 58.0 missed by 0.14 mW); drop VDD 1.323% VSS 1.553%,37297,41475,,,,,,,,,singleport.rst,
sp_handoff2,32,single-port derivative: hand-off views of sp_r2 with the drop of sp_measure3; 19 checks passed and 19 bad copies caught,37297,41475,,,,,,,,,singleport.rst,
ci23,32,CI from a fresh clone of 340ca21 with an empty home folder; the low-power job runs the BIST result ECO through its final stage and proves its final netlist equal to the patched RTL (20 s) and finds a spoiled netlist different; the compact and single-port proofs passed; passed in 7 min 59 s with the single-port mutant draw running beside it,,,,,,,,,,,,
sp_patterns2,32,single-port derivative: power on the other patterns of sp_r2 on the measurement configuration; 44.88 44.75 45.05 46.59 mW (one- and two-pixel lines; blank frame; random1); leakage 0.682 0.632 0.785 0.687 mW,37297,41475,,,,,,,,,singleport.rst,
release18b,32,release run of the low-power design from a fresh clone of 340ca21 (make signoff RELEASE=1); every released DEF rebuilt (release 1.6 among them); SIGNOFF PASS with the release bars and the record matched (19 of 19); every own check with its bad inputs and the BIST result test; 33 min 1 s; hand-off from the same clone at 0df3dc8: 19 checks passed and 19 bad copies caught; release 1.8,36469,42730,6266.0,170.208x104.760,0.730,19.1,0.0,9.3,,0,release.rst,42
ci24,32,CI from a fresh clone of 692224a (release 1.8 and its records) with an empty home folder on an otherwise idle machine; the four equivalence jobs as in ci23; passed in 5 min 53 s,,,,,,,,,,,,
bist_spare1,32,BIST result ECO from spares: first builds of the three layouts; release 1.2 with ECO 2 and the grade built; the compact design stopped at the edit on its don't-touch spares and tie nets (ODB-0370 and ODB-0372),,,,,,,,,,,bist_spare.rst,
bist_spare2,32,BIST result ECO from spares on the compact design with the don't-touch marks cleared for the edit and set again; final stage clean (0 router violations; setup +13.2 ps and hold +28.5 ps at SS in the flow's timing),,43152,,170.208x104.760,,13.2,0.0,,,0,bist_spare.rst,
bist_spare3,32,BIST result ECO from spares: release 1.4's two layouts again after the apply script's change; the same DEFs as bist_spare1,,,,,,,,,,0,bist_spare.rst,
bist_spare4,32,BIST result ECO from spares: all three layouts again with the final scripts; DEFs 2955236a2e36 (compact) fba8374634bd (release 1.2) f2543d9c348d (grade); 23 nets routed on each,,,,,,,,,,0,bist_spare.rst,
mend_eco2_s1,32,whole sign-off of release 1.2 with ECO 2 and the BIST result ECO from spares writing its record (SIGNOFF PASS; 65.27 mW; VDD 1.45% VSS 1.52%); own checks failed on the scan and floorplan rules for used spare flops; passed after the rule (make bist_eco2-checks); BIST result test passed and caught the fault,38033,43123,6341.4,179.712x110.700,0.658,22.5,0.0,8.6,,0,bist_spare.rst,43
mend_fast_s1,32,whole sign-off of the grade with ECO 2 and the BIST result ECO from spares writing its record (SIGNOFF PASS; 68.58 mW; VDD 1.48% VSS 1.64%) and every own check with the BIST result test,38033,42589,6360.7,179.712x110.700,0.659,20.1,0.0,8.2,,0,bist_spare.rst,44
mend_compact_s1,32,whole sign-off of the compact design with the BIST result ECO from spares writing its record (SIGNOFF PASS; 66.34 mW; VDD 1.69% VSS 1.48%) and every own check with its bad inputs and the BIST result test,38033,43152,6351.0,170.208x104.760,0.734,21.1,0.0,7.8,,0,bist_spare.rst,45
bist_masks1,32,mask layers of the three ECO layouts against their starts (make bist-spare-masks): M2 to M6 and V1 to V5 changed on the compact design and release 1.2; also V6 and M7 on the grade,,,,,,,,,,,bist_spare.rst,
bist_timing1,32,slack at every load of the ECO's nets (make bist-spare-timing): done's D +265.0 +238.1 +175.0 ps setup; hold at least +34.8 ps,,,,,,,,,,,bist_spare.rst,
ci25,32,CI from a fresh clone of 804d190 with an empty home folder; the compact job also runs the BIST result ECO from spares and proves its final netlist equal to the patched RTL (15 s) with the same DEF as the local build; passed in 5 min 37 s,,,,,,,,,,,,
sp_tool_retry4,32,single-port derivative: the tool rows tried again (signoff --only power and ir on sp_r2 rebuilt with DEF 31037f44f41a); both stop on the locked macro_mw entry as before (signoff 1.6d),,,,,,,,,,,singleport.rst,
release19_compact,32,release run of release 1.9 from a fresh clone of fd98828 (make signoff RELEASE=1; 61 min 30 s for all four designs); every released DEF rebuilt; the compact design with the BIST result ECO from spares: SIGNOFF PASS with the release bars and the record matched (19 of 19); every own check and the BIST result test; hand-off 19 checks and 17 bad copies caught,38033,43152,6351.0,170.208x104.760,0.734,21.1,0.0,7.8,,0,release.rst,46
release19_eco2,32,release sign-off of release 1.2 with ECO 2 and the BIST result ECO from spares in the same run; SIGNOFF PASS and the record matched; hand-off 18 checks and 16 bad copies caught,38033,43123,6341.4,179.712x110.700,0.658,22.5,0.0,8.6,,0,release.rst,47
release19_fast_eco2,32,release sign-off of the grade with ECO 2 and the BIST result ECO from spares in the same run; SIGNOFF PASS and the record matched; hand-off 18 checks and 16 bad copies caught,38033,42589,6360.7,179.712x110.700,0.659,20.1,0.0,8.2,,0,release.rst,48
release19_lowpower,32,release sign-off of release 1.8's low-power design in the same run; SIGNOFF PASS and the record matched,36469,42730,6266.0,170.208x104.760,0.730,19.1,0.0,9.3,,0,release.rst,49
ci26,32,CI from a fresh clone of ba393ee (release 1.9 and its records) with an empty home folder; the compact job runs the BIST result ECO from spares and proves its final netlist equal to the patched RTL; passed in 4 min 45 s,,,,,,,,,,,,
