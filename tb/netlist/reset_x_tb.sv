`timescale 1ns/1ps

module reset_x_tb;

  localparam time CORE_PERIOD = 8ns;
  localparam time CFG_PERIOD = 50ns;
  localparam int RUN_CYCLES = 400;

  logic          core_clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic [111:0]  sample_data = '0;
  logic [3:0]    sample_slot = '0;
  logic          time_sync = 1'b0;
  logic          event_ready = 1'b1;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [11:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [19:0]   scan_in = '0;
  wire  [63:0]   event_data;
  wire           event_valid;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  wire  [19:0]   scan_out;

  brander_sem dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  // samples and slots keep flowing, every bit known
  always @(negedge core_clk) begin
    sample_slot <= sample_slot + 4'd1;
    for (int lane = 0; lane < 8; lane++) begin
      sample_data[14*lane +: 14] <= 14'd8192 + 14'($urandom_range(0, 63));
    end
  end

  bit   released = 1'b0;
  int   unknown_valid = 0;
  int   unknown_ack = 0;
  int   acknowledges = 0;
  logic last_ack = 1'b0;

  always @(negedge core_clk) begin
    if (released && $isunknown(event_valid)) begin
      if (unknown_valid == 0) begin
        $display("%0t: event_valid is %b", $time, event_valid);
      end
      unknown_valid++;
    end
  end

  always @(negedge cfg_clk) begin
    if (released) begin
      if ($isunknown(reg_ack)) begin
        if (unknown_ack == 0) begin
          $display("%0t: reg_ack is %b", $time, reg_ack);
        end
        unknown_ack++;
      end else if (reg_ack && !last_ack) begin
        acknowledges++;
      end
      last_ack = reg_ack;
    end
  end

  initial begin
    string name;

    $timeformat(-9, 1, " ns", 10);

    // an input named by +unknown= is left at X, to see the check fail
    if ($value$plusargs("unknown=%s", name)) begin
      case (name)
        "scan_mode": scan_mode = 1'bx;
        "scan_en": scan_en = 1'bx;
        "event_ready": event_ready = 1'bx;
        "time_sync": time_sync = 1'bx;
        "reg_req": reg_req = 1'bx;
        default: $fatal(1, "no input %s to leave unknown", name);
      endcase
      $display("input %s left unknown", name);
    end

    // both resets from time zero, the port's released first
    repeat (10) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    core_rst_n = 1'b1;
    released = 1'b1;

    // one read of ID through the register port, in the middle of the run
    repeat (RUN_CYCLES / 2) @(posedge core_clk);
    @(negedge cfg_clk);
    reg_addr = 12'h000;
    reg_req = name == "reg_req" ? 1'bx : 1'b1;
    for (int cycle = 0; cycle < 40 && reg_ack !== 1'b1 && !$isunknown(reg_ack); cycle++) begin
      @(negedge cfg_clk);
    end
    @(negedge cfg_clk);
    reg_req = name == "reg_req" ? 1'bx : 1'b0;
    repeat (RUN_CYCLES / 2) @(posedge core_clk);

    if (unknown_valid != 0 || unknown_ack != 0 || acknowledges != 1) begin
      $error("RESET X FAIL: event_valid unknown in %0d core cycles, reg_ack unknown in %0d cfg cycles, %0d acknowledges of 1",
             unknown_valid, unknown_ack, acknowledges);
    end else begin
      $display("RESET X PASS: event_valid and reg_ack known in every cycle of %0d after reset, and the read was acknowledged",
               RUN_CYCLES);
    end
    $finish;
  end

endmodule
