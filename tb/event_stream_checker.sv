`timescale 1ns/1ps

module event_stream_checker (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        enable,
  input  logic        event_valid,
  input  logic        event_ready,
  input  logic [63:0] event_data,
  output int          violations
);

  logic valid_before = 1'b0;
  logic ready_before = 1'b0;
  logic [63:0] data_before = '0;

  initial violations = 0;

  function automatic void report(input string message);
    violations++;
    $display("[%0t] error: event stream: %s", $time, message);
  endfunction

  always @(negedge core_rst_n) begin
    valid_before = 1'b0;
    #0.1;
    if (enable && event_valid !== 1'b0)
      report("event_valid did not fall at once when core_rst_n fell");
  end

  // a word holds until it is taken
  always @(negedge core_clk) begin
    if (enable && core_rst_n !== 1'b1) begin
      if (event_valid !== 1'b0)
        report("event_valid is high during the core reset");
    end else if (enable) begin
      if ($isunknown(event_valid) || (event_valid === 1'b1 && $isunknown(event_data)))
        report("event_valid or event_data is unknown");
      if (valid_before && !ready_before && (event_valid !== 1'b1 || event_data !== data_before))
        report($sformatf("word %016h was withdrawn or changed before it was taken", data_before));
    end
    valid_before = (core_rst_n === 1'b1) && (event_valid === 1'b1);
    ready_before = (event_ready === 1'b1);
    data_before = event_data;
  end

endmodule
