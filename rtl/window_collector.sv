// close_* and the strip tables are loaded at the close edge e_c and hold
// until the next close; close_valid is high for the one cycle after e_c.
// Strip energies read zero where the strip has no hit.
module window_collector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cal_valid,
  input  logic [5:0]   cal_strip,
  input  logic [19:0]  cal_energy,
  input  logic [47:0]  timestamp,
  input  logic [9:0]   window_length,
  input  logic [24:0]  match_a,
  input  logic [4:0]   match_shift,
  input  logic         hit_lost,
  output logic         duplicate_hit,
  output logic         close_valid,
  output logic [47:0]  close_stamp,
  output logic         close_hits_lost,
  output logic [24:0]  close_match_a,
  output logic [4:0]   close_match_shift,
  output logic [31:0]  front_hit,
  output logic [639:0] front_energy,
  output logic [31:0]  back_hit,
  output logic [639:0] back_energy
);

  logic        open_q;
  logic [9:0]  remaining_q;
  logic        opened_q;
  logic [47:0] stamp_q;
  logic        lost_q;
  logic        duplicate_q;
  logic        close_valid_q;
  logic        close_now;
  logic        open_now;
  logic        hit_in_window;
  logic        duplicate_now;

  logic [63:0]       table_hit_q;
  logic [63:0][19:0] table_energy;
  logic [63:0]       capture_hit_q;
  logic [63:0][19:0] capture_energy_q;
  logic [47:0]       capture_stamp_q;
  logic              capture_lost_q;
  logic [24:0]       capture_match_a_q;
  logic [4:0]        capture_match_shift_q;

  logic stamp_clk;
  logic capture_clk;

  // window timing
  assign close_now     = open_q && (remaining_q == 10'd0);
  assign open_now      = cal_valid && (!open_q || close_now);
  assign hit_in_window = cal_valid && open_q && !close_now;
  assign duplicate_now = hit_in_window && table_hit_q[cal_strip];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q      <= 1'b0;
      remaining_q <= '0;
      opened_q    <= 1'b0;
    end else begin
      opened_q <= open_now;
      if (open_now) begin
        open_q      <= 1'b1;
        remaining_q <= window_length - 10'd1;
      end else if (close_now) begin
        open_q <= 1'b0;
      end else if (open_q) begin
        remaining_q <= remaining_q - 10'd1;
      end
    end
  end

  // The counter reads the stamp of an opening edge in the following cycle,
  // so the stamp is taken one edge after the window opens.
  clock_gate u_stamp_gate (
    .clk         (clk),
    .enable      (opened_q),
    .test_enable (scan_en),
    .gated_clk   (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    stamp_q <= timestamp;
  end

  // strip table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_hit_q <= '0;
    end else if (open_now) begin
      table_hit_q <= 64'd1 << cal_strip;
    end else if (hit_in_window) begin
      table_hit_q[cal_strip] <= 1'b1;
    end
  end

  // one gate for each entry in place of a multiplexer on every bit
  for (genvar strip = 0; strip < 64; strip++) begin : entry
    logic        entry_clk;
    logic [19:0] energy_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (cal_valid && cal_strip == strip && !duplicate_now),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      energy_q <= cal_energy;
    end

    assign table_energy[strip] = energy_q;
  end

  // lost hits since the last close
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_q      <= 1'b0;
      duplicate_q <= 1'b0;
    end else begin
      duplicate_q <= duplicate_now;
      if (close_now) begin
        lost_q <= 1'b0;
      end else begin
        lost_q <= lost_q || hit_lost || duplicate_now;
      end
    end
  end

  // capture at close
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid_q <= 1'b0;
    end else begin
      close_valid_q <= close_now;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (close_now),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_hit_q         <= table_hit_q;
    capture_stamp_q       <= stamp_q;
    capture_lost_q        <= lost_q || hit_lost;
    capture_match_a_q     <= match_a;
    capture_match_shift_q <= match_shift;
    for (int strip = 0; strip < 64; strip++) begin
      capture_energy_q[strip] <= table_hit_q[strip] ? table_energy[strip] : 20'd0;
    end
  end

  assign duplicate_hit     = duplicate_q;
  assign close_valid       = close_valid_q;
  assign close_stamp       = capture_stamp_q;
  assign close_hits_lost   = capture_lost_q;
  assign close_match_a     = capture_match_a_q;
  assign close_match_shift = capture_match_shift_q;
  assign front_hit         = capture_hit_q[31:0];
  assign back_hit          = capture_hit_q[63:32];
  assign front_energy      = capture_energy_q[31:0];
  assign back_energy       = capture_energy_q[63:32];

endmodule
