run,rtl,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2,instances,note
place_01,423bdb5,global placement (legalized),-179.9,-37256.5,-9.0,0.096,,30107.8,197960,func64 SS with scan flops and ideal clocks; constraints with an input delay added on rate_sel (see place_01.rst)
place_02,5904683,global placement (legalized),-133.0,-13529.7,-9.0,0.096,,30225.4,199578,same flow on newer RTL; clock tree trial on it: core 262.9 ps insertion and 24.0 ps skew at both rates; trace 229.2 ps and 18.9 ps; floorplan check 24 passed
place_03,32dccfa,global placement (legalized),24.4,0.0,-9.0,0.099,,28077.1,176192,the CI run; func64 SS; SLVT free for repair (2.84%); equivalence gave no answer; early sign-off PARTIAL with 5 passed (see place_03.rst)
place_03a,32dccfa,global placement (legalized),49.7,0.0,-9.0,0.098,,28124.8,174369,as place_03 with SLVT barred from repair
place_03b,32dccfa,global placement (legalized),73.0,0.0,-9.0,0.099,,28115.6,176049,as place_03 with a 50 ps setup margin in repair; SLVT 3.90%
place_04,0427b7a,global placement (legalized),80.4,0.0,-8.9,0.0958,,29020.8,184925,the CI run from a clean build; func64 SS; SLVT 5.40%; equivalence proved in 55 s; early sign-off PARTIAL with 5 passed (see place_04.rst)
route_01,0427b7a,detailed route,-142.3,-392.7,10.7,0 (340 edges over the adjusted capacity),881,,,first routing run; markers at the R0 macro pin edges and rate_sel against the 1 ns bound in func32 (see route_01.rst); figures at global route after repair
route_02,0427b7a,GDS,43.2,0.0,9.3,0 (455 edges over the adjusted capacity),0,30201.0,196143,every mode at SS and FF on extracted wires in the flow; SLVT 6.33%; utilization 61.3%; clock check 254.6/32.6 ps core and 215.8/16.2 ps trace (see route_02.rst); area and instances at global route after repair
route_03,0427b7a,GDS,54.6,0.0,9.6,0 (387 edges over the adjusted capacity),0,30235.4,196728,grid with M7 to M9 every 10.8 um and the pad feed; static drop 2.76% VDD and 2.61% VSS (power and ir checks alone); SLVT 8.12%; utilization 61.4% (see route_03.rst); area and instances at global route after repair
bench_02,0427b7a,RTL bench,,,,,,,,bench of 253f6c0: 9 of 9 runs pass; mutants 29 of 30 and 19 of 20 in control logic; coverage 99.68% lines and 99.42% branches (see bench_02.rst)
signoff_02,0427b7a,whole sign-off run (make signoff) on route_03,,,,,,,,21 checks PASS and 3 N/A; size OPEN (listed); clocks sdc constrained exceptions routing goals record not reported when the run was stopped after 3 h 43 min (timing audit of func64 SS running); own checks all pass (see signoff_02.rst)
signoff_02_routing,0427b7a,routing check alone (--only routing) on route_03,,,,,0,,,6 of 6 items: 0 of 196569 signal nets open; 0 shorts; 0 rule violations; 1.81 m of signal wire (see signoff_02.rst)
bench_03,0427b7a,RTL bench,,,,,,,,bench of 088f17d: 10 of 10 runs pass (bench check alone); the new run dlp fails on a copy that reads the received DLP bytes (see bench_03.rst)
bench_04,0427b7a,RTL bench,,,,,,,,bench of f8dfcfb: 10 of 10 runs pass (bench check alone); dlp also fails on copies that read only the received ALIGNED or ACK_VALID flag (see bench_04.rst)
e1_fix_01,0427b7a with the proposed fix of E1,synthesis of a patched copy,,,,,,25518.7,159009,not in the RTL; area and cells at synthesis; the estimate meets 1 GHz with 28 ps (frozen RTL 25 ps) and 63 registers are added; review_desync and the nine listed runs pass on the copy at seed 1 (see e1_fix_01.rst)
signoff_03,0427b7a,whole sign-off run (-j 4) on route_03 stopped after 2 h 0 min,,,,,,,,12 checks PASS and 3 N/A before the stop; size OPEN (listed); the timing audits ran one mode at a time (see signoff_03.rst)
signoff_04,0427b7a,whole sign-off run (-j 7) on route_03 stopped after 2 h 5 min,,,,,,,,20 checks PASS and 3 N/A; size OPEN (listed); ir routing clocks sdc constrained exceptions goals record not reported; two audits ran at a time (see signoff_03.rst)
route_04,4bc2d41,GDS,44.3,0.0,7.2,0 (377 edges over the adjusted capacity),0,30427.5,198887,RTL with the fixes of review findings E1 to E3; flow of route_03; SLVT 6.89%; utilization 61.62%; own checks pass (see route_04.rst); area and instances at global route after repair
signoff_05,4bc2d41,sign-off checks in parts (--only) on route_04,,,,,,,,see signoff_05.rst; no whole run
signoff_06,4bc2d41,whole sign-off run (-j 7 --record) on route_04 rebuilt by make final (commit 15eda83),44.3,0.0,7.2,,0,,,SIGNOFF OPEN: 27 checks PASS; size OPEN (listed); 6 N/A; worst setup 51.2 ps and hold 5.4 ps over every mode and corner; lines 99.79% and branches 99.57%; 4 h 20 min (see signoff_06.rst)
hold_01,4bc2d41,GDS (trial build folder),44.9,0.0,8.8,,0,30007.3,195425,hold delay cells HB1 to HB4 freed for hold repair alone: 4041 hold cells (301.7 um2) against 7426 (674.7 um2) on route_04; workload power 186.6 mW by the sign-off power check alone (see hold_01.rst)
bench_06,4bc2d41,RTL bench,,,,,,,,bench of 7f19123: the new run replay_corrupt (review case S6) passes and fails on 3 copies (make bench-replay-control); faults check on 8d4842a PASS with 12 of 12 caught in 7598 s at four jobs; mutant 25 shows at no port (see bench_06.rst)
route_05,4bc2d41,GDS,44.9,0.0,8.8,0 (428 edges over the adjusted capacity),0,30007.3,195425,fixed outline (die 50365.2 um2) and hold delay cells; built by make signoff from a clean clone of 4e00533; SLVT 9.06%; utilization 60.77%; area and instances at global route after repair (see route_05.rst)
bench_08,4bc2d41,RTL bench,,,,,,,,bench of 6f6da91: each test in a process of its own; outputs unchanged at four seeds; make function 11 min 23 s at eight jobs against about 76 min (see bench_08.rst)
signoff_08,4bc2d41,release run of release 1.0 (make signoff --release from a clean clone of b76dca2; layout route_05 rebuilt),44.9,0.0,8.8,,0,,188757,SIGNOFF PASS: 30 passed; 4 N/A; worst setup 56.9 ps and hold 7.8 ps over every mode and corner; 186.6 mW; own checks 25 passed with review-cases listed; 3 h 28 min (see signoff_08.rst)
bench_09,f052dd1,RTL bench,,,,,,,,fix of review finding E4: review_pack passes (OVER_FOUR 0; was 2); make review-cases 4 of 4; sign-off bench check PASS 19 of 19 in 1715 s; no synthesis or layout on this RTL (see bench_09.rst)
route_06,f052dd1,GDS,38.1,0.0,8.7,0 (511 edges over the adjusted capacity),0,30541.1,199171,first layout with the fix of review finding E4; flow of route_05; SLVT 10.33%; utilization 61.85%; own checks of make signoff pass; no whole sign-off run (see route_06.rst)
bench_10,b2e24c5,RTL bench,,,,,,,,rules of the boundary states: the model follows them and review_count, review_aligned and review_cross pass and fail on their faults; make review-cases 8 of 8; sign-off bench 19 of 19 and faults 16 of 16; replay_slot fails on the RTL (lost insertion in slot 4 of a replayed copy); no synthesis or layout (see bench_10.rst)
bench_11,0753446,RTL bench,,,,,,,,clean replay of a held insertion in slot 4 to 6: replay_slot extended to slots 4 5 6 fails on b2e24c5 (and slot 4 on the RTL of release 1.0) and passes after the read gate of 0753446; make review-cases 9 of 9; sign-off design bench coverage faults pass (17 faults); no mutant check (see bench_11.rst)
route_08,0753446,GDS,39.4,0.0,9.1,0 (357 edges over the adjusted capacity),0,30557.6,199350,first layout with the fix of the replay insertions; flow of route_06; SLVT 9.53%; utilization 61.88%; own layout checks 14 of 14 and equivalence pass; no whole sign-off run (see route_08.rst)
signoff_09,b2e24c5,whole run (make signoff --record from a clean clone of b2e24c5; layout route_07),38.1,0.0,8.7,,0,,192503,SIGNOFF PASS: 29 passed; 5 N/A (record written); worst setup 44.9 ps and hold 8.6 ps over every mode and corner; 189.4 mW; IR 2.73%; own checks 27 passed; 3 h 7 min (see signoff_09.rst)
bench_12,435f23c,RTL bench,,,,,,,,six faults of 27e1359 seen at the ports: fetch_tag_replay doorbell_burst replay_kept_copy setting_write cross_gap_two corrected_mwr fail before the mends and pass after; make review-cases 15 of 15; sign-off design bench and faults (25) pass (see bench_12.rst)
route_09,435f23c,GDS,42.0,0.0,9.3,0 (144 edges over the adjusted capacity),0,30743.7,200432,first layout of the six mends; flow of route_08; SLVT 10.99%; utilization 62.26%; equivalence passes; rate switch with delays held to 500 ps and listed (474 ps at SS) (see route_09.rst)
signoff_10,435f23c,whole run (make signoff --release from a clean clone of 2e02ccc; layout route_09) stopped after 3 h 14 min of the command,42.0,0.0,9.3,,,,193764,no verdict: 22 PASS and 3 N/A; routing exceptions constrained clocks sdc goals faults record not judged; worst setup 51.0 ps and hold 9.5 ps; IR 2.73%; own steps 24 passed and rate-switch-sdf listed (see signoff_10.rst)
signoff_11,435f23c,whole run (make signoff --release from a clean clone of 38e9786; layout route_09) killed by the kernel for memory after 3 h 35 min of the command,42.0,0.0,9.3,,,,193764,no verdict: 22 PASS and 3 N/A; routing exceptions constrained clocks sdc goals faults record not judged; the CI trial of d22c099 started beside it left no memory; IR 2.73%; own steps 24 passed and rate-switch-sdf listed (see signoff_11.rst)
