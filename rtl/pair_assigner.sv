// Front position k is decided at e_c+8+k and its pair word leaves at
// e_c+12+k. record_done comes with the word of the last slot, k = 15.
module pair_assigner #(
  parameter int CLUSTERS = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [CLUSTERS*4-1:0]        front_index,
  input  logic [CLUSTERS*4-1:0]        back_index,
  input  logic                         front_overflow,
  input  logic                         back_overflow,
  input  logic [399:0]                 front_sum,
  input  logic [79:0]                  front_strip,
  input  logic [319:0]                 front_upper,
  input  logic [399:0]                 back_sum,
  input  logic [79:0]                  back_strip,
  input  logic [319:0]                 back_upper,
  input  logic                         matrix_valid,
  input  logic [CLUSTERS*CLUSTERS-1:0] compatible,
  output logic                         pair_valid,
  output logic [63:0]                  pair_word,
  output logic [3:0]                   pair_index,
  output logic                         record_done,
  output logic [4:0]                   record_pairs,
  output logic                         record_front_overflow,
  output logic                         record_back_overflow
);

  localparam logic [24:0] ENERGY_MAX = 25'd1048575;

  // one side of a pair on its way through the divider
  typedef struct packed {
    logic [19:0] energy;
    logic [4:0]  strip;
    logic [25:0] remainder;
    logic [24:0] divisor;
    logic [5:0]  fraction;
  } side_t;

  typedef struct packed {
    logic       found;
    logic [3:0] number;
    logic       last;
    logic [4:0] pairs;
    logic       front_overflow;
    logic       back_overflow;
    logic       saturated;
    side_t      front;
    side_t      back;
  } pair_t;

  // window held for the sixteen slots
  logic [CLUSTERS-1:0][3:0] front_index_q;
  logic [CLUSTERS-1:0][3:0] back_index_q;
  logic [15:0][24:0] front_sum_q;
  logic [15:0][4:0]  front_strip_q;
  logic [15:0][19:0] front_upper_q;
  logic [15:0][24:0] back_sum_q;
  logic [15:0][4:0]  back_strip_q;
  logic [15:0][19:0] back_upper_q;
  logic front_overflow_q;
  logic back_overflow_q;

  // decision
  logic                running_q;
  logic [3:0]          slot_q;
  logic [CLUSTERS-1:0] used_q;
  logic [4:0]          count_q;
  logic                deciding;
  logic [3:0]          slot;
  logic [CLUSTERS-1:0] used;
  logic [4:0]          count;
  logic [CLUSTERS-1:0] row;
  logic [CLUSTERS-1:0] grant;
  logic [3:0]          back_position;
  logic                found;

  logic [4:0] slot_valid_q;
  logic       decide_found_q;
  logic [3:0] decide_front_q;
  logic [3:0] decide_back_q;
  logic [3:0] decide_number_q;
  logic [4:0] decide_pairs_q;

  // divider
  pair_t fetch;
  pair_t fetch_q;
  pair_t divide1;
  pair_t divide1_q;
  pair_t divide2;
  pair_t divide2_q;
  pair_t divide3;
  pair_t word_q;

  logic hold_clk;
  logic decide_clk;
  logic fetch_clk;
  logic divide1_clk;
  logic divide2_clk;
  logic word_clk;

  function automatic side_t fetch_side(input logic [24:0] sum, input logic [4:0] strip,
                                       input logic [19:0] upper);
    side_t side;
    side.energy    = (sum > ENERGY_MAX) ? 20'hFFFFF : sum[19:0];
    side.strip     = strip;
    side.remainder = 26'(upper);
    // a zero sum divides by one so that the fraction comes out as zero
    side.divisor   = (sum == 25'd0) ? 25'd1 : sum;
    side.fraction  = '0;
    return side;
  endfunction

  // Restoring division, two quotient bits a stage. The remainder starts at
  // the upper-strip energy, which never exceeds the sum, and upper == sum
  // gives all ones, which is the clamp to 63.
  function automatic side_t divide_side(input side_t side);
    side_t      next;
    logic [25:0] doubled;
    next = side;
    for (int step = 0; step < 2; step++) begin
      doubled       = {next.remainder[24:0], 1'b0};
      next.fraction = {next.fraction[4:0], doubled >= 26'(next.divisor)};
      if (doubled >= 26'(next.divisor)) begin
        next.remainder = doubled - 26'(next.divisor);
      end else begin
        next.remainder = doubled;
      end
    end
    return next;
  endfunction

  // hold
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (matrix_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    front_index_q    <= front_index;
    back_index_q     <= back_index;
    front_sum_q      <= front_sum;
    front_strip_q    <= front_strip;
    front_upper_q    <= front_upper;
    back_sum_q       <= back_sum;
    back_strip_q     <= back_strip;
    back_upper_q     <= back_upper;
    front_overflow_q <= front_overflow;
    back_overflow_q  <= back_overflow;
  end

  // decision: the first unused compatible back cluster in sorted order
  assign deciding = matrix_valid || running_q;
  assign slot     = matrix_valid ? 4'd0 : slot_q;
  assign used     = matrix_valid ? '0 : used_q;
  assign count    = matrix_valid ? 5'd0 : count_q;

  always_comb begin
    row           = '0;
    grant         = '0;
    back_position = '0;
    for (int k = 0; k < CLUSTERS; k++) begin
      if (slot == 4'(k)) begin
        row = compatible[CLUSTERS*k +: CLUSTERS] & ~used;
      end
    end
    for (int m = CLUSTERS - 1; m >= 0; m--) begin
      if (row[m]) begin
        grant         = '0;
        grant[m]      = 1'b1;
        back_position = 4'(m);
      end
    end
    found = |row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q     <= 1'b0;
      slot_q        <= '0;
      used_q        <= '0;
      count_q       <= '0;
      slot_valid_q  <= '0;
    end else begin
      slot_valid_q  <= {slot_valid_q[3:0], deciding};
      if (deciding) begin
        running_q <= (slot != 4'd15);
        slot_q    <= slot + 4'd1;
        used_q    <= used | grant;
        count_q   <= count + 5'(found);
      end
    end
  end

  clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (deciding),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_found_q  <= found;
    decide_front_q  <= slot;
    decide_back_q   <= back_position;
    decide_number_q <= count[3:0];
    decide_pairs_q  <= count + 5'(found);
  end

  // fetch
  always_comb begin
    logic [3:0] front_slot;
    logic [3:0] back_slot;
    front_slot           = front_index_q[decide_front_q];
    back_slot            = back_index_q[decide_back_q];
    fetch.found          = decide_found_q;
    fetch.number         = decide_number_q;
    fetch.last           = (decide_front_q == 4'd15);
    fetch.pairs          = decide_pairs_q;
    fetch.front_overflow = front_overflow_q;
    fetch.back_overflow  = back_overflow_q;
    fetch.saturated      = (front_sum_q[front_slot] > ENERGY_MAX) || (back_sum_q[back_slot] > ENERGY_MAX);
    fetch.front          = fetch_side(front_sum_q[front_slot], front_strip_q[front_slot], front_upper_q[front_slot]);
    fetch.back           = fetch_side(back_sum_q[back_slot], back_strip_q[back_slot], back_upper_q[back_slot]);
  end

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (slot_valid_q[0]),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_q <= fetch;
  end

  // divider stages
  always_comb begin
    divide1       = fetch_q;
    divide1.front = divide_side(fetch_q.front);
    divide1.back  = divide_side(fetch_q.back);
  end

  clock_gate u_divide1_gate (
    .clk         (clk),
    .enable      (slot_valid_q[1]),
    .test_enable (scan_en),
    .gated_clk   (divide1_clk)
  );

  always_ff @(posedge divide1_clk) begin
    divide1_q <= divide1;
  end

  always_comb begin
    divide2       = divide1_q;
    divide2.front = divide_side(divide1_q.front);
    divide2.back  = divide_side(divide1_q.back);
  end

  clock_gate u_divide2_gate (
    .clk         (clk),
    .enable      (slot_valid_q[2]),
    .test_enable (scan_en),
    .gated_clk   (divide2_clk)
  );

  always_ff @(posedge divide2_clk) begin
    divide2_q <= divide2;
  end

  always_comb begin
    divide3       = divide2_q;
    divide3.front = divide_side(divide2_q.front);
    divide3.back  = divide_side(divide2_q.back);
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (slot_valid_q[3]),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= divide3;
  end

  assign pair_valid            = slot_valid_q[4] && word_q.found;
  assign pair_index            = word_q.number;
  assign pair_word             = {1'b0, word_q.saturated, word_q.front.energy, word_q.back.energy,
                                  word_q.front.strip, word_q.back.strip,
                                  word_q.front.fraction, word_q.back.fraction};
  assign record_done           = slot_valid_q[4] && word_q.last;
  assign record_pairs          = word_q.pairs;
  assign record_front_overflow = word_q.front_overflow;
  assign record_back_overflow  = word_q.back_overflow;

endmodule
