run,date,commit,stage reached,cells,area_um2,WNS_ns,TNS_ns,hold_ns,overflow,drc,notes
001,2026-12-21,dcae206 with the top and units uncommitted,placement,172651,3268981,-0.147,-0.580,0.108,,,trial on the RTL as it was being written (150476 cells at synthesis); scan_mode given two periods in the flow
002,2026-12-21,24c73c5 with unit edits uncommitted,synthesis,137807,2551536,,,,,,first synthesis of the full RTL; 30532 flip-flops
002,2026-12-21,24c73c5 with unit edits uncommitted,placement,159094,3129904,-0.974,-25.002,0.107,,,25-bit compare in u_sorter_front built as a ripple chain
003,2026-12-21,a8357d8 with lane and calibrator edits uncommitted,synthesis,137400,2555951,,,,,,late derate of 1.10 in synthesis only
003,2026-12-21,a8357d8 with lane and calibrator edits uncommitted,placement,157465,3126836,-0.051,-0.103,0.103,6818,,overflow from a global-route probe on the placement; hot spot over u_matrix and the cluster builders
004,2026-12-21,38a6596 with lane edits uncommitted,placement,157896,3142445,-0.568,-2.507,0.111,,,the RTL moved on; 25-bit compare in u_sorter_front again
005,2026-12-21,38a6596 with lane edits uncommitted,placement,,3162249,-1.273,-25.021,0.109,,,high synthesis effort tried and dropped
006,2026-12-21,dde9f16 with lane and calibrator edits uncommitted,synthesis,138620,2571903,,,,,,30916 flip-flops
006,2026-12-21,dde9f16 with lane and calibrator edits uncommitted,placement,159327,3149977,0.449,0.000,0.109,6552,,setup repair after detailed placement; overflow from a global-route probe
007,2026-12-21,dde9f16 with CLUSTERS = 8 in a scratch copy,synthesis,131955,2497382,,,,,,CLUSTERS = 8 saves 5714 cells (4.1%); CLUSTERS stays 16
008,2026-12-21,2a0ad3a with flow edits uncommitted,global route,161788,3255883,0.534,0.000,0.100,6412,,clock tree on run 006's placement: own SRAM tree from the port and one delay buffer at the register tree's root give leads of 1.02 to 1.08 ns; WNS and hold after the tree's repair
009,2026-12-21,a48a442 with flow edits uncommitted,placement,,,-6.330,-11748.5,,660016,,regions taken as fences kept the sample input and the port and repair buffers out of the lane band; overflow of the first global routes; stopped
010,2026-12-21,a48a442 with flow edits uncommitted,global route,,,-0.077,-0.513,0.063,2583,,back end fences for global placement only; WNS after placement with the stage margins; 6885 with the reserves of 0.65 and 0.5
011,2026-12-21,a48a442 with flow edits uncommitted,global route,,,0.043,0.000,0.101,3737,,lane band fence and port buffers after placement; row B's corridor cleared; the sorters' own nets crowd their fences
012,2026-12-21,a48a442 with flow edits uncommitted,global route,168721,3245659,0.015,0.000,0.098,1408,,sorter and matrix fences at 45%; row B corridor 335 um; 0.1% of the die above what detailed routing fills
013,2026-12-21,a48a442 with flow edits uncommitted,detailed route,170568,3272677,-0.148,-0.359,0.096,2248,30,sorters stop short of the event RAMs; 0.0% of the die above what detailed routing fills; 30 TopVia1 markers where a strap ran by lane 5's RAM; WNS at global route
014,2026-12-21,a48a442 with flow edits uncommitted,detailed route,,,-0.092,-1.002,0.090,2177,0,RAM sides 10 um clear of the TopMetal1 straps; WNS in the flow's terms after the repair on the extracted wires (-0.507 before it)
015,2026-12-21,a48a442 with flow edits uncommitted,GDS,168510,3257273,0.001,0.000,0.088,2198,0,SRAM lead counted after the derates (one delay buffer); WNS in the flow's terms after the repair on the extracted wires (-0.475 before it)
016,2026-12-21,7ff9d9d,sign-off,168510,3257273,-0.172,-0.542,,2198,0,run 015 rebuilt from the RTL in an empty folder; sign-off WNS and TNS at func/slow; scan outputs' old net names broke the written netlist; stages at 88.8% (sorters) and 89.7% (matrix)
017,2026-12-21,6b05c06 with flow edits uncommitted,GDS,170522,3261725,0.030,0.000,0.101,2406,0,corner capacitances as sign-off's; repair margins 0.3 ns before routing; WNS in the flow's terms after the repair on the extracted wires (-0.643 before it)
018,2026-12-21,5c97c8a,sign-off,170522,3261725,-0.252,-0.548,,2406,0,run 017 rebuilt from the RTL; sign-off WNS and TNS at func/slow on one 2.4 mm net; stages at 83.6% (lanes) 84.1% (sorters) 86.6% (matrix); the run was stopped by the machine's memory during DRC and LVS
019,2026-12-21,1c45fda,sign-off,173514,3282732,0.031,0.000,0.087,2233,0,wires over 800 um buffered after placement and the routed repair aimed at 0.2 ns; sign-off WNS and hold; stages at 81.8% (lanes) 84.1% (sorters) 85.8% (matrix)
020,2026-12-21,6ce344c,GDS,173514,3282732,-0.070,-0.070,0.107,2233,0,run 019 rebuilt in an empty folder with the same figures; WNS in the flow's terms; the stage figure timed on the capacitance scaled as sign-off's reads the matrix at 85.2% (one endpoint over); repair after routing in three rounds did not converge (-0.029 and -0.041 ns after round 3)
021,2026-12-21,73d962f,sign-off,173829,3307318,0.058,0.000,0.092,2552,0,one-hot select in the matrix; SIGNOFF PASS; stages at 83.3% (lanes) 82.0% (sorters) 82.4% (matrix); sign-off WNS and hold
022,2026-12-21,78d8a02,sign-off,172464,3292284,0.149,0.000,0.077,1961,0,outline fixed at the freeze (3433.44 x 2147.04 um core) with the compare fences at 48%; utilization 65.8%; SIGNOFF PASS; worst stage 82.7%; sign-off WNS and hold
023,2026-12-21,317bce4,GDS,172464,3292284,,,,1961,0,clean rebuild of 317bce4 (make signoff): final DEF byte for byte run 022's; project checks passed; the sign-off was stopped by the machine's memory with the extra-rule DRC beside it and then stopped by hand once later commits changed the checks; the hand-off views were read back from its database
024,2026-12-21,1debec4,sign-off,172464,3292284,0.149,0.000,0.077,1961,0,release run: make signoff from a clean clone; final DEF byte for byte run 022's; SIGNOFF PASS with the die_area_um2 goal met; project checks and views read-back passed; sign-off WNS and hold
025,2026-12-22,39e3d12 on 1debec4's RTL,global route,,,,,,,,release 1.0's RTL through global route as released and with the register bus / slot index / cluster sum copies replaced by single registers (make variant); bus and slot stages at most 78.9% and 67.9% after placement; single sum 83.2% into the front sorter at global route; two more versions with fewer bus and slot copies (one stopped in the floorplan script); earlier builds of these versions void (shared floorplan folder)
026,2026-12-21,ebc95ad,sign-off,173920,3287930,-0.055,-0.055,0.068,3812,0,release 1.1 RTL without bus and slot copies (133208 cells at synthesis): make signoff from a clean clone; SIGNOFF FAIL on one setup path (capture_match_shift_q[4] to u_builder_front.low_q[177]); every other check and the project checks passed; stage 82.9%; sign-off WNS and hold
027,2026-12-22,d0e2081,sign-off,173920,3287998,0.120,0.000,0.068,3812,0,release 1.1 run: make signoff from a clean clone with the ECO step after routing (13 cells sized up from run 026's sign-off); SIGNOFF PASS with the die_area_um2 goal met; project checks passed; stage 82.9%; sign-off WNS and hold
028,2026-12-22,acef7b4,sign-off,174255,3293219,0.120,0.000,0.068,,0,release 1.2 first run: make signoff from a clean clone; release 1.1 rebuilt (final DEF equal to run 027's) and patched by the functional ECO (335 cells added); SIGNOFF FAIL on gatesim only (slot_slips run forbade records after a slip; netlists start memories random); project checks passed; an earlier attempt void (disk full)
029,2026-12-22,f7e6677,sign-off,174255,3293219,0.120,0.000,0.068,,0,release 1.2 run: make signoff from a clean clone; ECO as in run 028 (335 cells added; none removed/resized/moved; 635 nets rerouted); SIGNOFF PASS with [frozen] and the die_area_um2 goal; project checks passed; views read back; abstract equal to release 1.1's; sign-off WNS and hold
030,2026-12-22,f7e6677,frozen check,174255,3293219,,,,,0,release 1.2 rebuilt from its own commit on 8 threads (start DEF equal to run 027's); --only frozen with each exception narrowed to the ECO's cells (releases/frozen_1_2.toml): 7 of 7 passed; per-entry reason tables stop sign-off with a TypeError
031,2026-12-22,37597c3 (working tree),route,176721,3330854,0.051,0.000,0.151,3235,0,release 1.2's RTL from synthesis: slew limit 1.0 ns (2.8k more buffers); hold margin 0.15 ns before routing (2.5k hold buffers); corner blockages moved the overflow; GPL-0302: unfenced back-end units at 88%; flow's terms
032,2026-12-22,ea72ccd (working tree),route,,,0.051,0.000,0.151,1650,0,back end fences and the room outside them at one fill (compare arrays 0.75); unfenced units 64% in global placement; worst bins at the corridor's mouth under the calibration RAM
033,2026-12-22,ea72ccd (working tree),global route,,,,,,1507,,compare arrays 0.70; calibration RAM 80 um (1507) or 120 um (1865) above row B; the 120 um gap removes the corridor mouth's overflow
034,2026-12-22,ea72ccd (working tree),global route,,,,,,2070,,spares and slot check placement added (120 um gap); band under the event RAMs 70 um (2070) or 130 um (2778)
035,2026-12-22,ea72ccd (working tree),global route,,,,,,110,,run 034's tree routed globally alone with lower reserves: 2168 (0.55/0.40/0.15) to 110 (0.40/0.30/0.10); more rip-up rounds change nothing
036,2026-12-22,ea72ccd (working tree),placement,,,,,,,,corner blockages again: 92 fixed spares under a partial blockage stop detailed placement (DPL-0033)
037,2026-12-22,ea72ccd (working tree),global route,,,,,,3732,,a fence for the north units over the whole band above the sorters doubles the overflow
038,2026-12-22,ea72ccd,route,,,0.123,0.000,0.148,167,0,release 1.3 candidate on 8 threads: reserves 0.40/0.30/0.10/0.15; 167 tracks left at the event RAMs' inner corners; compare arrays at 0.75 gave 253; flow's terms
039,2026-12-22,ea72ccd,sign-off,,,,,,167,0,release 1.3 first run: make signoff from a clean clone; final DEF equal to run 038's; SIGNOFF FAIL on electrical only (event RAM input A_DIN[15] 0.6466 ns against its 0.5952 ns limit; the flow read 0.55 ns); extra-rule DRC beside it stopped at 5 GB of free memory
040,2026-12-22,465350a,sign-off,183903,3400182,0.056,0.000,0.121,167,0,release 1.3 run: make signoff from a clean clone; final DEF equal to the working checkout's; SIGNOFF PASS (28 passed) with the die_area_um2 goal; project checks passed (spares 104 groups; stage 82.8%; scan shift 1691 cycles); views read back; abstract's outline/pins/obstructions equal release 1.2's with 1491 antenna lines differing; setup on a clock-gate enable that the flow reads 0.21 ns better; sign-off WNS and hold
041,2026-12-22,246134d (working tree),route,,,0.102,0.000,0.140,277,0,vias at the technology LEF's resistance in every stage (flow/layer_rc.tcl): run 040's extraction had a quarter of sign-off's wire resistance; overflow 256 at the first route; flow's terms
042,2026-12-22,246134d (working tree),route,,,-0.001,,0.150,99,0,power-grid stacks two cuts wide: Metal2 and Metal4 global-route capacity +13%; overflow 76 at the first route; a copy on 4 threads to global route gave the same route; flow's terms
043,2026-12-22,246134d (working tree),route,185272,3414042,-0.053,,0.150,99,0,second round at the flow's slew margin; the repair's area weight (285 against 287 resized); 100 rip-up rounds (stopped at 26 as with 30); sign-off --only slack electrical: setup +0.076 on the pair assigner's fetch
044,2026-12-22,246134d (working tree),route,181497,3375263,0.114,0.000,0.151,197,0,estimates before routing from the kit's extraction rules (tools/estimates.tcl); routed setup +0.122 before any repair after routing (run 043: -0.757); overflow 139 at the first route; 4 threads and again on 8; flow's terms
045,2026-12-23,583b2d7,route,183859,3392554,0.146,0.000,0.152,140,0,global routing without timing: overflow 89 at the first route; sign-off --only slack electrical: setup +0.451 ns and hold +0.151 ns; worst slew 0.844 ns; flow's terms
046,2026-12-23,583b2d7,sign-off,183859,3392554,0.451,0.000,0.151,140,0,release 1.3 run: make signoff from a clean clone; final DEF equal to run 045's and GDS equal but for header dates; SIGNOFF PASS (28 passed) with the die_area_um2 goal; project checks passed (stage 82.5%; spares 104 groups 0.97% 175.6 um; scan shift 1691 cycles; floorplan 67.1%/66.7%); IR 0.186%; power 218.8 mW; sign-off WNS and hold
047,2026-12-23,61d596e with COMPARE_RATIO 0.65 (second checkout),global route,,,,,,252,,compare arrays of the sorters and matrix at 0.65 of the back end's fill on 4 threads: 236 tracks at the first route and 252 after its repair (run 046: 89 and 140); 2.8% of the die above what detailed routing can fill
048,2026-12-23,61d596e with COMPARE_RATIO 0.75 (second checkout),global route,,,,,,237,,compare arrays at 0.75 of the fill on 4 threads: 111 tracks at the first route and 237 after its repair; 0.70 stays
049,2026-12-23,61d596e with SKIP_INCREMENTAL_REPAIR=1 (second checkout),route,180232,3369170,0.150,0.000,0.150,89,0,no repair at global route on 4 threads: the global route ends at its first route's 89 tracks; the repair after routing met setup at +0.150 ns in the flow's terms (+0.244 ns outside the stage margin) and hold at +0.150 ns with 3,627 fewer cells than run 045; not taken into release 1.3
050,2026-12-23,1c49e0c with the flow's changes uncommitted (second checkout),route,181358,3380700,0.092,0.000,0.151,42,0,no repair at global route and one rail-to-strap stack in two on 8 threads: every horizontal edge over the reserves in run 045 lay under a TopMetal1 strap; sign-off --only slack electrical: setup +0.368 ns and hold +0.149 ns; flow's terms
051,2026-12-23,1c49e0c with the flow's changes uncommitted (second checkout),route,181712,3375080,0.088,0.000,0.150,12,0,one stack in three (19 tracks at global route) and one in four (12) on 4 threads; one in four to GDS: sign-off setup +0.286 ns and hold +0.148 ns; static drop 0.813% VDD and 0.688% VSS; power 218.1 mW; flow's terms
052,2026-12-23,1c49e0c with the flow's changes uncommitted (second checkout),global route,,,,,,148,,run 051 with the sorters' fences out to the core's edges on 4 threads; worse
053,2026-12-23,1c49e0c with the flow's changes uncommitted (second checkout),global route,,,,,,7,,run 051 with hard keep-outs beside the event RAMs' inner sides on 4 threads: 30 um 7 tracks; 45 um 16; 60 um 12; 30 um with the pin strips drawn on 13
054,2026-12-23,5c08d56 before its commit (second checkout),route,181065,3366650,0.161,0.000,0.151,7,0,30 um keep-outs with the SRAM tie cells in front of their pins and a cfg_clk port buffer on 8 threads: 7 tracks on 5 edges; sign-off --only slack electrical power ir grid clocks passed (setup +0.391 ns; hold +0.150 ns; static drop 0.727%; power 217.6 mW); views read back; 45 um keep-outs on 4 threads 11; -grid_origin changed nothing; flow's terms
055,2026-12-23,5c08d56 with two routing blockages (second checkout),route,180736,3373970,0.050,0.000,0.152,10,0,run 054 with the event RAMs' partly covered gcell strips closed to Metal2 and Metal4: the two upright edges left the report and 10 tracks stood on other edges; not taken; flow's terms
056,2026-12-23,5c08d56,sign-off,181065,3366648,0.391,0.000,0.150,7,0,release 1.3 run: make signoff from a clean clone; final DEF equal to run 054's; SIGNOFF PASS (28 passed) with the die_area_um2 goal; project checks passed (stage 82.4%; spares 104 groups 0.98% 176.9 um; scan shift 1691 cycles; floorplan 66.8%/66.3%); IR 0.727%; power 217.6 mW; sample bus +1.940 ns; views read back (timing within 3.9 ps); abstract equal to release 1.2's with 1515 antenna lines differing; make extra_drc passed on its GDS (862 rules, 8011 s); sign-off WNS and hold
057,2026-12-23,496e46c with the east event RAM 1.92 um west (second checkout),global route,,,,,,16,,after the release run on 4 threads: the east event RAM's side on a gcell edge; its upright edge left the report and 16 tracks stood on other edges (matrix and calibrator column); not taken
058,2026-12-23,9d476fa before one expression was named (second checkout),sign-off,183041,3431087,0.437,0.000,0.149,18,0,trial of the RTL that takes SHAPE and POLE_ZERO at each strip's restart and resets cal_ram's drivers at clock edges; release 1.3's bench; SIGNOFF PASS (28 passed) and the project's checks passed (stage 81.3%); mutant check left lane 0's rise_flat_earlier_q[0] surviving until the rise_flat sweep moved to lane 0 with DELAY 5; with clear arcs timed the clocked reset reached cal_ram's A_MEN 0.37 ns and A_ADDR 1.01 ns past setup; sign-off WNS and hold
059,2026-12-23,d6e9422,route,,,,,,18,0,release run of d6e9422 (fresh clone) stopped in the sign-off once the clear-arc paths of run 058 called for the enable gate; final DEF equal to run 058's (MD5 8e6cecc4...)
060,2026-12-23,d600e7c,sign-off,184208,3432183,0.592,0.000,0.149,26,0,release 1.4 run: make signoff from a clean clone; SIGNOFF PASS (28 passed) with the die_area_um2 goal; project checks passed (stage 81.9%; spares 104 groups 0.96% 177.5 um; scan shift 1715 cycles; floorplan 67.7%/67.2%); IR 0.677%; power 219.8 mW; sample bus +1.730 ns; enable gate +1.549 ns; address through clear arcs 2.57 ns past setup (make reset_paths); sign-off WNS and hold
