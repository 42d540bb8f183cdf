run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
layout-r2,uncommitted,place,-7.1,-7.1,-12.2,0.100,,11297,outline 173.93 x 114.48 at 55.2%; scan ports constrained in a copy of func.sdc
layout-r3,6c637d1,place,40.7,0,-12.4,0.099,,11295,outline 171.72 x 114.48 at 56.0%; scan ports constrained in a copy of func.sdc
layout-r4,1ed303a,place,41.5,0,-12.2,0.099,,11303,equal logic strips west of the accumulator banks; trial global route 17.9% with no overflow; scan ports constrained in a copy of func.sdc
layout-r5,cf56b9d,place,,,,,,,stops at the check after placement: 32 scan ports unconstrained in func.sdc
layout-r7,b26a351,place,43.5,0,-12.2,0.099,,11303,M5 straps at 1.08 um over the banks: static drop 1.22% VDD and 1.12% VSS (1.83 and 1.69 in r4); scan ports constrained in a copy of func.sdc
layout-r8,2bec031,place,57.7,0,-12.1,0.099,,11255,new netlist of 46216 cells at 55.7%; trial global route 17.7% with no overflow; static drop 1.22% VDD and 1.16% VSS; scan ports constrained in a copy of func.sdc
layout-r9,a1ff934,place,57.7,0,-12.1,0.099,,11255,committed func.sdc with scan port budgets: the check after placement passes; same as r8 otherwise
layout-r11,uncommitted,cts,23.4,0,10.5,,,11432,SLVT tree from the root muxes at their ports; coefficient banks on a branch of their own 45 ps early; mean clock arrival 237 ps at SS (estimate); 1737 hold buffers
layout-r11,uncommitted,grt,9.5,0,11.5,0,,11503,18.1% of tracks; 2667 hold buffers
layout-r11,uncommitted,final,19.1,0,11.0,0,0,11503,first routed GDS; whole sign-off fails: branch driver named like its net stops the netlist checks; 92 ports unbuffered; shift-mode hold -49 ps at FF
layout-r13,fa2a62c,final,27.8,0,12.5,0,0,,all ports buffered; register tree delayed for shift: scan_in[15] hold -36 ps at SS in sign-off; one register differs in rtl and equiv
layout-r16,10ec29b,final,12.1,0,10.3,0,0,11566,repair in both modes at both corners; tie net off scan_out[0]'s name; sign-off slack rtl equiv electrical parasitics pass; static drop 4.3% VDD and 3.1% VSS
layout-r17,cae5647,cts,20.6,0,10.1,,,11516,M5 M7 M8 M9 straps twice as dense; mean clock arrival 253 ps at SS (estimate); 2486 hold buffers
layout-r17,cae5647,grt,13.1,0,11.5,0,,11584,18.8% of tracks; 3388 hold buffers (3.3% of cell area)
layout-r17,cae5647,final,16.0,0,11.6,0,0,11584,mean clock arrival 243 ps and latest sink 270 ps at SS; bank offsets -49 to -57 ps; sign-off: static drop 1.75% VDD and 1.64% VSS; fails on structure crossings exceptions and record only
layout-signoff,67f610d,final,34.2,0,13.0,0,0,11584,make signoff from a clean checkout: SIGNOFF PASS (27 checks) and all own checks; insertion 264 ps and skew 35 ps at SS; 3253 hold buffers (3.17%); static drop 1.75%
layout-r18,5ef5d2c,final,19.3,0,12.6,0,0,11571,capture mode in sign-off and in the repair after the tree; slack electrical and crossings pass in three modes; 3257 hold buffers; byte for byte the layout of run signoff
layout-offsets_zero,2606e8a,final,,,,0,,11583,reference of the offset check with every bank offset at 0 ps; 173 hold buffers in front of the coefficient banks against none in run signoff
layout-signoff,2606e8a,final,19.3,0,12.6,0,0,11571,make signoff from a clean checkout in three modes: SIGNOFF PASS (29 checks with rebuilt views and 10 faults) and all 9 own checks; insertion 264 ps and skew 35 ps at SS; 3257 hold buffers (3.18%); 5 in front of the banks against 173 with offsets at 0
release-1.0,8ec8261,final,19.3,0,12.6,0,0,11571,release run from a clean clone beside the locked limits: make signoff 31 checks and 9 own checks; signoff --release SIGNOFF PASS (31 checks; faults 12 of 12; record 16 of 16; lock pass)
trial-released-833,77c8bbc,final,-88.5,-21470,,,,11571,speed grade 1200 trial: the released layout (run signoff) timed at 833.333 ps by sign-off's timing checks; 647 of 22481 endpoints miss setup at SS
layout-g1200_r1,77c8bbc,final,27.5,0,11.5,12,0,11666,grade 1200 synthesized against 833.333 ps in the released flow: placed WNS +34.1 ps; routed sign-off fails slew on one resistive net (331.6 ps) and the testbench's resets run; drop 1.91%
layout-g1200_r2,86bfca0,final,17.0,0,12.5,1,0,11670,10% slew margin in repair: the same net still at 327.5 ps; with the slew ECO (one threshold-voltage swap) slew passes
layout-g1200_r3,7e78f0d,final,21.3,0,7.2,2,0,11668,M6 and M7 straps at 2.7 um: drop 0.93% VDD and 0.91% VSS against 1.91% and 1.78%; two ECO swaps
layout-g1200-offsets_zero,7e78f0d,final,,,,1,0,11679,reference of the grade's offset check with every bank offset at 0 ps; 164 hold buffers in front of the coefficient banks against 13 in run g1200
layout-g1200,17755d7,final,21.3,0,7.2,2,0,11668,grade 1200 whole sign-off OPEN (26 checks pass; faults 10 of 10; bench coverage mutants gatesim open on the testbench's resets run at 833 ps) and all own checks pass; insertion 266 ps and skew 32 ps; 3351 hold buffers (3.22%); drop 0.93%; byte for byte the DEF of g1200_r3
release-1.1,d25646b,final,19.3,0,12.6,0,0,11571,release run of cardigan_seq from a clean clone beside the locked limits (built by make signoff at 9702c84): SIGNOFF PASS (31 checks; faults 12 of 12; record 16 of 16; lock pass)
release-1.1-g1200,d25646b,final,21.3,0,7.2,2,0,11668,release run of cardigan_seq_1200 on the same build: SIGNOFF FAIL only on bench coverage mutants gatesim (the testbench's resets run at 833 ps); 27 checks pass; faults 12 of 12; record 16 of 16
signoff-1.2,c14e4f3,final,19.3,0,12.6,0,0,11571,make signoff of cardigan_seq from a clean clone beside the locked limits: SIGNOFF PASS (31 checks; faults 10 of 10; record 16 of 16) and all 9 own checks pass; lines 99.60% branches 98.97% mutants 29 of 30 and 19 of 20
signoff-1.2-g1200,c14e4f3,final,21.3,0,7.2,2,0,11668,make signoff of cardigan_seq_1200 on the same clone: SIGNOFF PASS (31 checks; faults 10 of 10; record 16 of 16) and all 9 own checks pass; the bench's core_clk wait fixed; lines 99.60% branches 98.97% mutants 29 of 30 and 19 of 20
release-1.2,35ceedf,final,19.3,0,12.6,0,0,11571,release run of cardigan_seq from a clean clone beside the locked limits (built by make signoff at c14e4f3): SIGNOFF PASS (31 checks; faults 12 of 12; record 16 of 16; lock pass)
release-1.2-g1200,35ceedf,final,21.3,0,7.2,2,0,11668,release run of cardigan_seq_1200 on the same build: SIGNOFF PASS (31 checks; faults 12 of 12; record 16 of 16; lock pass); lines 99.60% branches 98.97% mutants 29 of 30 and 19 of 20
eco1-try2,uncommitted,final,,,,0,,,ECO 1 on run signoff: gates ahead of the leaf buffers with the best of ten ICG cells; banks 15 to 25 ps late at SS (extracted) against their arrivals as built
eco1-try3,uncommitted,final,,,,0,,,ECO 1 trial of gates in place of the leaf buffers: banks still 15 to 19 ps late by placement estimates and 16 leaf buffers left driving nothing; form dropped
eco1-try6,ed8ee64,final,19.3,0,12.5,0,,,ECO 1 with the bank branch root bypassed: slack clocks routing electrical pass; frozen failed on the fill exception matching nothing; lane 4 bank B 17 ps late (gate legalized 28 um away)
signoff_eco1,864a4cb,final,19.3,0,12.5,0,0,,ECO 1 with each gate in the fill span nearest its bank's pin: whole sign-off 29 passed; failed rebuilt (views not yet committed) faults (the bench fault planted in rtl/ alone) record (no row yet); power per mode 81.88 57.14 51.04 54.55 mW
g1200_eco1,c77984f,final,21.3,0,7.1,0,0,,ECO 1 on run g1200: whole sign-off 31 passed; failed record alone (no row yet); faults 9 of 9; power per mode 85.25 59.27 51.12 54.39 mW
signoff-1.3,ea09721,final,19.3,0,12.6,0,0,11571,make signoff of cardigan_seq from a clean clone beside the locked limits: SIGNOFF PASS (31 checks; faults 10 of 10; record 16 of 16) and all 9 own checks pass
signoff-1.3-g1200,ea09721,final,21.3,0,7.2,2,0,11668,make signoff of cardigan_seq_1200 on the same clone: SIGNOFF PASS (31 checks; faults 10 of 10; record 16 of 16) and all 9 own checks pass
signoff-1.3-eco1,ea09721,final,19.3,0,12.5,0,0,,make signoff of cardigan_seq_eco1 on the same clone: SIGNOFF PASS (32 checks; frozen 5 of 5; faults 9 of 9; record 16 of 16); own checks 10 pass and check-gates fails as listed; power per mode 81.88 57.14 51.04 54.55 mW
signoff-1.3-g1200-eco1,ea09721,final,21.3,0,7.1,0,0,,make signoff of cardigan_seq_1200_eco1 on the same clone: SIGNOFF PASS (32 checks; frozen 5 of 5; faults 9 of 9; record 16 of 16); own checks 10 pass and check-gates fails as listed; power per mode 85.25 59.27 51.12 54.39 mW
release-1.3,ea09721,final,19.3,0,12.6,0,0,11571,release run of cardigan_seq on that build: SIGNOFF PASS (31 checks; faults 12 of 12; record 16 of 16; lock pass)
release-1.3-g1200,ea09721,final,21.3,0,7.2,2,0,11668,release run of cardigan_seq_1200 on that build: SIGNOFF PASS (31 checks; faults 12 of 12; record 16 of 16; lock pass)
release-1.3-eco1,ea09721,final,19.3,0,12.5,0,0,,release run of cardigan_seq_eco1 on that build: SIGNOFF PASS (32 checks; frozen 5 of 5; faults 12 of 12; record 16 of 16; lock pass); lines 99.60% branches 98.97% mutants 30 of 30 and 19 of 20
release-1.3-g1200-eco1,ea09721,final,21.3,0,7.1,0,0,,release run of cardigan_seq_1200_eco1 on that build: SIGNOFF PASS (32 checks; frozen 5 of 5; faults 12 of 12; record 16 of 16; lock pass); lines 99.60% branches 98.97% mutants 30 of 30 and 19 of 20
grid27,uncommitted,final,,,,,,,released grade with M6 and M7 straps at 2.7 um built to the slew ECO before the stream drop was measured; not judged and not used since the measured drop stayed within 2%
stream-signoff,6ba2808,final,,,,,,,sign-off power and ir of the release 1.3 layout of cardigan_seq on the stream window (11292 ns): 170.42 mW; drop 1.757% VDD and 1.648% VSS at the residue banks
stream-g1200,6ba2808,final,,,,,,,the same for cardigan_seq_1200 (9996 ns): 187.19 mW; drop 0.949% VDD and 0.916% VSS
stream-signoff-eco1,6ba2808,final,,,,,,,the same for cardigan_seq_eco1: 147.41 mW; drop 1.689% VDD and 1.636% VSS at the active set's residue banks
stream-g1200-eco1,6ba2808,final,,,,,,,the same for cardigan_seq_1200_eco1: 161.19 mW; drop 0.949% VDD and 0.900% VSS
power-modes-stream,9a589b7,final,,,,,,,make power-modes of the four levels with the stream: stream 169.80 186.55 146.78 160.56 mW; whole run 122.59 131.84 81.88 85.25 mW; idle 103.23 111.33 57.14 59.27 mW
signoff-1.4,4cde113,final,19.3,0,12.6,0,0,11571,make signoff of cardigan_seq from a clean clone beside the locked limits: SIGNOFF FAIL on record alone (the two window rows not yet recorded; 30 passed) and SIGNOFF PASS (31 checks; record 18 of 18) when run again at 3116e85 on the same build; all 9 own checks pass; layout as in release 1.3
signoff-1.4-g1200,4cde113,final,21.3,0,7.2,2,0,11668,make signoff of cardigan_seq_1200 on the same clone: the same record miss alone and SIGNOFF PASS (31 checks; record 18 of 18) when run again at 3116e85; all 9 own checks pass
signoff-1.4-eco1,3116e85,final,19.3,0,12.5,0,0,,make signoff of cardigan_seq_eco1 on the same clone moved to 3116e85: sign-off stopped for memory and run again: SIGNOFF PASS (32 checks; frozen 5 of 5; record 18 of 18); 11 own checks pass (drop map with the script of 04c523a); power stream 146.78 idle 57.14 whole run 81.88 mW
signoff-1.4-g1200-eco1,3116e85,final,21.3,0,7.1,0,0,,make signoff of cardigan_seq_1200_eco1 on the same clone: SIGNOFF PASS (32 checks; frozen 5 of 5; record 18 of 18); 11 own checks pass (drop map with the script of 04c523a); power stream 160.56 idle 59.27 whole run 85.25 mW
release-1.4,3116e85,final,19.3,0,12.6,0,0,11571,release run of cardigan_seq on that build: SIGNOFF PASS (31 checks; faults 12 of 12; record 18 of 18; lock pass); 170.42 mW and 1.757% drop on the stream; lines 99.60% branches 98.97% mutants 29 of 30 and 19 of 20
release-1.4-g1200,3116e85,final,21.3,0,7.2,2,0,11668,release run of cardigan_seq_1200 on that build: SIGNOFF PASS (31 checks; faults 12 of 12; record 18 of 18; lock pass); 187.19 mW and 0.949% drop on the stream; lines 99.60% branches 98.97% mutants 29 of 30 and 19 of 20
release-1.4-eco1,3116e85,final,19.3,0,12.5,0,0,,release run of cardigan_seq_eco1 on that build: SIGNOFF PASS (32 checks; frozen 5 of 5; faults 12 of 12; record 18 of 18; lock pass); 147.41 mW and 1.689% drop on the stream; lines 99.60% branches 98.97% mutants 30 of 30 and 19 of 20
release-1.4-g1200-eco1,3116e85,final,21.3,0,7.1,0,0,,release run of cardigan_seq_1200_eco1 on that build: SIGNOFF PASS (32 checks; frozen 5 of 5; faults 12 of 12; record 18 of 18; lock pass); 161.19 mW and 0.949% drop on the stream; lines 99.60% branches 98.97% mutants 30 of 30 and 19 of 20
compact-r1,uncommitted,route,6.3,0,11.8,0,32,,compact derivative first run: place_macro snapped bank B 4 nm off bank A; 32 Metal Spacing violations on M1 to M4 at the eight pair seams
compact-r3,71d25e9,final,35.5,0,11.4,2,0,,banks abutting exactly and reg_clk delayed at its root: router clean; 2 tracks of overflow on M3 at the A banks' pins; whole sign-off passed but for views and record
compact-r4,uncommitted,route,19.9,0,15.4,1,0,,half-density strips west of the A banks during global placement: one track of overflow left on M6
compact,ced15d9,final,30.3,0,13.3,0,0,11638,"the level's run: M6 derated 15%; no overflow, router clean; whole sign-off with --record SIGNOFF PASS (30 checks) and all own checks; 146.65 mW stream 57.25 idle; drop 1.094 / 1.286%"
signoff-1.5,6038379,final,30.3,0,13.3,0,0,11638,make signoff of all five levels on a clean clone: SIGNOFF PASS at each (the released grade's again at 1d96b03 after its faults check failed on the m8 patch alone) and every own check
release-1.5,1d96b03,final,19.3,0,12.6,0,0,11571,release run of cardigan_seq: SIGNOFF PASS (31 checks; faults 12 of 12; record 18 of 18; lock pass)
release-1.5-g1200,1d96b03,final,21.3,0,7.2,2,0,11668,release run of cardigan_seq_1200: SIGNOFF PASS (31 checks; faults 12 of 12; record 18 of 18; lock pass)
release-1.5-eco1,1d96b03,final,19.3,0,12.5,0,0,,release run of cardigan_seq_eco1: SIGNOFF PASS (32 checks; frozen 5 of 5; faults 12 of 12; record 18 of 18)
release-1.5-g1200-eco1,1d96b03,final,21.3,0,7.1,0,0,,release run of cardigan_seq_1200_eco1: SIGNOFF PASS (32 checks; frozen 5 of 5; faults 12 of 12; record 18 of 18)
release-1.5-compact,1d96b03,final,30.3,0,13.3,0,0,11638,release run of cardigan_seq_compact: SIGNOFF PASS (31 checks; faults 12 of 12; record 18 of 18; lock pass); 147.28 mW and 1.094% drop on the stream; mutants 30 of 30 and 19 of 20
eco2-attempt1,uncommitted,final,-199.0,-716.5,13.3,0,0,,ECO 2 attempt 1: mixed forms over four clusters a pair of slots; sign-off --only slack: output setup on all 8 clamped pins; read data -24.2 ps
eco2-attempt2,aa50e09,final,-60.1,-186.5,13.3,0,0,,"ECO 2 attempt 2: one four-level form, two whole clusters a slot; output setup on 5 of 8 pins; read data -16.1 ps"
eco2-attempt2-id,0046b99,final,-65.1,-197.3,13.3,0,0,,attempt 2 with bit 1 of the identifier from its inverter's input; read data -1.7 ps at bit 0
compact_eco2,68c04bb,final,-61.2,-196.6,13.3,0,0,,"ECO 2 level: whole sign-off with --record, 29 checks pass; output setup open on 5 of 8 clamped pins; 282 nets rerouted, none beyond the changed; 147.42 mW on the stream"
signoff-1.6,0401693,final,30.3,0,13.3,0,0,11638,make signoff of all six levels on a clean clone: SIGNOFF PASS at the five released levels with every own check; ECO 2 SIGNOFF OPEN on its output setup (-61.2 ps; 31 passed) with 14 own checks passing and the views check failing; every level's final DEF and netlist as in the rebuild at 576993e
release-1.6,0401693,final,19.3,0,12.6,0,0,11571,release run of cardigan_seq: SIGNOFF PASS (31 checks; faults 12 of 12; record 18 of 18; lock pass); 31 min
release-1.6-g1200,0401693,final,21.3,0,7.2,2,0,11668,release run of cardigan_seq_1200: SIGNOFF PASS (31 checks; faults 12 of 12; record 18 of 18; lock pass); 25 min
release-1.6-eco1,0401693,final,19.3,0,12.5,0,0,,release run of cardigan_seq_eco1: SIGNOFF PASS (32 checks; frozen 5 of 5; faults 12 of 12; record 18 of 18); 25 min
release-1.6-g1200-eco1,0401693,final,21.3,0,7.1,0,0,,release run of cardigan_seq_1200_eco1: SIGNOFF PASS (32 checks; frozen 5 of 5; faults 12 of 12; record 18 of 18); 26 min
release-1.6-compact,0401693,final,30.3,0,13.3,0,0,11638,release run of cardigan_seq_compact: SIGNOFF PASS (31 checks; faults 12 of 12; record 18 of 18; lock pass); 27 min
release-1.6-compact-eco2,0401693,final,-61.2,-196.6,13.3,0,0,,release run of cardigan_seq_compact_eco2: SIGNOFF FAIL on slack alone (output setup at SS on 5 of 8 clamped pins; 31 passed; frozen 6 of 6; faults 11 of 11; record 18 of 18); not signed off; 23 min
compact_b-r1,uncommitted,route,13.0,0,,2,0,,"revision B with the derivative's settings: placement +112 to +128 ps at the clamped pins and +236 ps at the others (SS, ideal clocks); global route 2 edges over adjusted capacity with free tracks; router clean; slew ECO stopped on two long nets across the coefficient band (392 and 297 ps)"
compact_b-r2,uncommitted,route,13.0,0,,2,0,,"slew margin 10% in repair: the same two nets and figures as r1"
compact_b,073a43b,final,48.5,0,12.6,1,0,11671,"the level's run: slew margin 30%, slew ECO mends one net and leaves the write data bit at 294.6 ps (under 320); whole sign-off with --record 29 checks pass, faults 9 of 9 at df3eae5; views check 4 misses on reg_req hold in the test modes (tool: row); 147.53 mW stream; drop 1.10 / 1.09%"
release-1.7-seq,129aa03,final,19.3,0,12.6,0,0,,release run of cardigan_seq: SIGNOFF PASS (31 checks; faults 12 of 12; record 18 of 18; lock pass); 25 min
release-1.7-g1200,129aa03,final,21.3,0,7.2,0,0,,release run of cardigan_seq_1200: SIGNOFF PASS (31 checks; faults 12 of 12; record 18 of 18); 27 min
release-1.7-compact,129aa03,final,30.3,0,13.3,0,0,11638,release run of cardigan_seq_compact: SIGNOFF PASS (31 checks; faults 12 of 12; record 18 of 18); 25 min
release-1.7-eco1,406b9d2,final,19.3,0,12.5,0,0,,release run of cardigan_seq_eco1: SIGNOFF PASS (32 checks; frozen 5 of 5; faults 12 of 12; record 18 of 18); 33 min
release-1.7-g1200-eco1,406b9d2,final,21.3,0,7.1,0,0,,release run of cardigan_seq_1200_eco1: SIGNOFF PASS (32 checks; frozen 5 of 5; faults 12 of 12; record 18 of 18); 24 min
release-1.7-compact-eco2,406b9d2,final,-61.2,-196.6,13.3,0,0,,release run of cardigan_seq_compact_eco2: SIGNOFF FAIL on slack alone (31 passed; frozen 6 of 6; faults 11 of 11; record 18 of 18); not signed off; 31 min
release-1.7-compact-b,727b9f6,final,48.5,0,12.6,1,0,11671,release run of cardigan_seq_compact_b: SIGNOFF PASS (31 checks; faults 12 of 12; record 18 of 18; lock pass); 23 min
