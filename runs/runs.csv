run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
bank_channel_rows,detailed placement,,,,0.099,,
partial_rtl_placement,detailed placement,-0.424,-334.3,-0.007,0.099,,27312
full_rtl_first,detailed placement,-0.448,-439.8,-0.011,0.099,,26449
full_rtl_second,detailed placement,-0.406,-409.4,-0.011,0.100,,26409
full_rtl_placement,detailed placement,-0.535,-554.9,-0.007,0.099,,26444
timing_t_txpath,detailed placement,-0.2225,,,,,
timing_t_rxpath,detailed placement,-0.2225,,,,,
timing_t_sched_pack,detailed placement,,,,,,
timing_changes_no_repair,detailed placement,-0.128,-26.3,-0.007,,,25691
placement_repair,detailed placement,0.042,0.0,-0.007,,,26150
integration_bench,RTL bench,,,,,,
flow_checks,placement (bad constraints),,,,,,
cts_trial,global route,0.017,0.0,-0.133,0,,27014
mutants_first,RTL mutants,,,,,,
mutants_second,RTL mutants,,,,,,
clock_trees,clock tree,0.000,0.0,0.020,,,26576
signoff_first_run1,sign-off (routed),0.071,0.0,-0.0136,0,0,26689
signoff_first_run2,sign-off (routed),0.053,0.0,0.0085,0,0,27026
signoff_first_run3,sign-off (routed),0.072,0.0,0.0097,0,0,27029
signoff_first_run4,sign-off (routed),0.072,0.0,0.0097,0,0,27029
signoff_first_run5,sign-off (release),0.072,0.0,0.0097,0,0,27029
sizing,synthesis (NUM_PATHS 24 and 32),,,,,,23796
signoff_second_run1,sign-off (routed),0.065,0.0,0.0140,0,0,27116
signoff_second_run2,sign-off (release),0.065,0.0,0.0140,0,0,27116
signoff_third_run1,sign-off (release),0.114,0.0,0.0128,0,0,27114
signoff_third_run2,sign-off (release),0.114,0.0,0.0128,0,0,27114
ci_parallel,continuous integration (placed),0.000,0.0,0.0059,0.100,,26293
views_check_1,hand-off views against flat timing (signoff_third layout),0.115,,,,,
survivor_proof,equivalence (mutant 104 at the unpacker and scheduler pair),,,,,,
signoff_fourth_run1,sign-off (release),0.100,0.0,0.0134,0,0,27461
signoff_fourth_run2,sign-off (release),0.100,0.0,0.0134,0,0,27461
views_probe,views check (rst_div_n split by clock; flow SPEF),,,,,,
signoff_fourth_run3,sign-off (release; lock not compared),0.100,0.0,0.0134,0,0,27461
signoff_fourth_run4,sign-off (release),0.100,0.0,0.0134,0,0,27461
gating_trial_layout1,sign-off slack clocks electrical power (gated; macros on gated leaves),0.081,0.0,0.0099,0,,
gating_trial_layout3,sign-off (whole; not release; port buffer and record failed),0.081,0.0,0.0109,0,0,26489
signoff_fifth,sign-off (release 1.1),0.100,0.0,0.0084,0,0,26499
port_faults,sign-off (whole; not release; goals item and two own checks failed; record written),0.065,0.0,0.0111,0,0,27619
signoff_sixth_run1,sign-off (release bars; commit 7a0992e; one control mutant survived),0.065,0.0,0.0111,0,0,27619
signoff_sixth_run2,sign-off (release 1.2; commit 5fa8ed3),0.065,0.0,0.0111,0,0,27619
grant_resends,final (working tree of 8f1317a; the flow's own report at SS),0.051,0.0,0.0322,0,0,27578
signoff_seventh_run1,sign-off (not release; commit 37f6294; no locked limits beside the clone),0.067,0.0,0.0131,0,0,27578
signoff_seventh_run2,sign-off (release 1.3; commit eb33eaa),0.067,0.0,0.0131,0,0,27578
signoff_eighth_run1,sign-off (release bars; commit 980d589; failed the record only),0.041,0.0,0.0083,0,0,27430
signoff_eighth_run2,sign-off (release 1.4; commit 936ee66),0.041,0.0,0.0083,0,0,27430
