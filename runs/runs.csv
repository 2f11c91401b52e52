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
