`timescale 1ns/1ps

module reg_port_checker (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n,
  input  logic        enable,
  input  logic        reg_req,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output int          violations
);

  logic request_before = 1'b0;
  logic acknowledge_before = 1'b0;
  logic [31:0] read_data_before = '0;
  bit request_open = 1'b0;
  realtime edge_time = 0.0;

  initial violations = 0;

  function automatic void report(input string message);
    violations++;
    $display("[%0t] error: register port: %s", $time, message);
  endfunction

  always @(posedge cfg_clk) edge_time = $realtime;

  // acknowledge moves only at cfg_clk edges
  always @(reg_ack) begin
    if (enable && cfg_rst_n === 1'b1 && $realtime != edge_time)
      report($sformatf("reg_ack changed to %b between cfg_clk edges", reg_ack));
  end

  always @(posedge reg_ack) begin
    if (enable && core_rst_n !== 1'b1)
      report("reg_ack rose while core_rst_n was low");
  end

  // the port reset clears the acknowledge at once
  always @(negedge cfg_rst_n) begin
    request_open = 1'b0;
    request_before = 1'b0;
    acknowledge_before = 1'b0;
    #0.1;
    if (enable && reg_ack !== 1'b0)
      report("reg_ack did not fall at once when cfg_rst_n fell");
  end

  // four-phase rules, sampled between edges
  always @(negedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1) begin
      request_open = 1'b0;
      if (enable && reg_ack !== 1'b0)
        report("reg_ack is high during the port reset");
    end else if (enable) begin
      if ($isunknown(reg_ack))
        report("reg_ack is unknown");
      if (reg_req && !request_before)
        request_open = 1'b1;
      if (reg_ack === 1'b1 && !acknowledge_before) begin
        if (!request_open || !request_before)
          report("reg_ack rose without a request");
        request_open = 1'b0;
      end
      if (reg_ack === 1'b1 && acknowledge_before && reg_rdata !== read_data_before)
        report($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", read_data_before, reg_rdata));
      if (reg_ack === 1'b0 && acknowledge_before && request_before)
        report("reg_ack fell while reg_req was still high");
    end
    request_before = (cfg_rst_n === 1'b1) && (reg_req === 1'b1);
    acknowledge_before = (cfg_rst_n === 1'b1) && (reg_ack === 1'b1);
    read_data_before = reg_rdata;
  end

endmodule
