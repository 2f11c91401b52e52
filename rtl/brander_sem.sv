module brander_sem #(
  parameter int CLUSTERS = 16
) (
  input  logic [111:0] sample_data,
  input  logic [3:0]   sample_slot,
  input  logic         time_sync,
  output logic [63:0]  event_data,
  output logic         event_valid,
  input  logic         event_ready,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  // the flow stitches the chains, so scan_in has no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic cfg_reset_n;
  logic core_reset_cfg_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  // cal_ram's drivers and the register bus take a copy of the core reset
  // whose assertion also follows core_clk, so that the macro's enable, write
  // and address never change between clock edges
  logic core_reset_clocked_n;

  clocked_reset u_core_reset_clocked (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_clocked_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_reset_n)
  );

  reset_sync u_core_reset_in_cfg (
    .clk       (cfg_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_cfg_n)
  );

  // register port
  logic        core_req;
  logic        core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  reg_port u_reg_port (
    .clk            (cfg_clk),
    .rst_n          (cfg_reset_n),
    .core_rst_cfg_n (core_reset_cfg_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_req       (core_req),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata)
  );

  logic         cfg_write;
  logic         cfg_read;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [255:0] lane_rdata;
  logic [31:0]  cal_rdata;
  logic [7:0]   warmup;
  logic [7:0]   fifo_drop;
  logic         duplicate_hit;
  logic         window_accepted;
  logic         window_dropped;
  logic         slot_slip;
  logic [9:0]   window_length;
  logic [24:0]  match_a;
  logic [4:0]   match_shift;
  logic [13:0]  sat_code;

  reg_bridge u_reg_bridge (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .bus_rst_n       (core_reset_clocked_n),
    .scan_en         (scan_en),
    .core_req        (core_req),
    .core_write      (core_write),
    .core_addr       (core_addr),
    .core_wdata      (core_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .cfg_write       (cfg_write),
    .cfg_read        (cfg_read),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .lane_rdata      (lane_rdata),
    .cal_rdata       (cal_rdata),
    .warmup          (warmup),
    .fifo_drop       (fifo_drop),
    .duplicate_hit   (duplicate_hit),
    .window_accepted (window_accepted),
    .window_dropped  (window_dropped),
    .slot_slip       (slot_slip),
    .window_length   (window_length),
    .match_a         (match_a),
    .match_shift     (match_shift),
    .sat_code        (sat_code)
  );

  // sample bus
  logic [111:0] lane_sample;
  logic [3:0]   slot;
  logic         sync_q;

  sample_input u_sample_input (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .sample_data (sample_data),
    .sample_slot (sample_slot),
    .time_sync   (time_sync),
    .lane_sample (lane_sample),
    .slot        (slot),
    .sync_q      (sync_q),
    .slot_slip   (slot_slip)
  );

  // shaper lanes
  logic [7:0]   fifo_pop;
  logic [7:0]   fifo_valid;
  logic [175:0] fifo_hit;

  for (genvar i = 0; i < 8; i++) begin : lane
    shaper_lane #(
      .LANE (i)
    ) u_lane (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .fifo_rst_n (core_reset_clocked_n),
      .scan_en    (scan_en),
      .sample     (lane_sample[14*i +: 14]),
      .slot       (slot),
      .cfg_write  (cfg_write),
      .cfg_read   (cfg_read),
      .cfg_addr   (cfg_addr),
      .cfg_wdata  (cfg_wdata),
      .sat_code   (sat_code),
      .fifo_pop   (fifo_pop[i]),
      .rdata      (lane_rdata[32*i +: 32]),
      .fifo_valid (fifo_valid[i]),
      .fifo_hit   (fifo_hit[22*i +: 22]),
      .fifo_drop  (fifo_drop[i]),
      .warmup     (warmup[i])
    );
  end

  // arbiter and calibration
  logic        hold;
  logic        grant_valid;
  logic [2:0]  grant_lane;
  logic [21:0] grant_hit;
  logic        cal_valid;
  logic [5:0]  cal_strip;
  logic [19:0] cal_energy;

  hit_arbiter u_arbiter (
    .clk         (core_clk),
    .rst_n       (core_reset_clocked_n),
    .fifo_valid  (fifo_valid),
    .fifo_hit    (fifo_hit),
    .hold        (hold),
    .fifo_pop    (fifo_pop),
    .grant_valid (grant_valid),
    .grant_lane  (grant_lane),
    .grant_hit   (grant_hit)
  );

  calibrator u_calibrator (
    .clk         (core_clk),
    .rst_n       (core_reset_clocked_n),
    .scan_en     (scan_en),
    .grant_valid (grant_valid),
    .grant_lane  (grant_lane),
    .grant_hit   (grant_hit),
    .cfg_write   (cfg_write),
    .cfg_read    (cfg_read),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .hold        (hold),
    .rdata       (cal_rdata),
    .cal_valid   (cal_valid),
    .cal_strip   (cal_strip),
    .cal_energy  (cal_energy)
  );

  // windows
  logic [47:0]  timestamp;
  logic         close_valid;
  logic [47:0]  close_stamp;
  logic         close_hits_lost;
  logic [24:0]  close_match_a;
  logic [4:0]   close_match_shift;
  logic [31:0]  front_hit;
  logic [639:0] front_energy;
  logic [31:0]  back_hit;
  logic [639:0] back_energy;

  time_counter u_time_counter (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .sync_q    (sync_q),
    .timestamp (timestamp)
  );

  window_collector u_collector (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .cal_valid         (cal_valid),
    .cal_strip         (cal_strip),
    .cal_energy        (cal_energy),
    .timestamp         (timestamp),
    .window_length     (window_length),
    .match_a           (match_a),
    .match_shift       (match_shift),
    .hit_lost          (|fifo_drop),
    .duplicate_hit     (duplicate_hit),
    .close_valid       (close_valid),
    .close_stamp       (close_stamp),
    .close_hits_lost   (close_hits_lost),
    .close_match_a     (close_match_a),
    .close_match_shift (close_match_shift),
    .front_hit         (front_hit),
    .front_energy      (front_energy),
    .back_hit          (back_hit),
    .back_energy       (back_energy)
  );

  // clusters
  logic         front_cluster_valid;
  logic [15:0]  front_present;
  logic [399:0] front_sum;
  logic [79:0]  front_strip;
  logic [319:0] front_upper;
  logic         front_bound_valid;
  logic [399:0] front_bound_sum;
  logic [7:0]   front_bound_present;
  logic [199:0] front_low;
  logic         back_cluster_valid;
  logic [15:0]  back_present;
  logic [399:0] back_sum;
  logic [79:0]  back_strip;
  logic [319:0] back_upper;
  logic [399:0] back_bound_sum;
  logic [7:0]   back_bound_present;
  logic [199:0] back_low;

  cluster_builder u_builder_front (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .strip_load      (close_valid),
    .strip_hit       (front_hit),
    .strip_energy    (front_energy),
    .match_a         (close_match_a),
    .match_shift     (close_match_shift),
    .cluster_valid   (front_cluster_valid),
    .cluster_present (front_present),
    .cluster_sum     (front_sum),
    .cluster_strip   (front_strip),
    .cluster_upper   (front_upper),
    .bound_valid     (front_bound_valid),
    .bound_sum_copy  (front_bound_sum),
    .bound_present   (front_bound_present),
    .bound_low       (front_low)
  );

  // the back side's valids are the front's, which the pairing takes
  cluster_builder u_builder_back (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .strip_load      (close_valid),
    .strip_hit       (back_hit),
    .strip_energy    (back_energy),
    .match_a         (close_match_a),
    .match_shift     (close_match_shift),
    .cluster_valid   (back_cluster_valid),
    .cluster_present (back_present),
    .cluster_sum     (back_sum),
    .cluster_strip   (back_strip),
    .cluster_upper   (back_upper),
    /* verilator lint_off PINCONNECTEMPTY */
    .bound_valid     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .bound_sum_copy  (back_bound_sum),
    .bound_present   (back_bound_present),
    .bound_low       (back_low)
  );

  // sorting
  logic                   front_sort_valid;
  logic [CLUSTERS*4-1:0]  front_index;
  logic [CLUSTERS*16-1:0] front_select;
  logic                   front_overflow;
  logic [CLUSTERS*4-1:0]  back_index;
  logic [CLUSTERS*16-1:0] back_select;
  logic                   back_overflow;

  cluster_sorter #(
    .CLUSTERS (CLUSTERS)
  ) u_sorter_front (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .cluster_valid   (front_cluster_valid),
    .cluster_present (front_present),
    .cluster_sum     (front_sum),
    .sort_valid      (front_sort_valid),
    .sorted_index    (front_index),
    .sorted_select   (front_select),
    .overflow        (front_overflow)
  );

  cluster_sorter #(
    .CLUSTERS (CLUSTERS)
  ) u_sorter_back (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .cluster_valid   (back_cluster_valid),
    .cluster_present (back_present),
    .cluster_sum     (back_sum),
    /* verilator lint_off PINCONNECTEMPTY */
    .sort_valid      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .sorted_index    (back_index),
    .sorted_select   (back_select),
    .overflow        (back_overflow)
  );

  // pairing
  logic                         matrix_valid;
  logic [CLUSTERS*CLUSTERS-1:0] compatible;
  logic                         pair_valid;
  logic [63:0]                  pair_word;
  logic [3:0]                   pair_index;
  logic                         record_done;
  logic [4:0]                   record_pairs;
  logic                         record_front_overflow;
  logic                         record_back_overflow;

  match_matrix #(
    .CLUSTERS (CLUSTERS)
  ) u_matrix (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .bound_valid         (front_bound_valid),
    .front_sum           (front_bound_sum),
    .front_bound_present (front_bound_present),
    .front_low           (front_low),
    .back_sum            (back_bound_sum),
    .back_bound_present  (back_bound_present),
    .back_low            (back_low),
    .sort_valid          (front_sort_valid),
    .front_select        (front_select),
    .back_select         (back_select),
    .matrix_valid        (matrix_valid),
    .compatible          (compatible)
  );

  pair_assigner #(
    .CLUSTERS (CLUSTERS)
  ) u_assigner (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .front_index           (front_index),
    .back_index            (back_index),
    .front_overflow        (front_overflow),
    .back_overflow         (back_overflow),
    .front_sum             (front_sum),
    .front_strip           (front_strip),
    .front_upper           (front_upper),
    .back_sum              (back_sum),
    .back_strip            (back_strip),
    .back_upper            (back_upper),
    .matrix_valid          (matrix_valid),
    .compatible            (compatible),
    .pair_valid            (pair_valid),
    .pair_word             (pair_word),
    .pair_index            (pair_index),
    .record_done           (record_done),
    .record_pairs          (record_pairs),
    .record_front_overflow (record_front_overflow),
    .record_back_overflow  (record_back_overflow)
  );

  // event buffer
  event_buffer #(
    .CLUSTERS (CLUSTERS)
  ) u_event_buffer (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .close_valid           (close_valid),
    .close_stamp           (close_stamp),
    .close_hits_lost       (close_hits_lost),
    .pair_valid            (pair_valid),
    .pair_word             (pair_word),
    .pair_index            (pair_index),
    .record_done           (record_done),
    .record_pairs          (record_pairs),
    .record_front_overflow (record_front_overflow),
    .record_back_overflow  (record_back_overflow),
    .event_data            (event_data),
    .event_valid           (event_valid),
    .event_ready           (event_ready),
    .window_accepted       (window_accepted),
    .window_dropped        (window_dropped)
  );

endmodule
