27039f98993c14a0e05f5f64b82a6c53  rtl/brander_sem.sv
b83f55cf386923c33b4fa7b8991ab997  rtl/cal_ram.sv
207900303b916725de0eba77c8361293  rtl/calibrator.sv
d9b11bd412f0dbd7bf9bcc8ad054bbf6  rtl/clock_gate.sv
fcc184da29473dc0f109e9271ec4592a  rtl/cluster_builder.sv
f9b7e7d361d69eeb798882d3f9066d27  rtl/cluster_sorter.sv
ed00c27e597f66b910b23b64d61ceb96  rtl/event_buffer.sv
35d6431a7af5c9397dea1d7a2ed6634f  rtl/event_ram.sv
67d7421c97ab89c97ef66d70715ff264  rtl/history_ram.sv
d9dc454745eeab0dffc0aeee0ca7e723  rtl/hit_arbiter.sv
7e946a5084eac0322a43b1127e1ec864  rtl/hit_fifo.sv
ff8f0a5564091903747339c225bac439  rtl/match_matrix.sv
5661aad9ed0ff0efbe0b2969671cd4e2  rtl/pair_assigner.sv
25efccf41e039edbea3b765b8e234daf  rtl/reg_bridge.sv
9fddce396fb1464cc21265675f09e986  rtl/reg_port.sv
f620c15db43c84e1dcbe0f30c68fa30f  rtl/reset_sync.sv
39896c68f9f9307719e1616d46ae81db  rtl/sample_input.sv
80519260e4a99e09a8f4b8dfbc4c8c49  rtl/shaper_lane.sv
073be1c52b271d08c59446e1298d114e  rtl/sync_cell.sv
8f012ff660ec15d41865548ff70beaae  rtl/time_counter.sv
afef7ba8ebd68629745e354d9118feb2  rtl/window_collector.sv
