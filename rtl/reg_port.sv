module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_cfg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        core_req,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE         = 2'b00,
    WAIT         = 2'b01,
    ACKNOWLEDGED = 2'b10
  } state_t;

  state_t      state_q;
  logic        ack_sync;
  logic        start;
  logic        finish;
  logic        release_ack;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;

  // acknowledge synchronizer
  // It is cleared by the core reset alone. A cfg reset leaves it running, so
  // the first access after that reset waits until the core has finished.
  sync_cell u_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_cfg_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // handshake
  assign start       = (state_q == IDLE) && reg_req && !ack_sync && core_rst_cfg_n;
  assign finish      = (state_q == WAIT) && ack_sync && core_rst_cfg_n;
  assign release_ack = (state_q == ACKNOWLEDGED) && !reg_req && !ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else if (start) begin
      state_q <= WAIT;
    end else if (finish) begin
      state_q <= ACKNOWLEDGED;
    end else if (release_ack) begin
      state_q <= IDLE;
    end
  end

  // both leave the domain, so they come straight from the state flops
  assign core_req = state_q[0];
  assign reg_ack  = state_q[1];

  // captured access
  // No reset here, so that neither reset can change what the core is using.
  // They load only while the core is idle.
  always_ff @(posedge clk) begin
    if (start) begin
      write_q <= reg_write;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  assign core_write = write_q;
  assign core_addr  = addr_q;
  assign core_wdata = wdata_q;

  // read data, held by the core while its acknowledge is up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (finish) begin
      rdata_q <= core_rdata;
    end
  end

  assign reg_rdata = rdata_q;

endmodule
