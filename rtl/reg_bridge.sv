module reg_bridge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_rst_n,
  input  logic         scan_en,
  input  logic         core_req,
  input  logic         core_write,
  input  logic [11:0]  core_addr,
  input  logic [31:0]  core_wdata,
  output logic         core_ack,
  output logic [31:0]  core_rdata,
  output logic         cfg_write,
  output logic         cfg_read,
  output logic [11:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [255:0] lane_rdata,
  input  logic [31:0]  cal_rdata,
  input  logic [7:0]   warmup,
  input  logic [7:0]   fifo_drop,
  input  logic         duplicate_hit,
  input  logic         window_accepted,
  input  logic         window_dropped,
  input  logic         slot_slip,
  output logic [9:0]   window_length,
  output logic [24:0]  match_a,
  output logic [4:0]   match_shift,
  output logic [13:0]  sat_code
);

  localparam logic [31:0] ID_VALUE        = 32'h4253_0002;
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h001;
  localparam logic [11:0] ADDR_WINDOW     = 12'h002;
  localparam logic [11:0] ADDR_MATCH_A    = 12'h003;
  localparam logic [11:0] ADDR_MATCH_S    = 12'h004;
  localparam logic [11:0] ADDR_SAT_CODE   = 12'h005;
  localparam logic [11:0] ADDR_COUNTERS   = 12'h010;
  localparam int          COUNTERS        = 5;
  localparam int          ANSWER_DELAY    = 3;
  localparam logic [9:0]  WINDOW_MIN      = 10'd16;

  logic                      req_sync;
  logic                      served_q;
  logic [ANSWER_DELAY+1:0]   stage_q;
  logic                      busy;
  logic                      start;
  logic                      done;
  logic                      cmd_write_q;
  logic [11:0]               cmd_addr_q;
  logic [31:0]               cmd_wdata_q;
  logic                      ack_q;
  logic [31:0]               rdata_q;
  logic [31:0]               local_rdata;
  logic [31:0]               answer;

  // request synchronizer
  sync_cell u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_req),
    .q     (req_sync)
  );

  // access sequence
  // A request counts once until it falls. After a core reset served_q is
  // clear, so a request still up is taken as a new access.
  assign busy  = |stage_q;
  assign start = req_sync && !served_q && !busy;
  assign done  = stage_q[ANSWER_DELAY+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served_q <= 1'b0;
      stage_q  <= '0;
    end else begin
      if (!req_sync) begin
        served_q <= 1'b0;
      end else if (start) begin
        served_q <= 1'b1;
      end
      stage_q <= {stage_q[ANSWER_DELAY:0], start};
    end
  end

  // command, taken from the held cfg_clk payload
  // The command and the register bus take the reset whose assertion follows
  // core_clk, so that a write to cal_ram already on the bus reaches it whole.
  always_ff @(posedge clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      cmd_write_q <= 1'b0;
      cmd_addr_q  <= '0;
      cmd_wdata_q <= '0;
    end else if (start) begin
      cmd_write_q <= core_write;
      cmd_addr_q  <= core_addr;
      cmd_wdata_q <= core_wdata;
    end
  end

  // register bus
  logic        cfg_write_q;
  logic        cfg_read_q;
  logic [11:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  always_ff @(posedge clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      cfg_write_q <= 1'b0;
      cfg_read_q  <= 1'b0;
      cfg_addr_q  <= '0;
      cfg_wdata_q <= '0;
    end else begin
      cfg_write_q <= stage_q[0] && cmd_write_q;
      cfg_read_q  <= stage_q[0] && !cmd_write_q;
      cfg_addr_q  <= cmd_addr_q;
      cfg_wdata_q <= cmd_wdata_q;
    end
  end

  assign cfg_write = cfg_write_q;
  assign cfg_read  = cfg_read_q;
  assign cfg_addr  = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;

  // configuration registers
  logic        config_select;
  logic        config_clk;
  logic        reset_seen_q;
  logic [9:0]  window_q;
  logic [24:0] match_a_q;
  logic [4:0]  match_shift_q;
  logic [13:0] sat_code_q;

  assign config_select = cfg_addr >= ADDR_WINDOW && cfg_addr <= ADDR_SAT_CODE;

  // The gate is also open in reset and for one cycle after it. A simulation
  // that starts in reset sees no falling edge on rst_n, so these flops take
  // their reset values only at a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end else begin
      reset_seen_q <= 1'b0;
    end
  end

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      ((cfg_write && config_select) || reset_seen_q),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q      <= 10'd64;
      match_a_q     <= '0;
      match_shift_q <= '0;
      sat_code_q    <= 14'h3FFF;
    end else if (cfg_write) begin
      case (cfg_addr)
        ADDR_WINDOW:   window_q      <= cfg_wdata[9:0] < WINDOW_MIN ? WINDOW_MIN : cfg_wdata[9:0];
        ADDR_MATCH_A:  match_a_q     <= cfg_wdata[24:0];
        ADDR_MATCH_S:  match_shift_q <= cfg_wdata[4:0];
        ADDR_SAT_CODE: sat_code_q    <= cfg_wdata[13:0];
        default:       ;
      endcase
    end
  end

  // SAT_CODE is compared in the lanes' fourth stage. Its write waits until
  // the samples taken at the write edge reach that stage, so it applies from
  // the same sample on as SCALE and THRESHOLD.
  localparam int SAT_DELAY = 3;

  logic [SAT_DELAY:1] sat_wait_q;
  logic               sat_clk;
  logic [13:0]        sat_applied_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_wait_q <= '0;
    end else begin
      sat_wait_q <= {sat_wait_q[SAT_DELAY-1:1], cfg_write && cfg_addr == ADDR_SAT_CODE};
    end
  end

  clock_gate u_sat_gate (
    .clk         (clk),
    .enable      (sat_wait_q[SAT_DELAY] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sat_clk)
  );

  always_ff @(posedge sat_clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_applied_q <= 14'h3FFF;
    end else begin
      sat_applied_q <= sat_code_q;
    end
  end

  assign window_length = window_q;
  assign match_a       = match_a_q;
  assign match_shift   = match_shift_q;
  assign sat_code      = sat_applied_q;

  // status counters
  // A write clears the counter, and an event at the same edge is not counted.
  logic [3:0]  increment [COUNTERS];
  logic [31:0] counter_q [COUNTERS];

  always_comb begin
    increment[0] = '0;
    for (int lane = 0; lane < 8; lane++) begin
      increment[0] = increment[0] + {3'b000, fifo_drop[lane]};
    end
    increment[1] = {3'b000, duplicate_hit};
    increment[2] = {3'b000, window_accepted};
    increment[3] = {3'b000, window_dropped};
    increment[4] = {3'b000, slot_slip};
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : counter
    logic [32:0] sum;

    assign sum = {1'b0, counter_q[index]} + {29'd0, increment[index]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter_q[index] <= '0;
      end else if (cfg_write && cfg_addr == ADDR_COUNTERS + 12'(index)) begin
        counter_q[index] <= '0;
      end else if (sum[32]) begin
        counter_q[index] <= '1;
      end else begin
        counter_q[index] <= sum[31:0];
      end
    end
  end

  // read answers
  always_comb begin
    case (cfg_addr)
      ADDR_ID:              local_rdata = ID_VALUE;
      ADDR_STATUS:          local_rdata = {24'd0, warmup};
      ADDR_WINDOW:          local_rdata = {22'd0, window_q};
      ADDR_MATCH_A:         local_rdata = {7'd0, match_a_q};
      ADDR_MATCH_S:         local_rdata = {27'd0, match_shift_q};
      ADDR_SAT_CODE:        local_rdata = {18'd0, sat_code_q};
      ADDR_COUNTERS:        local_rdata = counter_q[0];
      ADDR_COUNTERS + 12'd1: local_rdata = counter_q[1];
      ADDR_COUNTERS + 12'd2: local_rdata = counter_q[2];
      ADDR_COUNTERS + 12'd3: local_rdata = counter_q[3];
      ADDR_COUNTERS + 12'd4: local_rdata = counter_q[4];
      default:              local_rdata = '0;
    endcase
  end

  always_comb begin
    answer = local_rdata | cal_rdata;
    for (int lane = 0; lane < 8; lane++) begin
      answer = answer | lane_rdata[32*lane +: 32];
    end
  end

  // acknowledge and read data
  // The acknowledge rises only if the request stayed up since the access
  // began, so an access cut off by a cfg reset finishes without one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else begin
      if (!req_sync) begin
        ack_q <= 1'b0;
      end else if (done && served_q) begin
        ack_q <= 1'b1;
      end
      if (done) begin
        rdata_q <= cmd_write_q ? '0 : answer;
      end
    end
  end

  assign core_ack   = ack_q;
  assign core_rdata = rdata_q;

  // The port copies the read data at some edge while the acknowledge is up,
  // so no access may finish and reload it until the acknowledge has fallen.
  always_ff @(posedge clk) begin
    if (ack_q) begin
      assert (!done)
        else $error("register access finished under a raised acknowledge");
    end
  end

endmodule
