// sorted_index[4k+3:4k] is the slot of the cluster at position k, largest sum
// first; sorted_select[16k+j] is set when slot j is at position k, the same
// order one-hot for the match matrix; both loaded at e_c+6 and held until the
// next window
module cluster_sorter #(
  parameter int CLUSTERS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cluster_valid,
  input  logic [15:0]            cluster_present,
  input  logic [399:0]           cluster_sum,
  output logic                   sort_valid,
  output logic [CLUSTERS*4-1:0]  sorted_index,
  output logic [CLUSTERS*16-1:0] sorted_select,
  output logic                   overflow
);

  logic [15:0][24:0] sum;
  logic [15:0][25:0] key;
  logic [15:0][15:0] beats;
  logic [15:0][3:0]  rank;
  logic [CLUSTERS-1:0][3:0] index_next;
  logic [CLUSTERS-1:0][15:0] select_next;
  logic              overflow_next;

  logic [2:0]        valid_q;
  logic [15:0][15:0] beats_q;
  logic [15:0][3:0]  rank_q;
  logic [CLUSTERS-1:0][3:0] index_q;
  logic [CLUSTERS-1:0][15:0] select_q;
  logic              overflow_q;

  logic compare_clk;
  logic rank_clk;
  logic select_clk;

  assign sum = cluster_sum;

  // Empty slots sort below every cluster, and equal keys go to the lower
  // slot, so the ranks are always a permutation of 0 to 15.
  // Each compare is split in two halves, with the lower half choosing
  // between two results of the upper half. Synthesis had built the whole
  // compare as one carry chain through 26 bits, which missed the period
  // once placed.
  always_comb begin
    logic lower_ge;
    logic upper_ge;
    logic upper_gt;
    beats = '0;
    for (int i = 0; i < 16; i++) begin
      key[i] = {cluster_present[i], sum[i]};
    end
    for (int i = 0; i < 16; i++) begin
      for (int j = i + 1; j < 16; j++) begin
        lower_ge    = key[i][12:0] >= key[j][12:0];
        upper_ge    = key[i][25:13] >= key[j][25:13];
        upper_gt    = key[i][25:13] > key[j][25:13];
        beats[i][j] = lower_ge ? upper_ge : upper_gt;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], cluster_valid};
    end
  end

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (cluster_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    beats_q <= beats;
  end

  // rank = number of clusters that beat this one
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      rank[j] = '0;
      for (int i = 0; i < 16; i++) begin
        if (i < j) begin
          rank[j] = rank[j] + 4'(beats_q[i][j]);
        end else if (i > j) begin
          rank[j] = rank[j] + 4'(!beats_q[j][i]);
        end
      end
    end
  end

  clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (valid_q[0]),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    rank_q <= rank;
  end

  // position k takes the slot whose rank is k. The matrix selects by the
  // one-hot form, which spares its sorted-selection stage the decode of the
  // index: with the binary index that stage used 85.2% of the period at the
  // slow corner after routing (run 020), over the 85% limit.
  always_comb begin
    index_next    = '0;
    select_next   = '0;
    overflow_next = 1'b0;
    for (int k = 0; k < CLUSTERS; k++) begin
      for (int j = 0; j < 16; j++) begin
        select_next[k][j] = rank_q[j] == 4'(k);
        if (select_next[k][j]) begin
          index_next[k] = index_next[k] | 4'(j);
        end
      end
    end
    for (int j = 0; j < 16; j++) begin
      if (32'(rank_q[j]) >= CLUSTERS && cluster_present[j]) begin
        overflow_next = 1'b1;
      end
    end
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (valid_q[1]),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    index_q    <= index_next;
    select_q   <= select_next;
    overflow_q <= overflow_next;
  end

  assign sort_valid    = valid_q[2];
  assign sorted_index  = index_q;
  assign sorted_select = select_q;
  assign overflow      = overflow_q;

endmodule
