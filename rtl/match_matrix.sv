// The test runs on the builders' slots at e_c+5 and e_c+6, beside the sort,
// and is put into sorted order at e_c+7. compatible[CLUSTERS*k + m] pairs
// front position k with back position m and holds until the next window.
module match_matrix #(
  parameter int CLUSTERS = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         bound_valid,
  input  logic [399:0]                 front_sum,
  input  logic [7:0]                   front_bound_present,
  input  logic [199:0]                 front_low,
  input  logic [399:0]                 back_sum,
  input  logic [7:0]                   back_bound_present,
  input  logic [199:0]                 back_low,
  input  logic                         sort_valid,
  input  logic [CLUSTERS*16-1:0]       front_select,
  input  logic [CLUSTERS*16-1:0]       back_select,
  output logic                         matrix_valid,
  output logic [CLUSTERS*CLUSTERS-1:0] compatible
);

  logic [15:0][24:0] front_sum_slot;
  logic [15:0][24:0] back_sum_slot;
  logic [7:0][24:0]  front_low_half;
  logic [7:0][24:0]  back_low_half;
  logic [CLUSTERS-1:0][15:0] front_position;
  logic [CLUSTERS-1:0][15:0] back_position;

  logic              second_half_q;
  logic [7:0][15:0]  front_met;
  logic [7:0][15:0]  back_met;
  logic [15:0][15:0] front_met_rows;
  logic [15:0][15:0] back_met_rows;
  logic [15:0][15:0] test;
  logic [CLUSTERS-1:0][15:0] front_row;
  logic [CLUSTERS-1:0][CLUSTERS-1:0] sorted;

  logic [CLUSTERS-1:0][CLUSTERS-1:0] sorted_q;
  logic matrix_valid_q;

  logic [1:0] test_clk;
  logic       sorted_clk;

  assign front_sum_slot = front_sum;
  assign back_sum_slot  = back_sum;
  assign front_low_half = front_low;
  assign back_low_half  = back_low;
  assign front_position = front_select;
  assign back_position  = back_select;

  // The builders deliver the bounds of slots 0 to 7 for e_c+5 and of slots
  // 8 to 15 for e_c+6, and each half is tested against every sum of the
  // other side on the same comparators.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half_q <= 1'b0;
    end else begin
      second_half_q <= bound_valid;
    end
  end

  // |Ef - Eb| <= A + max(Ef >> S, Eb >> S) holds exactly when each sum is
  // at least the other cluster's lower bound. Each result is cleared where
  // the bounded slot holds no cluster, so the two results of a pair also
  // cover the presence of both clusters.
  always_comb begin
    for (int unit = 0; unit < 8; unit++) begin
      for (int slot = 0; slot < 16; slot++) begin
        front_met[unit][slot] = front_bound_present[unit] && front_low_half[unit] <= back_sum_slot[slot];
        back_met[unit][slot]  = back_bound_present[unit] && back_low_half[unit] <= front_sum_slot[slot];
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : test_half
    clock_gate u_test_gate (
      .clk         (clk),
      .enable      (half == 0 ? bound_valid : second_half_q),
      .test_enable (scan_en),
      .gated_clk   (test_clk[half])
    );

    logic [7:0][15:0] front_met_q;
    logic [7:0][15:0] back_met_q;

    always_ff @(posedge test_clk[half]) begin
      front_met_q <= front_met;
      back_met_q  <= back_met;
    end

    assign front_met_rows[8*half +: 8] = front_met_q;
    assign back_met_rows[8*half +: 8]  = back_met_q;
  end

  // both bounds met, then rows and columns into sorted order; each position
  // selects its slot by the sorters' one-hot form, exactly one bit of which is
  // set at every position, since the ranks are a permutation of 0 to 15
  always_comb begin
    for (int f = 0; f < 16; f++) begin
      for (int b = 0; b < 16; b++) begin
        test[f][b] = front_met_rows[f][b] && back_met_rows[b][f];
      end
    end
    for (int k = 0; k < CLUSTERS; k++) begin
      front_row[k] = '0;
      for (int f = 0; f < 16; f++) begin
        front_row[k] = front_row[k] | (test[f] & {16{front_position[k][f]}});
      end
    end
    for (int k = 0; k < CLUSTERS; k++) begin
      for (int m = 0; m < CLUSTERS; m++) begin
        sorted[k][m] = |(front_row[k] & back_position[m]);
      end
    end
  end

  clock_gate u_sorted_gate (
    .clk         (clk),
    .enable      (sort_valid),
    .test_enable (scan_en),
    .gated_clk   (sorted_clk)
  );

  always_ff @(posedge sorted_clk) begin
    sorted_q <= sorted;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matrix_valid_q <= 1'b0;
    end else begin
      matrix_valid_q <= sort_valid;
    end
  end

  assign matrix_valid = matrix_valid_q;
  assign compatible   = sorted_q;

endmodule
