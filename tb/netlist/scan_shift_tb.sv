`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 20;
  localparam int MAX_CYCLES = 4096;
  localparam time PERIOD = 50ns;

  logic          core_clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic [19:0]   scan_in = '0;
  wire  [19:0]   scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];

  brander_sem dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .sample_data (112'd0),
    .sample_slot (4'd0),
    .time_sync   (1'b0),
    .event_data  (),
    .event_valid (),
    .event_ready (1'b0),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (1'b1),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (12'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (),
    .reg_rdata   (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // both clocks in phase, as the tester drives them in shift
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) cfg_clk = ~cfg_clk;

  int length [CHAINS];
  int invert [CHAINS];
  int cycles;
  int errors = 0;
  int first_bad [CHAINS];
  int mismatches [CHAINS];

  initial begin
    logic [31:0] state;
    int longest;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d: the chain lengths come from the layout trace", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        invert[chain] = 0;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + 64;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
    end

    // a different pseudo-random sequence on every chain
    state = 32'hACE1_2024;
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[cycle][chain] = state[0];
      end
    end

    // bit k goes in before rising edge k and leaves a chain of n flops before edge k + n
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_bad[chain] = -1;
      mismatches[chain] = 0;
    end
    @(negedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && scan_out[chain] !== (pattern[cycle - length[chain]][chain] ^ invert[chain][0])) begin
          mismatches[chain]++;
          if (first_bad[chain] < 0) begin
            first_bad[chain] = cycle;
          end
        end
      end
      scan_in = pattern[cycle];
      @(negedge core_clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        errors++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong from cycle %0d", chain, length[chain],
                 mismatches[chain], cycles - length[chain], first_bad[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d bits through", chain, length[chain], cycles - length[chain]);
      end
    end
    if (errors != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains broken", errors, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains shift %0d cycles with both clocks at %0d ns", CHAINS, cycles, PERIOD / 1ns);
    end
    $finish;
  end

endmodule
