// Slot j holds the cluster that ends on strip 2j or 2j+1, so slots are in
// strip order. cluster_sum and bound_sum_copy load at e_c+3 and
// cluster_strip at e_c+1, and each holds until the next window.
// cluster_present and cluster_upper follow the strip table directly.
// bound_low[u] is max(0, sum - A - (sum >> S)) of slot u from e_c+4 and of
// slot u+8 from e_c+5, and bound_present[u] is that slot's cluster_present.
module cluster_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         strip_load,
  input  logic [31:0]  strip_hit,
  input  logic [639:0] strip_energy,
  input  logic [24:0]  match_a,
  input  logic [4:0]   match_shift,
  output logic         cluster_valid,
  output logic [15:0]  cluster_present,
  output logic [399:0] cluster_sum,
  output logic [79:0]  cluster_strip,
  output logic [319:0] cluster_upper,
  output logic         bound_valid,
  output logic [399:0] bound_sum_copy,
  output logic [7:0]   bound_present,
  output logic [199:0] bound_low
);

  logic [32:0]       hit;
  logic [31:0][19:0] energy;

  logic [15:0]       pass;
  logic [15:0][24:0] pair_sum;
  logic [15:0][4:0]  first_strip;
  logic [15:0][4:0]  run_strip;
  logic [15:0][24:0] scan0;
  logic [15:0]       link0;
  logic [15:0][24:0] scan2;
  logic [15:0]       link2;
  logic [15:0][24:0] sum_next;
  logic [7:0][24:0]  bound_operand;
  logic [7:0]        present_next;
  logic [7:0][24:0]  low_next;

  logic [2:0]        valid_q;
  logic [15:0][24:0] scan1_q;
  logic [15:0]       link1_q;
  logic [15:0][4:0]  strip_q;
  logic [15:0][24:0] scan3_q;
  logic [15:0]       link3_q;
  logic [15:0][24:0] sum_q;
  logic [15:0][24:0] sum_copy_q;
  logic              second_half_q;
  logic              second_half_copy_q [8];
  logic [7:0]        present_q;
  logic [7:0][24:0]  low_q;

  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic bound_clk;

  assign hit    = {1'b0, strip_hit};
  assign energy = strip_energy;

  // Each pair of strips m carries the run through its last hit strip. pass
  // joins that run to the pair below, and the segmented prefix sum over the
  // pairs then gives the whole run in the pair where it ends.
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      pass[m]            = (m > 0) && hit[2*m] && hit[2*m-1];
      pair_sum[m]        = 25'(energy[2*m]) + 25'(energy[2*m+1]);
      first_strip[m]     = hit[2*m] ? 5'(2*m) : 5'(2*m+1);
      cluster_present[m] = (hit[2*m+1] && !hit[2*m+2]) || (hit[2*m] && !hit[2*m+1]);
      if (hit[2*m+1]) begin
        cluster_upper[20*m +: 20] = hit[2*m] ? energy[2*m+1] : 20'd0;
      end else begin
        cluster_upper[20*m +: 20] = (m > 0 && hit[2*m-1]) ? energy[2*m] : 20'd0;
      end
    end
  end

  // lowest strip of each run, a prefix scan of multiplexers
  always_comb begin
    logic [15:0] link;
    logic [15:0] link_next;
    run_strip = first_strip;
    link      = pass;
    for (int level = 0; level < 4; level++) begin
      link_next = link;
      for (int m = 0; m < 16; m++) begin
        if (m[level]) begin
          if (link[m]) begin
            run_strip[m] = run_strip[((m >> level) << level) - 1];
          end
          link_next[m] = link[m] && link[((m >> level) << level) - 1];
        end
      end
      link = link_next;
    end
  end

  // scan level 0
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      if (m[0] && pass[m]) begin
        scan0[m] = pair_sum[m] + pair_sum[m-1];
      end else begin
        scan0[m] = pair_sum[m];
      end
      link0[m] = m[0] ? (pass[m] && pass[m-1]) : pass[m];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], strip_load};
    end
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (strip_load),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    scan1_q <= scan0;
    link1_q <= link0;
    strip_q <= run_strip;
  end

  // scan levels 1 and 2
  always_comb begin
    logic [15:0][24:0] scan;
    logic [15:0]       link;
    scan2 = scan1_q;
    link2 = link1_q;
    for (int level = 1; level < 3; level++) begin
      scan = scan2;
      link = link2;
      for (int m = 0; m < 16; m++) begin
        if (m[level]) begin
          if (link[m]) begin
            scan2[m] = scan[m] + scan[((m >> level) << level) - 1];
          end
          link2[m] = link[m] && link[((m >> level) << level) - 1];
        end
      end
    end
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid_q[0]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    scan3_q <= scan2;
    link3_q <= link2;
  end

  // scan level 3
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      if (m >= 8 && link3_q[m]) begin
        sum_next[m] = scan3_q[m] + scan3_q[7];
      end else begin
        sum_next[m] = scan3_q[m];
      end
    end
  end

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid_q[1]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  // the copy feeds the match matrix alone
  always_ff @(posedge stage3_clk) begin
    sum_q      <= sum_next;
    sum_copy_q <= sum_next;
  end

  // lower bounds for the match test
  // Eight units serve slots 0 to 7 at e_c+4 and slots 8 to 15 at e_c+5,
  // the two cycles in which the matrix tests them. Each unit has its own
  // copy of the half select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half_q <= 1'b0;
      for (int unit = 0; unit < 8; unit++) begin
        second_half_copy_q[unit] <= 1'b0;
      end
    end else begin
      second_half_q <= valid_q[2];
      for (int unit = 0; unit < 8; unit++) begin
        second_half_copy_q[unit] <= valid_q[2];
      end
    end
  end

  always_comb begin
    logic [25:0] difference;
    for (int unit = 0; unit < 8; unit++) begin
      bound_operand[unit] = second_half_copy_q[unit] ? sum_q[unit+8] : sum_q[unit];
      present_next[unit]  = second_half_copy_q[unit] ? cluster_present[unit+8] : cluster_present[unit];
      difference          = 26'(bound_operand[unit]) - 26'(match_a)
                          - 26'(bound_operand[unit] >> match_shift);
      low_next[unit]      = difference[25] ? 25'd0 : difference[24:0];
    end
  end

  clock_gate u_bound_gate (
    .clk         (clk),
    .enable      (valid_q[2] || second_half_q),
    .test_enable (scan_en),
    .gated_clk   (bound_clk)
  );

  always_ff @(posedge bound_clk) begin
    present_q <= present_next;
    low_q     <= low_next;
  end

  assign cluster_valid  = valid_q[2];
  assign cluster_sum    = sum_q;
  assign cluster_strip  = strip_q;
  assign bound_valid    = second_half_q;
  assign bound_sum_copy = sum_copy_q;
  assign bound_present  = present_q;
  assign bound_low      = low_q;

endmodule
