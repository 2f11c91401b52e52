module calibrator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        grant_valid,
  input  logic [2:0]  grant_lane,
  input  logic [21:0] grant_hit,
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        hold,
  output logic [31:0] rdata,
  output logic        cal_valid,
  output logic [5:0]  cal_strip,
  output logic [19:0] cal_energy
);

  localparam logic [11:0] ADDR_CAL_BANK = 12'h006;
  localparam logic [3:0]  RAM_BLOCK     = 4'h8;
  localparam logic [33:0] ROUND_HALF    = 34'd8192;
  localparam logic [21:0] ENERGY_MAX    = 22'd1048575;

  // register bus
  logic bank_select;
  logic ram_select;

  assign bank_select = cfg_addr == ADDR_CAL_BANK;
  assign ram_select  = cfg_addr[11:8] == RAM_BLOCK;

  logic bank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_q <= 1'b0;
    end else if (cfg_write && bank_select) begin
      bank_q <= cfg_wdata[0];
    end
  end

  // register port access to cal_ram
  // The access is held one cycle in port_*_q, and hold stops the arbiter
  // from granting at the edge that performs it.
  logic        port_valid_q;
  logic        port_write_q;
  logic        port_clk;
  logic [7:0]  port_addr_q;
  logic [31:0] port_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_write_q <= 1'b0;
    end else begin
      port_valid_q <= (cfg_write || cfg_read) && ram_select;
      port_write_q <= cfg_write;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      ((cfg_write || cfg_read) && ram_select),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_addr_q <= cfg_addr[7:0];
    port_data_q <= cfg_wdata;
  end

  assign hold = port_valid_q;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(grant_valid && port_valid_q))
        else $error("hit granted while the register port uses cal_ram");
    end
  end

  // memory
  logic        ram_enable;
  logic [7:0]  ram_addr;
  logic [31:0] ram_data;

  // The reset takes the enable low by a timed path at the edge at which it is
  // asserted. The clears that it starts reach the address and the grant only
  // later in that cycle, when the enable is already low.
  assign ram_enable = (grant_valid || port_valid_q) && rst_n;
  assign ram_addr   = port_valid_q ? port_addr_q
                                   : {bank_q, grant_lane, grant_hit[20:18], grant_hit[21]};

  cal_ram u_cal_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (port_valid_q && port_write_q),
    .addr       (ram_addr),
    .write_data (port_data_q),
    .read_data  (ram_data)
  );

  // read answers, three cycles after the strobe
  logic ram_read_second_q;
  logic ram_read_third_q;
  logic bank_read_first_q;
  logic bank_read_second_q;
  logic bank_read_third_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_read_second_q  <= 1'b0;
      ram_read_third_q   <= 1'b0;
      bank_read_first_q  <= 1'b0;
      bank_read_second_q <= 1'b0;
      bank_read_third_q  <= 1'b0;
    end else begin
      ram_read_second_q  <= port_valid_q && !port_write_q;
      ram_read_third_q   <= ram_read_second_q;
      bank_read_first_q  <= cfg_read && bank_select;
      bank_read_second_q <= bank_read_first_q;
      bank_read_third_q  <= bank_read_second_q;
    end
  end

  assign rdata = (ram_read_third_q ? ram_data : 32'd0)
               | {31'd0, bank_read_third_q && bank_q};

  // hit pipeline, one clock gate a stage
  // stage g: grant taken; g+1: gain and offset at the pin row; g+2 and g+3:
  // product; g+4: rounding and offset; g+5: clamp
  logic [5:1] valid_q;
  logic [5:1] stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q   <= '0;
      cal_valid <= 1'b0;
    end else begin
      valid_q   <= {valid_q[4:1], grant_valid};
      cal_valid <= valid_q[5];
    end
  end

  for (genvar stage = 1; stage <= 5; stage++) begin : stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage == 1 ? grant_valid : valid_q[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  logic [17:0]        amplitude_1_q;
  logic [17:0]        amplitude_2_q;
  logic [5:0]         strip_1_q;
  logic [5:0]         strip_2_q;
  logic [5:0]         strip_3_q;
  logic [5:0]         strip_4_q;
  logic [5:0]         strip_5_q;
  logic [24:0]        product_low_q;
  logic [24:0]        product_high_q;
  logic [15:0]        offset_3_q;
  logic [15:0]        offset_4_q;
  logic [19:0]        scaled_q;
  logic signed [21:0] energy_q;
  logic               output_clk;

  always_ff @(posedge stage_clk[1]) begin
    amplitude_1_q <= grant_hit[17:0];
    strip_1_q     <= {grant_lane, grant_hit[20:18]};
  end

  always_ff @(posedge stage_clk[2]) begin
    amplitude_2_q <= amplitude_1_q;
    strip_2_q     <= strip_1_q;
  end

  always_ff @(posedge stage_clk[3]) begin
    product_low_q  <= ram_data[31:16] * amplitude_2_q[8:0];
    product_high_q <= ram_data[31:16] * amplitude_2_q[17:9];
    offset_3_q     <= ram_data[15:0];
    strip_3_q      <= strip_2_q;
  end

  logic [33:0] product;

  assign product = {9'd0, product_low_q} + {product_high_q, 9'd0} + ROUND_HALF;

  always_ff @(posedge stage_clk[4]) begin
    scaled_q   <= product[33:14];
    offset_4_q <= offset_3_q;
    strip_4_q  <= strip_3_q;
  end

  always_ff @(posedge stage_clk[5]) begin
    energy_q   <= $signed({2'd0, scaled_q}) + $signed({{6{offset_4_q[15]}}, offset_4_q});
    strip_5_q  <= strip_4_q;
  end

  // The outputs are reset, so that no unknown leaves the unit. Their gate
  // also opens during reset, for a simulation that starts in reset.
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid_q[5] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_strip  <= '0;
      cal_energy <= '0;
    end else begin
      cal_strip <= strip_5_q;
      if (energy_q < 0) begin
        cal_energy <= '0;
      end else if (energy_q > $signed(ENERGY_MAX)) begin
        cal_energy <= '1;
      end else begin
        cal_energy <= energy_q[19:0];
      end
    end
  end

endmodule
