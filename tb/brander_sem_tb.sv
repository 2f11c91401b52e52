`timescale 1ns/1ps

module brander_sem_tb;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h001;
  localparam logic [11:0] WINDOW = 12'h002;
  localparam logic [11:0] MATCH_A = 12'h003;
  localparam logic [11:0] MATCH_S = 12'h004;
  localparam logic [11:0] SAT_CODE = 12'h005;
  localparam logic [11:0] CAL_BANK = 12'h006;
  localparam logic [11:0] FIFO_DROPS = 12'h010;
  localparam logic [11:0] DUPLICATE_HITS = 12'h011;
  localparam logic [11:0] WINDOWS = 12'h012;
  localparam logic [11:0] WINDOWS_DROPPED = 12'h013;
  localparam logic [11:0] SLOT_SLIPS = 12'h014;

  localparam logic [31:0] ID_VALUE = 32'h4253_0002;
  localparam logic [31:0] SHAPE_DEFAULT = 32'h0010_0810;
  localparam logic [31:0] THRESHOLD_DEFAULT = 32'h0003_FFFF;
  localparam logic [31:0] WINDOW_DEFAULT = 32'd64;
  localparam logic [31:0] SAT_CODE_DEFAULT = 32'h0000_3FFF;

  // record timing and event buffer
  localparam int LATENCY = 32;
  localparam int STREAM_DELAY = 4;
  localparam int RECORD_ROOM = 17;
  localparam int BUFFER_WORDS = 512;
  localparam int SETTLE_PERIODS = 80;
  localparam int STATUS_CHECK_PERIODS = 72;

  localparam int MAX_REGISTER_LINES = 4096;
  localparam int MAX_STIMULUS_LINES = 1 << 17;
  localparam int MAX_WORDS = 1 << 16;
  localparam int MAX_RECORDS = 1 << 15;
  localparam int MAX_ERRORS = 10;

  localparam real CFG_PERIOD_NS = 50.0;
  localparam real CFG_PHASE_NS = 3.1;
  localparam real CFG_DRIVE_NS = 5.0;
  localparam real READY_DRIVE_NS = 1.0;
  localparam int ACK_TIMEOUT_CYCLES = 200;
  localparam int DRAIN_TIMEOUT_CYCLES = 6000;

  typedef enum int {STREAM_NONE, STREAM_IN_ORDER, STREAM_COLLECT, STREAM_STORE} stream_mode_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [111:0] sample_data = '0;
  logic [3:0] sample_slot = '0;
  logic time_sync = 1'b0;
  logic event_ready = 1'b1;
  logic scan_mode = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [63:0] event_data;
  wire event_valid;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [19:0] scan_out;

  brander_sem dut (
    .core_clk,
    .core_rst_n,
    .sample_data,
    .sample_slot,
    .time_sync,
    .event_data,
    .event_valid,
    .event_ready,
    .cfg_clk,
    .cfg_rst_n,
    .reg_req,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_rdata,
    .scan_en(1'b0),
    .scan_mode,
    .scan_in(20'd0),
    .scan_out
  );

  // protocol checkers
  logic checkers_on = 1'b0;
  int port_violations;
  int stream_violations;

  reg_port_checker port_checker (
    .cfg_clk,
    .cfg_rst_n,
    .core_rst_n,
    .enable(checkers_on),
    .reg_req,
    .reg_ack,
    .reg_rdata,
    .violations(port_violations)
  );

  event_stream_checker stream_checker (
    .core_clk,
    .core_rst_n,
    .enable(checkers_on),
    .event_valid,
    .event_ready,
    .event_data,
    .violations(stream_violations)
  );

  // run settings
  string test_name = "";
  string case_name = "";
  int unsigned seed = 1;
  real core_period_ns = 8.0;
  real sample_delay_ns = 3.6;
  int errors = 0;
  realtime deadline_ns = 1.0e6;

  function automatic void finish_run();
    int total;
    total = errors + port_violations + stream_violations;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", total, test_name);
      $error("%0d errors in test %s", total, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] error: %s", $time, message);
    if (errors + port_violations + stream_violations >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic int unsigned next_random(input int unsigned state);
    int unsigned value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // register address helpers
  function automatic logic [11:0] shape_address(input int lane);
    return 12'h100 + 12'(32 * lane);
  endfunction

  function automatic logic [11:0] pole_zero_address(input int lane);
    return 12'h101 + 12'(32 * lane);
  endfunction

  function automatic logic [11:0] scale_address(input int lane);
    return 12'h102 + 12'(32 * lane);
  endfunction

  function automatic logic [11:0] threshold_address(input int lane, input int slot);
    return 12'h110 + 12'(32 * lane + slot);
  endfunction

  function automatic logic [11:0] cal_address(input int bank, input int channel);
    return 12'h800 + 12'(128 * bank + channel);
  endfunction

  function automatic logic [31:0] stored_window(input logic [31:0] data);
    return (data[9:0] < 10'd16) ? 32'd16 : {22'd0, data[9:0]};
  endfunction

  function automatic logic [31:0] stored_shape(input logic [31:0] data);
    int rise;
    int flat;
    rise = data[5:0];
    flat = data[12:8];
    if (rise == 0)
      rise = 1;
    if (rise > 32)
      rise = 32;
    if (flat > 32 - rise)
      flat = 32 - rise;
    return {10'd0, data[21:16], 3'd0, 5'(flat), 2'd0, 6'(rise)};
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.0;
    sample_delay_ns = (0.45 * core_period_ns < 3.6) ? 0.45 * core_period_ns : 3.6;
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(CFG_PHASE_NS);
        forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none
  end

  always @(port_violations or stream_violations)
    if (errors + port_violations + stream_violations >= MAX_ERRORS)
      finish_run();

  // watchdog
  initial begin
    forever begin
      #(10000.0);
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: test %s still running at %0t", test_name, $time));
        finish_run();
      end
    end
  end

  function automatic void arm_watchdog(input real budget_ns);
    deadline_ns = $realtime + budget_ns;
  endfunction

  // sample bus
  longint core_edge = 0;
  longint slot_origin = -1;
  longint sync_edge = -1;
  longint traffic_end_edge = -1;
  bit traffic_on = 1'b0;
  logic [13:0] channel_value [128];

  logic [43:0] stimulus_line [MAX_STIMULUS_LINES];
  int stimulus_count = 0;
  int stimulus_first_change = 0;
  int stimulus_next = 0;
  longint stimulus_end_period = 0;
  logic [13:0] baseline [128];

  realtime core_edge_time = 0.0;
  realtime cfg_rise_time = 0.0;

  always @(posedge core_clk) begin
    core_edge++;
    core_edge_time = $realtime;
  end

  always @(posedge cfg_clk) cfg_rise_time = $realtime;

  function automatic void apply_stimulus(input longint period);
    while (stimulus_next < stimulus_count && longint'(stimulus_line[stimulus_next][43:24]) <= period) begin
      channel_value[stimulus_line[stimulus_next][22:16]] = stimulus_line[stimulus_next][13:0];
      stimulus_next++;
    end
  endfunction

  // slots driven from slot_script_edge on in place of the count, which then goes on from the last of them
  int slot_script [$];
  longint slot_script_edge = -1;

  function automatic int slot_at(input longint edge_number);
    return int'((edge_number - slot_origin) % 16);
  endfunction

  function automatic void drive_sample_bus(input longint edge_number);
    int slot;
    slot = (slot_origin < 0 || edge_number < slot_origin) ? 0 : int'((edge_number - slot_origin) % 16);
    if (slot_script.size() > 0 && slot_script_edge >= 0 && edge_number >= slot_script_edge) begin
      slot = slot_script.pop_front();
      slot_origin = edge_number - slot;
    end
    time_sync = (sync_edge >= 0 && edge_number == sync_edge);
    if (traffic_on && sync_edge >= 0 && edge_number >= sync_edge && slot == 0)
      apply_stimulus((edge_number - sync_edge) / 16);
    sample_slot = 4'(slot);
    for (int lane = 0; lane < 8; lane++)
      sample_data[14 * lane +: 14] = channel_value[16 * lane + slot];
  endfunction

  // inputs change as a source 3.6 ns behind the edge would change them
  always @(posedge core_clk) begin
    #(sample_delay_ns);
    drive_sample_bus(core_edge + 1);
  end

  function automatic void hold_baseline();
    traffic_on = 1'b0;
    for (int channel = 0; channel < 128; channel++)
      channel_value[channel] = baseline[channel];
    stimulus_next = stimulus_first_change;
  endfunction

  task automatic start_traffic();
    longint first;
    hold_baseline();
    first = core_edge + 4;
    while ((first - slot_origin) % 16 != 0)
      first++;
    sync_edge = first;
    traffic_end_edge = first + 16 * (stimulus_end_period + 1);
    traffic_on = 1'b1;
  endtask

  task automatic wait_until_edge(input longint target);
    while (core_edge < target)
      @(posedge core_clk);
  endtask

  task automatic wait_core_cycles(input longint count);
    wait_until_edge(core_edge + count);
  endtask

  task automatic wait_periods(input int periods);
    wait_core_cycles(16 * longint'(periods));
  endtask

  // event stream sink
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 75;
  int unsigned ready_random = 32'h1234_5678;
  longint last_ready_low_edge = -1;

  always @(posedge core_clk) begin
    #(READY_DRIVE_NS);
    case (ready_mode)
      READY_HIGH: event_ready = 1'b1;
      READY_LOW: event_ready = 1'b0;
      default: begin
        ready_random = next_random(ready_random);
        event_ready = (ready_random % 100) < ready_percent;
      end
    endcase
  end

  stream_mode_t stream_mode = STREAM_NONE;
  logic [63:0] received_word [MAX_WORDS];
  longint received_edge [MAX_WORDS];
  int received_count = 0;
  longint previous_transfer_edge = -1;

  logic [63:0] expected_word [MAX_WORDS];
  int expected_count = 0;
  int expected_records = 0;
  int expected_record_start [MAX_RECORDS];
  int dropped_flags = 0;
  int lost_flags = 0;

  int window_length = 64;
  int latency_count = 0;
  int latency_min = 0;
  int latency_max = 0;
  longint closes [$];

  function automatic void measure_latency(input logic [63:0] header, input longint edge_number);
    longint stamp;
    longint commit;
    int latency;
    stamp = longint'(header[47:0]);
    commit = sync_edge + stamp + window_length + LATENCY;
    if (previous_transfer_edge >= commit || last_ready_low_edge >= commit)
      return;
    latency = int'(edge_number - (sync_edge + stamp) - window_length - STREAM_DELAY);
    if (latency_count == 0) begin
      latency_min = latency;
      latency_max = latency;
    end
    if (latency != LATENCY)
      fail($sformatf("window with time stamp %0d: latency %0d cycles, the interface gives %0d", stamp, latency, LATENCY));
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    latency_count++;
  endfunction

  function automatic void take_word(input logic [63:0] word, input longint edge_number);
    if (received_count >= MAX_WORDS) begin
      fail("more words than the bench can hold");
      return;
    end
    received_word[received_count] = word;
    received_edge[received_count] = edge_number;
    case (stream_mode)
      STREAM_IN_ORDER: begin
        if (received_count >= expected_count)
          fail($sformatf("extra word %0d: %016h after the last expected word", received_count, word));
        else if (word !== expected_word[received_count])
          fail($sformatf("mismatch at word %0d: expected %016h, received %016h", received_count, expected_word[received_count], word));
        if (word[63]) begin
          measure_latency(word, edge_number);
          closes.push_back(longint'(word[47:0]) + window_length);
        end
      end
      STREAM_COLLECT: begin
        if (word[63])
          measure_latency(word, edge_number);
      end
      STREAM_STORE: ;
      default: fail($sformatf("unexpected word %016h while no record may leave", word));
    endcase
    previous_transfer_edge = edge_number;
    received_count++;
  endfunction

  always @(negedge core_clk) begin
    if (event_ready !== 1'b1)
      last_ready_low_edge = core_edge + 1;
    if (checkers_on && core_rst_n === 1'b1 && event_valid === 1'b1 && event_ready === 1'b1)
      take_word(event_data, core_edge + 1);
  end

  function automatic void restart_stream(input stream_mode_t mode);
    stream_mode = mode;
    received_count = 0;
    previous_transfer_edge = -1;
    last_ready_low_edge = -1;
  endfunction

  // register port master
  realtime ack_rise_time = 0.0;
  realtime core_reset_fall_time = 0.0;
  int cfg_reset_count = 0;

  always @(posedge reg_ack) ack_rise_time = $realtime;
  always @(negedge cfg_rst_n) cfg_reset_count++;

  task automatic align_to_cfg_clk();
    @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
  endtask

  task automatic wait_acknowledge(input bit level, input int resets_before, output bit completed);
    int cycles;
    completed = 1'b0;
    cycles = 0;
    while (cfg_reset_count == resets_before && reg_ack !== level) begin
      @(posedge cfg_clk or negedge cfg_rst_n);
      if (cfg_reset_count != resets_before || cfg_rst_n !== 1'b1)
        break;
      #(CFG_DRIVE_NS);
      if (++cycles > ACK_TIMEOUT_CYCLES) begin
        fail($sformatf("time-out: reg_ack stayed %b for %0d cfg_clk cycles (address %03h)", !level, cycles, reg_addr));
        return;
      end
    end
    completed = (cfg_reset_count == resets_before) && (cfg_rst_n === 1'b1);
  endtask

  // a port reset aborts an access, and hold leaves reg_req high after the acknowledge
  bit command_pending = 1'b0;
  bit command_write = 1'b0;
  logic [11:0] command_address = '0;
  logic [31:0] command_data = '0;
  bit command_immediate = 1'b0;
  bit command_hold = 1'b0;
  logic [31:0] command_read_data = '0;
  bit command_completed = 1'b0;

  // one process performs every access, so that the access code is built once
  initial begin
    int resets_before;
    forever begin
      wait (command_pending);
      command_read_data = '0;
      command_completed = 1'b0;
      if (!command_immediate)
        align_to_cfg_clk();
      if (cfg_rst_n !== 1'b1)
        wait (cfg_rst_n === 1'b1);
      resets_before = cfg_reset_count;
      reg_write = command_write;
      reg_addr = command_address;
      reg_wdata = command_data;
      reg_req = 1'b1;
      wait_acknowledge(1'b1, resets_before, command_completed);
      if (!command_completed) begin
        reg_req = 1'b0;
        // the lines are free once reg_req is low, and a changed address and data show a port that takes them anyway
        reg_addr = reg_addr ^ 12'h007;
        reg_wdata = ~reg_wdata;
        if (cfg_rst_n !== 1'b1)
          wait (cfg_rst_n === 1'b1);
      end else begin
        command_read_data = reg_rdata;
        if (!command_hold) begin
          reg_req = 1'b0;
          wait_acknowledge(1'b0, resets_before, command_completed);
          if (!command_completed && cfg_rst_n !== 1'b1)
            wait (cfg_rst_n === 1'b1);
        end
      end
      command_pending = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit immediate, input bit hold,
                            output logic [31:0] read_data, output bit completed);
    command_write = write;
    command_address = address;
    command_data = data;
    command_immediate = immediate;
    command_hold = hold;
    command_pending = 1'b1;
    wait (!command_pending);
    read_data = command_read_data;
    completed = command_completed;
  endtask

  task automatic release_request();
    bit completed;
    align_to_cfg_clk();
    reg_req = 1'b0;
    wait_acknowledge(1'b0, cfg_reset_count, completed);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_access(1'b1, address, data, 1'b0, 1'b0, unused, completed);
    if (!completed)
      fail($sformatf("write of %08h to %03h was not completed", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, '0, 1'b0, 1'b0, data, completed);
    if (!completed)
      fail($sformatf("read of %03h was not completed", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    check_register(address, data, expected, what);
  endtask

  function automatic void check_register(input logic [11:0] address, input logic [31:0] data, input logic [31:0] expected,
                                         input string what);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endfunction

  // resets
  task automatic pulse_core_reset(input real width_ns);
    core_rst_n = 1'b0;
    core_reset_fall_time = $realtime;
    #(width_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input real width_ns);
    cfg_rst_n = 1'b0;
    #(width_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    #(100.0);
    checkers_on = 1'b1;
    #(150.0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    slot_origin = core_edge + 1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    wait_core_cycles(4);
  endtask

  // test vectors
  logic [43:0] register_line [MAX_REGISTER_LINES];
  int register_count = 0;

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    bit seen [128];
    int pairs;
    folder = {"tests/cases/", name, "/"};
    if (!readable({folder, "registers.hex"}) || !readable({folder, "stimulus.hex"}) || !readable({folder, "expected.hex"})) begin
      fail($sformatf("case %s: %s needs registers.hex, stimulus.hex and expected.hex", name, folder));
      finish_run();
    end

    for (int index = 0; index < MAX_REGISTER_LINES; index++)
      register_line[index] = '0;
    for (int index = 0; index < MAX_STIMULUS_LINES; index++)
      stimulus_line[index] = '0;
    for (int index = 0; index < MAX_WORDS; index++)
      expected_word[index] = '0;
    $readmemh({folder, "registers.hex"}, register_line);
    $readmemh({folder, "stimulus.hex"}, stimulus_line);
    $readmemh({folder, "expected.hex"}, expected_word);

    // register writes
    register_count = -1;
    for (int index = 0; index < MAX_REGISTER_LINES; index++)
      if (register_line[index] === '1) begin
        register_count = index;
        break;
      end
    if (register_count < 0)
      fail($sformatf("case %s: registers.hex has no terminator", name));
    window_length = WINDOW_DEFAULT;
    for (int index = 0; index < register_count; index++)
      if (register_line[index][43:32] == WINDOW)
        window_length = stored_window(register_line[index][31:0]);

    // stimulus
    stimulus_count = -1;
    for (int index = 0; index < MAX_STIMULUS_LINES; index++)
      if (stimulus_line[index] === '1) begin
        stimulus_count = index;
        break;
      end
    if (stimulus_count < 129)
      fail($sformatf("case %s: stimulus.hex has no terminator or fewer than 129 lines", name));
    for (int channel = 0; channel < 128; channel++)
      seen[channel] = 1'b0;
    for (int index = 0; index < 128 && index < stimulus_count; index++) begin
      if (stimulus_line[index][43:24] != 0 || seen[stimulus_line[index][22:16]])
        fail($sformatf("case %s: stimulus line %0d is not a period-0 line of a new channel", name, index));
      seen[stimulus_line[index][22:16]] = 1'b1;
      baseline[stimulus_line[index][22:16]] = stimulus_line[index][13:0];
    end
    for (int index = 0; index < stimulus_count; index++)
      if (stimulus_line[index][23] || stimulus_line[index][15:14] != 0
          || (index > 0 && stimulus_line[index][43:24] < stimulus_line[index - 1][43:24])) begin
        fail($sformatf("case %s: stimulus line %0d (%011h) is malformed or out of order", name, index, stimulus_line[index]));
        break;
      end
    stimulus_first_change = 128;
    while (stimulus_first_change < stimulus_count && stimulus_line[stimulus_first_change][43:24] == 0)
      stimulus_first_change++;
    if (stimulus_count > 0) begin
      stimulus_end_period = longint'(stimulus_line[stimulus_count - 1][43:24]);
      if (stimulus_line[stimulus_count - 1][22:16] != 7'h7F)
        fail($sformatf("case %s: the last stimulus line is not on channel 7F", name));
    end

    // expected records
    expected_count = -1;
    for (int index = 0; index < MAX_WORDS; index++)
      if (expected_word[index] === '1) begin
        expected_count = index;
        break;
      end
    if (expected_count < 0)
      fail($sformatf("case %s: expected.hex has no terminator", name));
    expected_records = 0;
    dropped_flags = 0;
    lost_flags = 0;
    for (int index = 0; index < expected_count; index += 1 + pairs) begin
      pairs = expected_word[index][62:58];
      if (!expected_word[index][63] || index + pairs >= expected_count || expected_records >= MAX_RECORDS) begin
        fail($sformatf("case %s: expected word %0d is not the header of a whole record", name, index));
        break;
      end
      for (int pair = 1; pair <= pairs; pair++)
        if (expected_word[index + pair][63])
          fail($sformatf("case %s: expected word %0d should be a pair word", name, index + pair));
      expected_record_start[expected_records] = index;
      expected_records++;
      dropped_flags += expected_word[index][54];
      lost_flags += expected_word[index][55];
    end

    hold_baseline();
    arm_watchdog(3000.0 * register_count + core_period_ns * (16.0 * (stimulus_end_period + SETTLE_PERIODS) + 20000.0));
    $display("case %s: %0d register writes, %0d stimulus lines over %0d periods, %0d records in %0d words, W = %0d",
             name, register_count, stimulus_count, stimulus_end_period, expected_records, expected_count, window_length);
  endtask

  // each write is raised in the cfg_clk cycle in which the acknowledge of the one before fell
  task automatic write_in_turn(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_access(1'b1, address, data, 1'b1, 1'b0, unused, completed);
    if (!completed)
      fail($sformatf("write of %08h to %03h was not completed", data, address));
  endtask

  task automatic configure_case();
    align_to_cfg_clk();
    for (int index = 0; index < register_count; index++)
      write_in_turn(register_line[index][43:32], register_line[index][31:0]);
  endtask

  // every lane has left its warm-up before period 0
  task automatic settle_after_configuration();
    longint configured;
    configured = core_edge;
    wait_periods(STATUS_CHECK_PERIODS);
    expect_register(STATUS, 32'h0, "warm-up over before traffic");
    wait_until_edge(configured + 16 * SETTLE_PERIODS);
  endtask

  task automatic wait_for_words(input int count);
    longint limit;
    wait_until_edge(traffic_end_edge);
    limit = core_edge + DRAIN_TIMEOUT_CYCLES;
    while (received_count < count && core_edge < limit)
      @(posedge core_clk);
  endtask

  task automatic check_all_received();
    if (received_count < expected_count)
      fail($sformatf("missing words: %0d of %0d received, word %0d (%016h) never left",
                     received_count, expected_count, received_count, expected_word[received_count]));
  endtask

  task automatic check_status_counters(input int accepted_windows, input int dropped_windows, input bit exact_drops);
    logic [31:0] accepted;
    logic [31:0] dropped;
    logic [31:0] fifo_drops;
    logic [31:0] duplicates;
    logic [31:0] slips;
    read_register(WINDOWS, accepted);
    read_register(WINDOWS_DROPPED, dropped);
    read_register(FIFO_DROPS, fifo_drops);
    read_register(DUPLICATE_HITS, duplicates);
    read_register(SLOT_SLIPS, slips);
    if (accepted != accepted_windows)
      fail($sformatf("WINDOWS reads %0d against %0d accepted windows", accepted, accepted_windows));
    if (exact_drops ? dropped != dropped_windows : dropped < dropped_windows)
      fail($sformatf("WINDOWS_DROPPED reads %0d against %0d dropped windows", dropped, dropped_windows));
    if (fifo_drops + duplicates < lost_flags)
      fail($sformatf("FIFO_DROPS %0d and DUPLICATE_HITS %0d, but %0d headers flag lost hits", fifo_drops, duplicates, lost_flags));
    if (slips != 0)
      fail($sformatf("SLOT_SLIPS reads %0d, but sample_slot counted without a break", slips));
    $display("counters: %0d windows, %0d dropped, %0d FIFO drops, %0d duplicate hits, %0d slot slips",
             accepted, dropped, fifo_drops, duplicates, slips);
    write_register(FIFO_DROPS, 32'hFFFF_FFFF);
    write_register(DUPLICATE_HITS, 32'hFFFF_FFFF);
    write_register(WINDOWS, 32'hFFFF_FFFF);
    write_register(WINDOWS_DROPPED, 32'hFFFF_FFFF);
    write_register(SLOT_SLIPS, 32'hFFFF_FFFF);
    expect_register(FIFO_DROPS, 32'h0, "FIFO_DROPS after a write");
    expect_register(DUPLICATE_HITS, 32'h0, "DUPLICATE_HITS after a write");
    expect_register(WINDOWS, 32'h0, "WINDOWS after a write");
    expect_register(WINDOWS_DROPPED, 32'h0, "WINDOWS_DROPPED after a write");
    expect_register(SLOT_SLIPS, 32'h0, "SLOT_SLIPS after a write");
  endtask

  function automatic void report_latency();
    if (latency_count == 0) begin
      fail("no window found the stream idle, so the latency was not measured");
      return;
    end
    $display("latency measured on %0d windows: %0d to %0d cycles", latency_count, latency_min, latency_max);
    $display("FIGURE window_latency_cycles %0d", latency_max);
  endfunction

  function automatic void report_interval();
    real interval;
    if (closes.size() < 2) begin
      fail("fewer than two windows, so the interval was not measured");
      return;
    end
    interval = real'(closes[closes.size() - 1] - closes[0]) / real'(closes.size() - 1);
    $display("interval measured over %0d windows: %0.2f cycles", closes.size(), interval);
    $display("FIGURE window_interval_cycles %0.1f", interval);
  endfunction

  // configure, settle and run the loaded case, comparing every word
  task automatic run_loaded_case();
    configure_case();
    settle_after_configuration();
    restart_stream(STREAM_IN_ORDER);
    start_traffic();
    wait_for_words(expected_count);
    wait_core_cycles(200);
    check_all_received();
    check_status_counters(expected_records, dropped_flags, 1'b0);
  endtask

  task automatic run_vector_case(input string name, input bit measure_interval);
    load_case(name);
    run_loaded_case();
    report_latency();
    if (measure_interval)
      report_interval();
  endtask

  // held write timing
  // The port takes a request at the first cfg_clk edge that sees reg_req, so a
  // write cannot be performed before that edge, and a flat-top sample taken
  // ahead of it must keep the old SCALE. The pulses are driven here, outside
  // any case, on the strip in slots 12 and 13 of every lane.
  localparam int HIT_TO_WINDOW = 27;
  localparam int TIMING_SLOT = 12;
  localparam int TIMING_DECAY = 3;

  // waits until just after the edge, so that the edge count is settled
  task automatic wait_past_edge(input longint target);
    while (core_edge < target) begin
      @(posedge core_clk);
      #(0.5);
    end
  endtask

  function automatic realtime edge_time(input longint edge_number);
    return core_edge_time + core_period_ns * real'(edge_number - core_edge);
  endfunction

  function automatic realtime next_cfg_rise(input realtime after);
    return cfg_rise_time + CFG_PERIOD_NS * ($floor((after - cfg_rise_time) / CFG_PERIOD_NS) + 1.0);
  endfunction

  // one pulse on each lane, starting at a period's first edge
  task automatic drive_strip_pulses(input longint start_edge);
    longint numerator [16];
    longint denominator;
    int channel;
    bit active;
    foreach (numerator[index])
      numerator[index] = (index % 2 == 0) ? 300 + 40 * (index / 2) : (300 + 40 * (index / 2)) / 8;
    denominator = 1;
    wait_past_edge(start_edge - 1);
    do begin
      active = 1'b0;
      foreach (numerator[index]) begin
        channel = 16 * (index / 2) + TIMING_SLOT + index % 2;
        if (numerator[index] >= denominator) begin
          channel_value[channel] = baseline[channel] + 14'(numerator[index] / denominator);
          numerator[index] *= TIMING_DECAY;
          active = 1'b1;
        end else begin
          channel_value[channel] = baseline[channel];
        end
      end
      denominator *= TIMING_DECAY + 1;
      wait_past_edge(core_edge + 16);
    end while (active);
  endtask

  // the first period start from which the flat-top sample falls between lowest_ns and
  // highest_ns ahead of a cfg_clk edge
  function automatic longint timed_start(input longint earliest, input longint flat_top_offset,
                                         input real lowest_ns, input real highest_ns);
    longint start;
    realtime ahead;
    start = earliest;
    while ((start - slot_origin) % 16 != 0)
      start++;
    for (int tries = 0; tries < 64; tries++) begin
      ahead = next_cfg_rise(edge_time(start + flat_top_offset)) - edge_time(start + flat_top_offset);
      if (ahead >= lowest_ns && ahead <= highest_ns)
        return start;
      start += 16;
    end
    fail($sformatf("no period start puts the flat-top sample %0.0f to %0.0f ns ahead of a cfg_clk edge", lowest_ns, highest_ns));
    return start;
  endfunction

  // drives the pulses, with a SCALE write to one lane (none for a negative lane) that the port
  // takes at the first cfg_clk edge after the flat-top sample, and returns the record
  task automatic timed_scale_trial(input longint start_edge, input longint flat_top_offset, input int lane,
                                   input logic [31:0] scale_value, output logic [63:0] record [$]);
    realtime request_time;
    int first_word;
    int pairs;
    logic [31:0] unused;
    bit completed;
    first_word = received_count;
    fork
      drive_strip_pulses(start_edge);
      if (lane >= 0) begin
        wait_past_edge(start_edge + flat_top_offset - 8);
        request_time = next_cfg_rise(edge_time(start_edge + flat_top_offset)) - CFG_PERIOD_NS + CFG_DRIVE_NS;
        #(request_time - $realtime);
        reg_access(1'b1, scale_address(lane), scale_value, 1'b1, 1'b0, unused, completed);
        if (!completed)
          fail($sformatf("timed SCALE write to lane %0d was not acknowledged", lane));
      end
    join
    wait_periods(12);
    record.delete();
    pairs = (received_count > first_word) ? int'(received_word[first_word][62:58]) : 0;
    for (int cycle = 0; cycle < 400 && received_count < first_word + 1 + pairs; cycle++)
      @(posedge core_clk);
    for (int word = first_word; word < received_count; word++)
      record.push_back(received_word[word]);
    if (record.size() != 5 || !record[0][63] || record[0][62:58] != 5'd4)
      fail($sformatf("timed SCALE trial from edge %0d: %0d words instead of a record of 4 pairs", start_edge, record.size()));
  endtask

  function automatic bit same_pairs(input logic [63:0] first [$], input logic [63:0] second [$]);
    if (first.size() != second.size())
      return 1'b0;
    for (int word = 1; word < first.size(); word++)
      if (first[word] !== second[word])
        return 1'b0;
    return first.size() > 0 && first[0][62:54] === second[0][62:54];
  endfunction

  task automatic check_scale_timing();
    logic [31:0] scale_old [8];
    logic [63:0] reference [$];
    logic [63:0] record [$];
    longint flat_top;
    longint flat_top_offset;
    longint start;
    real ahead [2][2];
    hold_baseline();
    for (int lane = 0; lane < 8; lane++)
      read_register(scale_address(lane), scale_old[lane]);
    write_register(MATCH_A, 32'h01FF_FFFF);
    restart_stream(STREAM_COLLECT);

    // the reference record, and from its time stamp the low-gain flat-top sample of the first hit
    start = timed_start(core_edge + 32, 0, 0.0, CFG_PERIOD_NS);
    timed_scale_trial(start, 0, -1, 32'h0, reference);
    if (reference.size() == 0)
      return;
    flat_top = sync_edge + longint'(reference[0][47:0]) - HIT_TO_WINDOW;
    flat_top_offset = flat_top - start;
    if ((flat_top - slot_origin) % 16 != TIMING_SLOT + 1)
      fail($sformatf("the reference window opened at edge %0d, not %0d edges after a low-gain sample of slot %0d",
                     sync_edge + longint'(reference[0][47:0]), HIT_TO_WINDOW, TIMING_SLOT + 1));

    // SCALE writes that the port takes 2 to 30 ns after the flat-top sample
    ahead = '{'{2.0, 12.0}, '{12.0, 30.0}};
    for (int lane = 0; lane < 8; lane++) begin
      foreach (ahead[index]) begin
        start = timed_start(core_edge + 32, flat_top_offset, ahead[index][0], ahead[index][1]);
        timed_scale_trial(start, flat_top_offset, lane, scale_old[lane] + 32'h1, record);
        if (!same_pairs(record, reference))
          fail($sformatf("SCALE write to lane %0d taken %0.0f to %0.0f ns after the flat-top sample changed the record",
                         lane, ahead[index][0], ahead[index][1]));
        write_register(scale_address(lane), scale_old[lane]);
        wait_periods(4);
      end
    end

    // the same writes well ahead of the pulses change the record
    for (int lane = 0; lane < 8; lane++)
      write_register(scale_address(lane), scale_old[lane] + 32'h1);
    wait_periods(4);
    start = timed_start(core_edge + 32, 0, 0.0, CFG_PERIOD_NS);
    timed_scale_trial(start, 0, -1, 32'h0, record);
    if (same_pairs(record, reference))
      fail("SCALE writes ahead of the pulses left the record unchanged");
    for (int lane = 0; lane < 8; lane++)
      write_register(scale_address(lane), scale_old[lane]);
  endtask

  // lane register writes timed against samples
  // Each sweep of tests/cases/lane_writes/ pulses strips 0, 2, 4 and 6 of one
  // front lane and of lane 4, and writes to the front lane around the pulses.
  // The write's edge lies between the rise of reg_req and the rise of reg_ack,
  // so a trial passes when its record is the model's for some edge there.
  localparam int SWEEPS = 3;
  localparam int SWEEP_TRIALS = 5;
  localparam int SWEEP_LINES = 512;
  localparam int SWEEP_OFFSETS = 128;
  localparam int SWEEP_STRIPS = 4;
  localparam int SWEEP_WARMUP_PERIODS = 67;
  localparam int SWEEP_SPACING_PERIODS = 16;

  string sweep_name [SWEEPS] = '{"delay", "pole_zero", "rise_flat"};

  // The first core_clk edge after the request comes this many edges after the
  // high-gain sample of the lane's strip 0 in the first trial, and one edge later
  // in each next trial. The write follows that edge by about ten edges.
  int sweep_first_request [SWEEPS] = '{2, 28, 74};

  logic [43:0] sweep_write [SWEEPS][2];
  logic [43:0] sweep_line [SWEEPS][SWEEP_LINES];
  int sweep_lines [SWEEPS];
  logic [63:0] sweep_word [SWEEPS][SWEEP_LINES];
  int sweep_record [SWEEPS][SWEEP_OFFSETS + 1];
  int sweep_offset_first [SWEEPS];
  int sweep_offset_count [SWEEPS];
  logic [43:0] file_line [SWEEP_LINES];
  logic [63:0] file_word [SWEEP_LINES];

  longint trial_start [SWEEPS][SWEEP_TRIALS + 1];
  longint trial_request [SWEEPS][SWEEP_TRIALS + 1];
  longint trial_acknowledge [SWEEPS][SWEEP_TRIALS + 1];

  function automatic int read_line_file(input string path);
    foreach (file_line[index])
      file_line[index] = '0;
    if (!readable(path)) begin
      fail($sformatf("%s is missing", path));
      return 0;
    end
    $readmemh(path, file_line);
    foreach (file_line[index])
      if (file_line[index] === '1)
        return index;
    fail($sformatf("%s has no terminator", path));
    return 0;
  endfunction

  // the first record holds with the timed value in force long before the pulses, the
  // others follow for the write edges in order, with the offset in the time stamp field
  function automatic void load_sweep(input int sweep);
    string prefix;
    int count;
    int pairs;
    int records;
    prefix = {"tests/cases/lane_writes/", sweep_name[sweep]};
    if (read_line_file({prefix, "_writes.hex"}) != 2)
      fail($sformatf("%s_writes.hex must hold the restore and the timed write", prefix));
    sweep_write[sweep] = '{file_line[0], file_line[1]};
    sweep_lines[sweep] = read_line_file({prefix, "_stimulus.hex"});
    foreach (file_line[index])
      sweep_line[sweep][index] = file_line[index];

    foreach (file_word[index])
      file_word[index] = '0;
    if (readable({prefix, "_expected.hex"}))
      $readmemh({prefix, "_expected.hex"}, file_word);
    count = -1;
    foreach (file_word[index])
      if (file_word[index] === '1) begin
        count = index;
        break;
      end
    records = 0;
    for (int index = 0; index >= 0 && index < count && records <= SWEEP_OFFSETS; index += 1 + pairs) begin
      pairs = file_word[index][62:58];
      sweep_record[sweep][records] = index;
      if (records == 1)
        sweep_offset_first[sweep] = int'(signed'(file_word[index][47:0]));
      else if (records > 1 && int'(signed'(file_word[index][47:0])) != sweep_offset_first[sweep] + records - 1)
        fail($sformatf("%s_expected.hex: record %0d is not for the next write edge", prefix, records));
      records++;
    end
    if (count < 0 || records < 2 || records > SWEEP_OFFSETS)
      fail($sformatf("%s_expected.hex must hold the records of a whole table", prefix));
    sweep_offset_count[sweep] = records - 1;
    foreach (file_word[index])
      sweep_word[sweep][index] = file_word[index];
  endfunction

  // the first period start from earliest on at which a request raised 5 ns after a
  // cfg_clk edge has its first core_clk edge offset edges after the period start
  function automatic longint sweep_start(input longint earliest, input int offset, output realtime request_time);
    longint start;
    start = earliest;
    while ((start - slot_origin) % 16 != 0)
      start++;
    for (int tries = 0; tries < 32; tries++) begin
      request_time = next_cfg_rise(edge_time(start + offset - 1) - CFG_DRIVE_NS) + CFG_DRIVE_NS;
      if (request_time < edge_time(start + offset))
        return start;
      start += 16;
    end
    fail($sformatf("no period start puts a request %0d edges after it", offset));
    return start;
  endfunction

  task automatic drive_sweep_pulses(input int sweep, input longint start);
    for (int line = 0; line < sweep_lines[sweep]; line++) begin
      wait_past_edge(start + 16 * longint'(sweep_line[sweep][line][43:24]) - 1);
      channel_value[sweep_line[sweep][line][22:16]] = sweep_line[sweep][line][13:0];
    end
  endtask

  // the pulses, with the timed write unless trial is SWEEP_TRIALS
  task automatic sweep_trial(input int sweep, input int trial, input longint earliest);
    realtime request_time;
    longint start;
    logic [31:0] unused;
    bit completed;
    if (trial < SWEEP_TRIALS) begin
      start = sweep_start(earliest, sweep_first_request[sweep] + trial, request_time);
    end else begin
      start = earliest;
      while ((start - slot_origin) % 16 != 0)
        start++;
    end
    trial_start[sweep][trial] = start;
    fork
      drive_sweep_pulses(sweep, start);
      if (trial < SWEEP_TRIALS) begin
        #(request_time - $realtime);
        reg_access(1'b1, sweep_write[sweep][1][43:32], sweep_write[sweep][1][31:0], 1'b1, 1'b0, unused, completed);
        if (!completed)
          fail($sformatf("%s trial %0d: the timed write was not acknowledged", sweep_name[sweep], trial));
        trial_request[sweep][trial] = start + longint'($ceil((request_time - edge_time(start)) / core_period_ns));
        trial_acknowledge[sweep][trial] = start + longint'($floor((ack_rise_time - edge_time(start)) / core_period_ns));
      end
    join
  endtask

  function automatic bit same_record(input int sweep, input int first, input int received);
    int pairs;
    pairs = sweep_word[sweep][first][62:58];
    if (received_word[received][62:54] !== sweep_word[sweep][first][62:54] || received + pairs >= received_count)
      return 1'b0;
    for (int pair = 1; pair <= pairs; pair++)
      if (received_word[received + pair] !== sweep_word[sweep][first + pair])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string front_hits(input int header);
    string text;
    text = (received_word[header][62:58] == 0) ? "no pair" : "front strip and energy";
    for (int pair = 1; pair <= received_word[header][62:58] && header + pair < received_count; pair++)
      text = {text, $sformatf(" %0d:%0d", received_word[header + pair][21:17], received_word[header + pair][61:42])};
    return text;
  endfunction

  task automatic check_lane_write_timing();
    longint ready [SWEEPS];
    longint next_start;
    int received;
    int pairs;
    int table_pairs;
    bit matched;
    bit table_hit [SWEEPS];
    bit table_miss [SWEEPS];
    int hits [SWEEPS];
    int misses [SWEEPS];
    int lowest;
    int highest;
    arm_watchdog(1.0e6);
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      load_sweep(sweep);
      for (int line = 0; line < sweep_lines[sweep]; line++)
        channel_value[sweep_line[sweep][line][22:16]] = '0;
    end
    if (read_line_file("tests/cases/lane_writes/registers.hex") == 0)
      return;
    align_to_cfg_clk();
    for (int index = 0; file_line[index] !== '1; index++) begin
      write_in_turn(file_line[index][43:32], file_line[index][31:0]);
      if (file_line[index][43:32] == WINDOW)
        window_length = stored_window(file_line[index][31:0]);
    end
    restart_stream(STREAM_COLLECT);

    // the sweeps take turns, and each lane is restored and warmed up between its own trials
    foreach (ready[sweep])
      ready[sweep] = core_edge + 16 * SWEEP_WARMUP_PERIODS;
    next_start = core_edge;
    for (int trial = 0; trial <= SWEEP_TRIALS; trial++)
      for (int sweep = 0; sweep < SWEEPS; sweep++) begin
        sweep_trial(sweep, trial, (ready[sweep] > next_start) ? ready[sweep] : next_start);
        next_start = trial_start[sweep][trial] + 16 * SWEEP_SPACING_PERIODS;
        if (trial < SWEEP_TRIALS - 1)
          write_register(sweep_write[sweep][0][43:32], sweep_write[sweep][0][31:0]);
        ready[sweep] = core_edge + 16 * SWEEP_WARMUP_PERIODS;
      end
    wait_until_edge(next_start + 16 * SWEEP_SPACING_PERIODS);

    // one record a trial, in the order of the trials
    received = 0;
    foreach (hits[sweep]) begin
      hits[sweep] = 0;
      misses[sweep] = 0;
      table_hit[sweep] = 1'b0;
      table_miss[sweep] = 1'b0;
    end
    for (int trial = 0; trial <= SWEEP_TRIALS; trial++)
      for (int sweep = 0; sweep < SWEEPS; sweep++) begin
        if (received >= received_count) begin
          fail($sformatf("%s trial %0d: no record", sweep_name[sweep], trial));
          continue;
        end
        pairs = received_word[received][62:58];
        if (!received_word[received][63]
            || longint'(received_word[received][47:0]) < trial_start[sweep][trial] - sync_edge
            || longint'(received_word[received][47:0]) >= trial_start[sweep][trial] + 16 * SWEEP_SPACING_PERIODS - sync_edge)
          fail($sformatf("%s trial %0d: word %0d (%016h) is not the header of the trial's window", sweep_name[sweep], trial,
                         received, received_word[received]));
        if (trial == SWEEP_TRIALS) begin
          if (!same_record(sweep, 0, received))
            fail($sformatf("%s: record of %s with the timed value in force long before, not the model's",
                           sweep_name[sweep], front_hits(received)));
          received += 1 + pairs;
          continue;
        end
        lowest = int'(trial_request[sweep][trial] - trial_start[sweep][trial]);
        highest = int'(trial_acknowledge[sweep][trial] - trial_start[sweep][trial]);
        matched = 1'b0;
        for (int offset = lowest; offset <= highest; offset++) begin
          if (offset < sweep_offset_first[sweep] || offset >= sweep_offset_first[sweep] + sweep_offset_count[sweep]) begin
            fail($sformatf("%s trial %0d: write edge %0d after the sample is outside the model's table",
                           sweep_name[sweep], trial, offset));
            break;
          end
          table_pairs = sweep_word[sweep][sweep_record[sweep][offset - sweep_offset_first[sweep] + 1]][62:58];
          table_hit[sweep] |= table_pairs > 0;
          table_miss[sweep] |= table_pairs < SWEEP_STRIPS;
          matched |= same_record(sweep, sweep_record[sweep][offset - sweep_offset_first[sweep] + 1], received);
        end
        if (!matched)
          fail($sformatf("%s trial %0d: the model gives no record of %s for a write edge %0d to %0d after the sample",
                         sweep_name[sweep], trial, front_hits(received), lowest, highest));
        hits[sweep] += pairs;
        misses[sweep] += SWEEP_STRIPS - pairs;
        received += 1 + pairs;
      end

    // the hits on both sides of the restart, where the model allows both
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      $display("%s: %0d trials, %0d strips with a hit and %0d without", sweep_name[sweep], SWEEP_TRIALS, hits[sweep],
               misses[sweep]);
      if (table_hit[sweep] && hits[sweep] == 0)
        fail($sformatf("%s: no strip kept its hit over the sweep", sweep_name[sweep]));
      if (table_miss[sweep] && misses[sweep] == 0)
        fail($sformatf("%s: every strip kept its hit over the sweep", sweep_name[sweep]));
    end
  endtask

  function automatic logic [31:0] sweep_value(input int step);
    return ((32'h0150_0000 ^ (32'(step + 3) * 32'h0001_3579)) & 32'h01FF_FFFF) | 32'h1;
  endfunction

  // register map, storing rules and the cal_ram banks
  task automatic run_registers();
    logic [31:0] pattern [4];
    logic [11:0] unmapped [14];
    logic [31:0] shape_data [8];
    int cal_channels [11];
    longint restarted;
    arm_watchdog(2.0e6);

    // reset values
    expect_register(STATUS, 32'h0000_00FF, "warm-up after the power-on reset");
    expect_register(ID, ID_VALUE, "reset value");
    expect_register(WINDOW, WINDOW_DEFAULT, "reset value");
    expect_register(MATCH_A, 32'h0, "reset value");
    expect_register(MATCH_S, 32'h0, "reset value");
    expect_register(SAT_CODE, SAT_CODE_DEFAULT, "reset value");
    expect_register(CAL_BANK, 32'h0, "reset value");
    expect_register(FIFO_DROPS, 32'h0, "reset value");
    expect_register(DUPLICATE_HITS, 32'h0, "reset value");
    expect_register(WINDOWS, 32'h0, "reset value");
    expect_register(WINDOWS_DROPPED, 32'h0, "reset value");
    expect_register(SLOT_SLIPS, 32'h0, "reset value");
    for (int lane = 0; lane < 8; lane++) begin
      expect_register(shape_address(lane), SHAPE_DEFAULT, "reset value");
      expect_register(pole_zero_address(lane), 32'h0, "reset value");
      expect_register(scale_address(lane), 32'h0, "reset value");
      for (int slot = 0; slot < 16; slot++)
        expect_register(threshold_address(lane, slot), THRESHOLD_DEFAULT, "reset value");
    end

    // read-only and unmapped addresses
    write_register(ID, 32'hFFFF_FFFF);
    expect_register(ID, ID_VALUE, "ID after a write");
    unmapped = '{12'h007, 12'h00F, 12'h015, 12'h0FF, 12'h103, 12'h10F, 12'h1E3, 12'h200,
                 12'h202, 12'h403, 12'h7FF, 12'h900, 12'hA02, 12'hFFF};
    foreach (unmapped[index])
      write_register(unmapped[index], 32'hFFFF_FFFF);
    foreach (unmapped[index])
      expect_register(unmapped[index], 32'h0, "unmapped address");
    expect_register(WINDOW, WINDOW_DEFAULT, "WINDOW after writes to unmapped addresses");
    expect_register(MATCH_A, 32'h0, "MATCH_A after writes to unmapped addresses");
    expect_register(shape_address(0), SHAPE_DEFAULT, "SHAPE 0 after writes to unmapped addresses");
    expect_register(shape_address(7), SHAPE_DEFAULT, "SHAPE 7 after writes to unmapped addresses");

    // global registers
    pattern = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    foreach (pattern[index]) begin
      write_register(MATCH_A, pattern[index]);
      write_register(MATCH_S, pattern[index]);
      write_register(SAT_CODE, pattern[index]);
      write_register(CAL_BANK, pattern[index]);
      write_register(WINDOW, pattern[index]);
      expect_register(MATCH_A, pattern[index] & 32'h01FF_FFFF, "MATCH_A read back");
      expect_register(MATCH_S, pattern[index] & 32'h0000_001F, "MATCH_S read back");
      expect_register(SAT_CODE, pattern[index] & 32'h0000_3FFF, "SAT_CODE read back");
      expect_register(CAL_BANK, pattern[index] & 32'h0000_0001, "CAL_BANK read back");
      expect_register(WINDOW, stored_window(pattern[index]), "WINDOW read back");
    end
    begin
      logic [31:0] windows [6];
      windows = '{32'd15, 32'd16, 32'd17, 32'd1023, 32'h0000_040F, 32'h0000_0001};
      foreach (windows[index]) begin
        write_register(WINDOW, windows[index]);
        expect_register(WINDOW, stored_window(windows[index]), $sformatf("WINDOW after writing %0d", windows[index]));
      end
    end

    // lane registers, a different value in every lane so that a decode fault shows
    for (int lane = 0; lane < 8; lane++) begin
      shape_data[lane] = {10'd0, 6'(10 + lane), 3'd0, 5'(lane), 2'd0, 6'(3 + 3 * lane)};
      write_register(shape_address(lane), shape_data[lane]);
      write_register(pole_zero_address(lane), 32'hF000_F000 | (32'h0ABC_0123 + 32'(lane) * 32'h0111_0011));
      write_register(scale_address(lane), 32'hFFFF_E0E0 | 32'(lane) << 8 | 32'(31 - lane));
      for (int slot = 0; slot < 16; slot++)
        write_register(threshold_address(lane, slot), 32'hFFFC_0000 | (32'h0002_5000 + 32'(16 * lane + slot) * 32'h0000_0811));
    end
    for (int lane = 0; lane < 8; lane++) begin
      expect_register(shape_address(lane), stored_shape(shape_data[lane]), $sformatf("SHAPE of lane %0d", lane));
      expect_register(pole_zero_address(lane), (32'h0ABC_0123 + 32'(lane) * 32'h0111_0011) & 32'h0FFF_0FFF,
                      $sformatf("POLE_ZERO of lane %0d", lane));
      expect_register(scale_address(lane), 32'(lane) << 8 | 32'(31 - lane), $sformatf("SCALE of lane %0d", lane));
      for (int slot = 0; slot < 16; slot++)
        expect_register(threshold_address(lane, slot), (32'h0002_5000 + 32'(16 * lane + slot) * 32'h0000_0811) & 32'h0003_FFFF,
                        $sformatf("THRESHOLD of lane %0d slot %0d", lane, slot));
    end

    // a later SCALE write must leave the last threshold written alone
    for (int lane = 0; lane < 8; lane++)
      write_register(scale_address(lane), 32'(7 - lane) << 8 | 32'(lane + 17));
    for (int lane = 0; lane < 8; lane++) begin
      expect_register(scale_address(lane), 32'(7 - lane) << 8 | 32'(lane + 17), $sformatf("SCALE of lane %0d rewritten", lane));
      expect_register(threshold_address(lane, 15), (32'h0002_5000 + 32'(16 * lane + 15) * 32'h0000_0811) & 32'h0003_FFFF,
                      $sformatf("THRESHOLD of lane %0d slot 15 after a SCALE write", lane));
    end

    // storing rules of SHAPE
    begin
      logic [31:0] shapes [9];
      shapes = '{32'h0000_0000, 32'h0000_1F00, 32'h0000_1F10, 32'h0000_1F20, 32'h0000_0521,
                 32'h003F_1F3F, 32'h0015_0A0C, 32'hFFC0_E0C0, 32'h0000_1E02};
      foreach (shapes[index]) begin
        write_register(shape_address(2), shapes[index]);
        expect_register(shape_address(2), stored_shape(shapes[index]), $sformatf("SHAPE after writing %08h", shapes[index]));
      end
    end

    // warm-up restarts on SHAPE and POLE_ZERO writes only
    restarted = core_edge;
    wait_until_edge(restarted + 16 * 70);
    expect_register(STATUS, 32'h0, "warm-up over 70 periods after the last SHAPE write");
    write_register(scale_address(6), 32'h0000_0101);
    write_register(threshold_address(1, 4), 32'h0000_1000);
    wait_periods(3);
    expect_register(STATUS, 32'h0, "no warm-up after SCALE and THRESHOLD writes");
    write_register(shape_address(3), 32'h0004_0404);
    restarted = core_edge;
    wait_periods(3);
    expect_register(STATUS, 32'h0000_0008, "warm-up of lane 3 after its SHAPE write");
    write_register(pole_zero_address(5), 32'h0010_0010);
    wait_periods(3);
    expect_register(STATUS, 32'h0000_0028, "warm-up of lane 5 after its POLE_ZERO write");
    wait_until_edge(restarted + 16 * 58);
    expect_register(STATUS, 32'h0000_0028, "warm-up 58 periods after the SHAPE write");
    wait_until_edge(core_edge + 16 * 70);
    expect_register(STATUS, 32'h0, "warm-up over 70 periods after the POLE_ZERO write");

    // both cal_ram banks
    cal_channels = '{0, 1, 2, 4, 8, 16, 32, 64, 127, 85, 42};
    for (int bank = 0; bank < 2; bank++)
      foreach (cal_channels[index])
        write_register(cal_address(bank, cal_channels[index]), cal_pattern(bank, cal_channels[index]));
    for (int bank = 0; bank < 2; bank++)
      foreach (cal_channels[index])
        expect_register(cal_address(bank, cal_channels[index]), cal_pattern(bank, cal_channels[index]),
                        $sformatf("cal_ram bank %0d channel %0d", bank, cal_channels[index]));
    write_register(CAL_BANK, 32'h1);
    write_register(cal_address(1, 0), 32'h7E57_0BAD);
    expect_register(cal_address(0, 0), cal_pattern(0, 0), "cal_ram bank 0 after a bank 1 write");
    expect_register(cal_address(1, 0), 32'h7E57_0BAD, "cal_ram bank 1 with bank 1 active");
    expect_register(cal_address(1, 127), cal_pattern(1, 127), "cal_ram bank 1 with bank 1 active");

    // scan_mode holds both resets released
    write_register(MATCH_S, 32'h0000_0015);
    expect_register(STATUS, 32'h0, "warm-up over before the resets under scan_mode");
    align_to_cfg_clk();
    scan_mode = 1'b1;
    #(20.0);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(120.0);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4)
      @(posedge cfg_clk);
    scan_mode = 1'b0;
    expect_register(MATCH_S, 32'h0000_0015, "MATCH_S after resets under scan_mode");
    expect_register(STATUS, 32'h0, "no warm-up after resets under scan_mode");
    expect_register(CAL_BANK, 32'h1, "CAL_BANK after resets under scan_mode");
    expect_register(scale_address(6), 32'h0000_0101, "SCALE of lane 6 after resets under scan_mode");

    // status counters clear on a write
    write_register(FIFO_DROPS, 32'h1234_5678);
    write_register(WINDOWS_DROPPED, 32'hFFFF_FFFF);
    write_register(SLOT_SLIPS, 32'h8000_0001);
    expect_register(FIFO_DROPS, 32'h0, "FIFO_DROPS after a write");
    expect_register(WINDOWS_DROPPED, 32'h0, "WINDOWS_DROPPED after a write");
    expect_register(SLOT_SLIPS, 32'h0, "SLOT_SLIPS after a write");
  endtask

  function automatic logic [31:0] cal_pattern(input int bank, input int channel);
    return {16'(32'h1111 + 32'h8000 * bank + 32'h0123 * channel), 16'(32'hF00D ^ (32'h0345 * channel) ^ (32'h0F0F * bank))};
  endfunction

  // a negative step raises the request that many cycles into the reset
  task automatic access_across_core_reset(input bit write, input logic [31:0] data, input int step,
                                          output logic [31:0] read_data, output bit completed);
    align_to_cfg_clk();
    fork
      begin
        if (step < 0)
          #(-step * core_period_ns + 0.3);
        reg_access(write, MATCH_A, data, 1'b1, 1'b0, read_data, completed);
      end
      begin
        if (step >= 0)
          #(step * core_period_ns + 1.3);
        pulse_core_reset(3.0 * core_period_ns);
      end
    join
  endtask

  // core and port resets around single accesses
  task automatic run_access_resets();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_data;
    logic [31:0] value;
    logic [31:0] expected;
    logic [11:0] unmapped_neighbours [8];
    logic [11:0] check_address [$];
    logic [31:0] check_value [$];
    bit completed;
    int steps;
    int effective;
    int undone;
    real release_ahead;
    realtime access_start;
    arm_watchdog(4.0e6);
    align_to_cfg_clk();
    access_start = $realtime;
    reg_access(1'b1, MATCH_A, 32'h0, 1'b1, 1'b0, read_data, completed);
    steps = int'(($realtime - access_start) / core_period_ns) + 8;
    $display("an access takes %0.0f ns, so the core reset sweeps over %0d core_clk cycles", $realtime - access_start, steps + 2);
    effective = 0;
    undone = 0;

    // core reset at every core_clk offset around a write
    for (int step = -2; step < steps; step++) begin
      new_value = sweep_value(step);
      access_across_core_reset(1'b1, new_value, step, read_data, completed);
      if (!completed)
        fail($sformatf("write with a core reset at step %0d was not acknowledged", step));
      expected = (ack_rise_time > core_reset_fall_time) ? new_value : 32'h0;
      effective += (ack_rise_time > core_reset_fall_time);
      undone += (ack_rise_time < core_reset_fall_time);
      expect_register(MATCH_A, expected, $sformatf("write with a core reset at step %0d", step));
    end
    $display("writes acknowledged after the core reset: %0d, before it: %0d", effective, undone);
    if (effective == 0 || undone == 0)
      fail("the write sweep did not place the core reset on both sides of the acknowledge");

    // core reset at every core_clk offset around a read
    effective = 0;
    undone = 0;
    for (int step = -2; step < steps; step++) begin
      old_value = sweep_value(step) ^ 32'h00AA_AAAA;
      write_register(MATCH_A, old_value);
      access_across_core_reset(1'b0, 32'h0, step, read_data, completed);
      expected = (ack_rise_time > core_reset_fall_time) ? 32'h0 : old_value;
      effective += (ack_rise_time > core_reset_fall_time);
      undone += (ack_rise_time < core_reset_fall_time);
      if (!completed || read_data !== expected)
        fail($sformatf("read with a core reset at step %0d returned %08h, expected %08h", step, read_data, expected));
      expect_register(MATCH_A, 32'h0, $sformatf("after the core reset at step %0d", step));
    end
    $display("reads acknowledged after the core reset: %0d, before it: %0d", effective, undone);
    if (effective == 0 || undone == 0)
      fail("the read sweep did not place the core reset on both sides of the acknowledge");

    // port reset while the core may use the captured address and data
    unmapped_neighbours = '{12'h007, 12'h00B, 12'h023, 12'h043, 12'h083, 12'h103, 12'h203, 12'h403};
    check_address.push_back(WINDOW);
    check_value.push_back(32'h0000_0155);
    foreach (unmapped_neighbours[index]) begin
      check_address.push_back(unmapped_neighbours[index]);
      check_value.push_back(32'h0);
    end
    check_address.push_back(WINDOWS_DROPPED);
    check_value.push_back(32'h0);
    check_address.push_back(cal_address(0, 3));
    check_value.push_back(32'h1234_5678);
    check_address.push_back(cal_address(1, 3));
    check_value.push_back(32'h8765_4321);
    check_address.push_back(MATCH_S);
    check_value.push_back(32'h0000_000A);
    check_address.push_back(SAT_CODE);
    check_value.push_back(32'h0000_2AAA);
    check_address.push_back(CAL_BANK);
    check_value.push_back(32'h0000_0001);
    check_address.push_back(shape_address(0));
    check_value.push_back(32'h000A_0408);
    check_address.push_back(pole_zero_address(0));
    check_value.push_back(32'h0321_0456);
    check_address.push_back(threshold_address(0, 3));
    check_value.push_back(32'h0001_5A5A);
    foreach (check_address[index])
      if (check_value[index] != 0)
        write_register(check_address[index], check_value[index]);
    read_register(MATCH_A, old_value);
    effective = 0;
    undone = 0;
    for (int step = 0; step * 7.0 < steps * core_period_ns; step++) begin
      new_value = sweep_value(step + 100);
      align_to_cfg_clk();
      fork
        reg_access(1'b1, MATCH_A, new_value, 1'b1, 1'b0, read_data, completed);
        begin
          #(step * 7.0 + 0.9);
          pulse_cfg_reset(20.0 + 15.0 * (step % 4));
        end
      join
      #(0.5);
      reg_access(1'b0, MATCH_A, 32'h0, 1'b1, 1'b0, value, completed);
      if (!completed)
        fail($sformatf("read in the first cycle after the port reset at step %0d was not acknowledged", step));
      else if (value !== old_value && value !== new_value)
        fail($sformatf("port reset at step %0d: MATCH_A holds %08h, neither the old %08h nor the new %08h",
                       step, value, old_value, new_value));
      effective += (value === new_value && new_value !== old_value);
      undone += (value === old_value);
      old_value = value;
      if (step % 8 == 7)
        foreach (check_address[index])
          expect_register(check_address[index], check_value[index], $sformatf("bystander after the port reset at step %0d", step));
    end
    foreach (check_address[index])
      expect_register(check_address[index], check_value[index], "bystander after the port reset sweep");
    $display("port resets: %0d writes performed, %0d not performed", effective, undone);
    if (effective == 0 || undone == 0)
      fail("the port reset sweep did not see a write both performed and left out");

    // port reset as the core takes a write held over a core reset
    // The core takes the held write a few cycles after its reset ends. A port reset just
    // before that changes the address (to MATCH_S) and the data on the lines, which the
    // core must never take.
    effective = 0;
    undone = 0;
    for (int step = 0; step < 20; step++) begin
      new_value = sweep_value(step + 200);
      release_ahead = 10.0 + 2.0 * step;
      align_to_cfg_clk();
      fork
        reg_access(1'b1, MATCH_A, new_value, 1'b1, 1'b0, read_data, completed);
        begin
          @(posedge cfg_clk);
          #(2.0);
          pulse_core_reset(2.0 * CFG_PERIOD_NS - 2.0 - release_ahead);
          #(release_ahead - 2.0);
          pulse_cfg_reset(20.0);
        end
      join
      #(0.5);
      reg_access(1'b0, MATCH_A, 32'h0, 1'b1, 1'b0, value, completed);
      if (!completed)
        fail($sformatf("read after the port reset at core reset step %0d was not acknowledged", step));
      else if (value !== 32'h0 && value !== new_value)
        fail($sformatf("port reset after the core reset at step %0d: MATCH_A holds %08h, neither the reset value nor the new %08h",
                       step, value, new_value));
      effective += (value === new_value);
      undone += (value === 32'h0);
      reg_access(1'b0, MATCH_S, 32'h0, 1'b1, 1'b0, value, completed);
      if (!completed || value !== 32'h0)
        fail($sformatf("port reset after the core reset at step %0d: MATCH_S holds %08h, not its reset value", step, value));
    end
    $display("port resets after a core reset: %0d writes performed, %0d not performed", effective, undone);
    if (effective == 0 || undone == 0)
      fail("the port reset sweep after a core reset did not see a write both performed and left out");

    // core reset while reg_ack is high and reg_req is held
    for (int variant = 0; variant < 6; variant++) begin
      value = 32'h00AB_0000 | 32'(variant + 1);
      write_register(MATCH_A, value);
      align_to_cfg_clk();
      reg_access(1'b0, MATCH_A, 32'h0, 1'b1, 1'b1, read_data, completed);
      if (!completed || read_data !== value)
        fail($sformatf("held read %0d returned %08h, expected %08h", variant, read_data, value));
      repeat (variant % 3)
        @(posedge cfg_clk);
      fork
        pulse_core_reset((variant < 3) ? 3.0 * core_period_ns : 160.0);
        repeat (6) begin
          @(negedge cfg_clk);
          if (reg_ack !== 1'b1 || reg_rdata !== value)
            fail($sformatf("held read %0d: reg_ack %b, reg_rdata %08h during a core reset", variant, reg_ack, reg_rdata));
        end
      join
      release_request();
      expect_register(MATCH_A, 32'h0, $sformatf("own data of the access after held read %0d", variant));
    end
    align_to_cfg_clk();
    reg_access(1'b1, MATCH_A, 32'h0033_3333, 1'b1, 1'b1, read_data, completed);
    repeat (2)
      @(posedge cfg_clk);
    pulse_core_reset(5.0 * core_period_ns);
    repeat (4)
      @(posedge cfg_clk);
    release_request();
    expect_register(MATCH_A, 32'h0, "write acknowledged before a core reset");

    // access in the first cfg_clk cycle after a core reset
    write_register(WINDOW, 32'h0000_0123);
    align_to_cfg_clk();
    pulse_core_reset(5.0 * core_period_ns + 0.7);
    #(0.5);
    reg_access(1'b0, WINDOW, 32'h0, 1'b1, 1'b0, value, completed);
    if (!completed || value !== WINDOW_DEFAULT)
      fail($sformatf("read right after a core reset returned %08h", value));
    align_to_cfg_clk();
    pulse_core_reset(7.0 * core_period_ns + 0.2);
    #(0.5);
    reg_access(1'b1, MATCH_S, 32'h0000_0011, 1'b1, 1'b0, value, completed);
    if (!completed)
      fail("write right after a core reset was not acknowledged");
    expect_register(MATCH_S, 32'h0000_0011, "write right after a core reset");
  endtask

  // resets of either domain while records flow
  task automatic run_traffic_resets(input string name);
    logic [31:0] value;
    logic [31:0] read_data;
    bit completed;
    load_case(name);
    arm_watchdog(3.0 * (3000.0 * register_count + core_period_ns * (16.0 * (stimulus_end_period + SETTLE_PERIODS) + 20000.0)));
    configure_case();
    settle_after_configuration();

    // port resets, with records flowing unchanged
    restart_stream(STREAM_IN_ORDER);
    start_traffic();
    wait_until_edge(sync_edge + 16 * (stimulus_end_period / 4));
    align_to_cfg_clk();
    reg_access(1'b0, ID, 32'h0, 1'b1, 1'b1, read_data, completed);
    if (!completed || read_data !== ID_VALUE)
      fail($sformatf("held read of ID returned %08h", read_data));
    #(17.0);
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    #(30.0);
    cfg_rst_n = 1'b1;
    #(0.5);
    reg_access(1'b0, ID, 32'h0, 1'b1, 1'b0, value, completed);
    if (!completed || value !== ID_VALUE)
      fail($sformatf("read of ID right after a port reset returned %08h", value));
    for (int step = 0; step < 8; step++) begin
      align_to_cfg_clk();
      fork
        reg_access(step[0], WINDOW, 32'(window_length), 1'b1, 1'b0, read_data, completed);
        begin
          #(25.0 * step + 11.0);
          pulse_cfg_reset(40.0);
        end
      join
      #(0.5);
      reg_access(1'b0, WINDOW, 32'h0, 1'b1, 1'b0, value, completed);
      if (!completed || value !== 32'(window_length))
        fail($sformatf("port reset at step %0d: WINDOW reads %08h", step, value));
    end
    wait_for_words(expected_count);
    wait_core_cycles(200);
    check_all_received();

    // core reset while records flow
    hold_baseline();
    wait_periods(SETTLE_PERIODS);
    restart_stream(STREAM_IN_ORDER);
    start_traffic();
    wait_until_edge(sync_edge + 16 * (stimulus_end_period / 3));
    for (int cycle = 0; cycle < 4000 && event_valid !== 1'b1; cycle++)
      @(posedge core_clk);
    if (event_valid !== 1'b1)
      fail("no record was leaving when the core reset was due");
    @(negedge core_clk);
    #(1.3);
    $display("core reset after %0d of %0d words", received_count, expected_count);
    stream_mode = STREAM_NONE;
    hold_baseline();
    pulse_core_reset(10.0 * core_period_ns);
    #(0.5);
    reg_access(1'b0, STATUS, 32'h0, 1'b1, 1'b0, value, completed);
    if (!completed || value !== 32'h0000_00FF)
      fail($sformatf("STATUS right after the core reset reads %08h, expected the warm-up 000000FF", value));
    expect_register(WINDOW, WINDOW_DEFAULT, "WINDOW after the core reset");
    expect_register(MATCH_A, 32'h0, "MATCH_A after the core reset");
    expect_register(MATCH_S, 32'h0, "MATCH_S after the core reset");
    expect_register(SAT_CODE, SAT_CODE_DEFAULT, "SAT_CODE after the core reset");
    expect_register(CAL_BANK, 32'h0, "CAL_BANK after the core reset");
    expect_register(WINDOWS, 32'h0, "WINDOWS after the core reset");
    expect_register(FIFO_DROPS, 32'h0, "FIFO_DROPS after the core reset");
    for (int lane = 0; lane < 8; lane += 3) begin
      expect_register(shape_address(lane), SHAPE_DEFAULT, "SHAPE after the core reset");
      expect_register(pole_zero_address(lane), 32'h0, "POLE_ZERO after the core reset");
      expect_register(scale_address(lane), 32'h0, "SCALE after the core reset");
      expect_register(threshold_address(lane, 5 + lane), THRESHOLD_DEFAULT, "THRESHOLD after the core reset");
    end
    wait_periods(20);

    // the whole case again after the core reset
    run_loaded_case();
    report_latency();
  endtask

  // core reset against a held cal_ram write
  // The calibrator holds a cal_ram write for one edge after the write's strobe and
  // performs it at the next. core_rst_n falls in the low phase before each edge
  // around that one, and the write is performed again after the reset. Each trial
  // writes another word, and the memory holds the case's words from its last run.
  localparam int CAL_RESET_FIRST = 5;
  localparam int CAL_RESET_LAST = 16;

  task automatic run_cal_ram_resets();
    real before_edge [4];
    logic [31:0] word [256];
    logic [31:0] value;
    logic [31:0] unused;
    bit written [256];
    bit completed;
    int target;
    int trial;
    int held;
    longint request_edge;
    realtime fall_time;
    arm_watchdog(1.0e6);
    foreach (word[index]) begin
      word[index] = 'x;
      written[index] = 1'b0;
    end
    for (int index = 0; index < register_count; index++)
      if (register_line[index][43:40] == 4'h8)
        word[register_line[index][39:32]] = register_line[index][31:0];
    foreach (word[index])
      if ($isunknown(word[index])) begin
        fail($sformatf("the case leaves cal_ram word %02h unwritten", index));
        return;
      end

    before_edge = '{0.3, 1.1, 2.2, 3.4};
    trial = 0;
    held = 0;
    foreach (before_edge[phase])
      for (int edge_offset = CAL_RESET_FIRST; edge_offset <= CAL_RESET_LAST; edge_offset++) begin
        target = (5 + 7 * trial) % 256;
        value = ~word[target] ^ 32'(trial);
        align_to_cfg_clk();
        request_edge = core_edge + 1;
        fall_time = edge_time(request_edge + edge_offset) - before_edge[phase];
        fork
          reg_access(1'b1, cal_address(target / 128, target % 128), value, 1'b1, 1'b0, unused, completed);
          begin
            #(fall_time - $realtime);
            pulse_core_reset(3.0 * core_period_ns);
          end
        join
        if (!completed)
          fail($sformatf("cal_ram write with a core reset %0.1f ns before edge %0d was not acknowledged",
                         before_edge[phase], edge_offset));
        held += ack_rise_time > core_reset_fall_time;
        word[target] = value;
        written[target] = 1'b1;
        trial++;
      end
    $display("cal_ram writes with a core reset: %0d trials, %0d acknowledged after the reset", trial, held);
    if (held == 0)
      fail("no cal_ram write was held over the core reset");

    // every word, the ones written and the others
    for (int index = 0; index < 256; index++) begin
      reg_access(1'b0, cal_address(index / 128, index % 128), 32'h0, 1'b1, 1'b0, value, completed);
      if (!completed || value !== word[index])
        fail($sformatf("cal_ram word %02h reads %08h after the core resets, expected %s %08h", index, value,
                       written[index] ? "its new value" : "its value from the case", word[index]));
    end
  endtask

  // back-pressure until windows drop, then a random stream
  int record_received_at [MAX_RECORDS];
  int record_memory [MAX_RECORDS];

  function automatic longint record_stamp(input int record);
    return longint'(expected_word[expected_record_start[record]][47:0]);
  endfunction

  function automatic int record_size(input int record);
    return 1 + int'(expected_word[expected_record_start[record]][62:58]);
  endfunction

  // words held in a memory at an edge, counting a word as held until the port takes it
  function automatic int words_held(input int memory, input int record, input longint at_edge);
    int held;
    int first;
    int taken;
    held = 0;
    for (int earlier = record - 1; earlier >= 0; earlier--) begin
      if (record_received_at[earlier] < 0)
        continue;
      first = record_received_at[earlier];
      if (received_edge[first + record_size(earlier) - 1] <= at_edge)
        break;
      if (record_memory[earlier] != memory)
        continue;
      if (at_edge <= sync_edge + record_stamp(earlier) + window_length + LATENCY) begin
        held += RECORD_ROOM;
      end else begin
        taken = 0;
        for (int word = 0; word < record_size(earlier); word++)
          taken += (received_edge[first + word] <= at_edge);
        held += record_size(earlier) - taken;
      end
    end
    return held;
  endfunction

  task automatic check_dropped_stream(output int accepted, output int dropped, output bit whole);
    int word_index;
    int record;
    int skipped_from;
    int pairs;
    int free_words;
    int turn;
    bit lost;
    logic [63:0] header;
    logic [63:0] expected_header;
    longint close;
    accepted = 0;
    dropped = 0;
    whole = 1'b0;
    for (int index = 0; index < expected_records; index++)
      record_received_at[index] = -1;

    // match records by time stamp, in window order
    word_index = 0;
    record = 0;
    while (word_index < received_count) begin
      header = received_word[word_index];
      pairs = header[62:58];
      if (!header[63] || word_index + pairs >= received_count) begin
        fail($sformatf("received word %0d (%016h) does not start a whole record", word_index, header));
        return;
      end
      skipped_from = record;
      while (record < expected_records && record_stamp(record) != longint'(header[47:0]))
        record++;
      if (record == expected_records) begin
        fail($sformatf("record at word %0d with time stamp %0d is not a later window of the case", word_index, header[47:0]));
        return;
      end
      lost = 1'b0;
      for (int skipped = skipped_from; skipped <= record; skipped++)
        lost |= expected_word[expected_record_start[skipped]][55];
      expected_header = expected_word[expected_record_start[record]];
      expected_header[55] = lost;
      expected_header[54] = (record > skipped_from);
      if (header !== expected_header)
        fail($sformatf("record of window %0d at word %0d: header %016h, expected %016h", record, word_index, header, expected_header));
      else
        for (int pair = 1; pair <= pairs; pair++)
          if (received_word[word_index + pair] !== expected_word[expected_record_start[record] + pair])
            fail($sformatf("record of window %0d, word %0d: received %016h, expected %016h", record, word_index + pair,
                           received_word[word_index + pair], expected_word[expected_record_start[record] + pair]));
      record_received_at[record] = word_index;
      word_index += 1 + pairs;
      record++;
    end

    // a window may be dropped only when the memory next in turn lacks room
    turn = 0;
    for (int index = 0; index < expected_records; index++) begin
      close = sync_edge + record_stamp(index) + window_length;
      if (record_received_at[index] < 0) begin
        dropped++;
        free_words = BUFFER_WORDS - words_held(turn, index, close);
        if (free_words >= RECORD_ROOM)
          fail($sformatf("window %0d (time stamp %0d) was dropped with %0d words free in the memory next in turn",
                         index, record_stamp(index), free_words));
      end else begin
        record_memory[index] = turn;
        turn = 1 - turn;
        accepted++;
      end
    end
    whole = 1'b1;
    $display("back-pressure: %0d windows accepted, %0d dropped", accepted, dropped);
  endtask

  task automatic run_backpressure(input string name);
    load_case(name);
    if (dropped_flags != 0) begin
      fail($sformatf("case %s drops windows on an always-ready stream, so it cannot show which windows back-pressure drops", name));
      finish_run();
    end
    configure_case();
    settle_after_configuration();
    backpressure_pass();
  endtask

  task automatic backpressure_pass();
    logic [31:0] dropped_so_far;
    int accepted;
    int dropped;
    bit whole;
    longint quiet_from;
    restart_stream(STREAM_COLLECT);
    ready_mode = READY_LOW;
    start_traffic();

    // hold the stream until windows are dropped
    dropped_so_far = 0;
    while (dropped_so_far < 3 && core_edge < traffic_end_edge)
      read_register(WINDOWS_DROPPED, dropped_so_far);
    if (dropped_so_far == 0)
      fail("no window was dropped while event_ready was held low");
    $display("event_ready released at edge %0d after %0d drops", core_edge - sync_edge, dropped_so_far);
    ready_percent = 20;
    ready_mode = READY_RANDOM;
    wait_until_edge(traffic_end_edge);
    ready_mode = READY_HIGH;
    quiet_from = traffic_end_edge + window_length + LATENCY + STREAM_DELAY;
    while (core_edge < quiet_from + DRAIN_TIMEOUT_CYCLES
           && (core_edge < quiet_from || core_edge < previous_transfer_edge + 200))
      @(posedge core_clk);
    check_dropped_stream(accepted, dropped, whole);
    if (whole)
      check_status_counters(accepted, dropped, 1'b1);
  endtask

  // windows of 8 pairs every 16 cycles, the most that one hit a cycle gives, first on an
  // always-ready stream and then under back-pressure
  task automatic run_full_windows();
    load_case("full_windows");
    if (dropped_flags != 0)
      fail("case full_windows drops windows on an always-ready stream");

    // the new baselines step every channel, which live lanes would take as pulses, so a core
    // reset puts every lane into warm-up first
    pulse_core_reset(10.0 * core_period_ns);
    wait_core_cycles(4);
    run_loaded_case();
    hold_baseline();
    wait_periods(SETTLE_PERIODS);
    backpressure_pass();
  endtask

  // slot check
  task automatic schedule_slots(input longint first_edge, input int slots [$]);
    if (first_edge < core_edge + 2)
      fail($sformatf("slots for edge %0d scheduled at edge %0d, too late to drive", first_edge, core_edge));
    slot_script = slots;
    slot_script_edge = first_edge;
  endtask

  // drives the given slots after a given one, and the count then goes on from the last of them
  task automatic slots_after(input int previous, input int slots [$], input int expected, input string what);
    longint first;
    first = core_edge + 4;
    while (slot_at(first - 1) != previous)
      first++;
    schedule_slots(first, slots);
    wait_until_edge(first + slots.size() + 4);
    expect_register(SLOT_SLIPS, 32'(expected), what);
  endtask

  function automatic real phase_distance(input real first, input real second);
    real difference;
    difference = first - second;
    difference -= core_period_ns * $floor(difference / core_period_ns);
    return (difference > core_period_ns / 2.0) ? core_period_ns - difference : difference;
  endfunction

  task automatic wait_cfg_phase(input real phase);
    for (int tries = 0; tries < 100; tries++) begin
      @(posedge cfg_clk);
      if (phase_distance($realtime - core_edge_time, phase) < 0.25)
        return;
    end
    fail($sformatf("no cfg_clk edge falls %0.1f ns after a core_clk edge", phase));
  endtask

  // a SLOT_SLIPS write raised two cfg_clk cycles after an edge at the given phase, with one slip
  // (a jump of 1 to 15 slots) at an offset from the first core_clk edge after the request
  task automatic slip_write_trial(input real phase, input bit slip, input int offset, input int jump,
                                  output longint acknowledge_offset, output logic [31:0] count);
    realtime request_time;
    longint request_edge;
    logic [31:0] unused;
    bit completed;
    wait_cfg_phase(phase);
    request_time = $realtime + 2.0 * CFG_PERIOD_NS + CFG_DRIVE_NS;
    request_edge = core_edge + longint'($floor((request_time - core_edge_time) / core_period_ns)) + 1;
    if (slip)
      schedule_slots(request_edge + offset, '{(slot_at(request_edge + offset) + jump) % 16});
    #(request_time - $realtime);
    reg_access(1'b1, SLOT_SLIPS, 32'hFFFF_FFFF, 1'b1, 1'b0, unused, completed);
    if (!completed)
      fail($sformatf("SLOT_SLIPS write with a slip at offset %0d was not acknowledged", offset));
    acknowledge_offset = longint'($floor((ack_rise_time - edge_time(request_edge)) / core_period_ns));
    wait_until_edge(request_edge + offset + 4);
    read_register(SLOT_SLIPS, count);
  endtask

  // The edge at which a write takes effect is not fixed at the ports, so a single slip is
  // swept over it. Each sweep keeps one phase of the request against core_clk.
  task automatic sweep_slip_over_write();
    real phase;
    real phase_step;
    longint acknowledged;
    longint acknowledge_offset;
    logic [31:0] count;
    int counts [$];
    int first_counted;
    int changes;
    @(posedge cfg_clk);
    phase = $realtime - core_edge_time;
    phase_step = CFG_PERIOD_NS - core_period_ns * $floor(CFG_PERIOD_NS / core_period_ns);
    for (int sweep = 0; sweep < 4; sweep++) begin
      slip_write_trial(phase + sweep * phase_step, 1'b0, 0, 0, acknowledged, count);
      if (count != 0)
        fail($sformatf("sweep %0d: SLOT_SLIPS reads %0d after a write with no slip", sweep, count));
      counts.delete();
      for (int offset = -6; offset <= acknowledged + 6; offset++) begin
        slip_write_trial(phase + sweep * phase_step, 1'b1, offset, 1 + (offset + 6) % 15, acknowledge_offset, count);
        if (acknowledge_offset != acknowledged)
          fail($sformatf("sweep %0d: acknowledge %0d edges after the request, %0d in the first trial",
                         sweep, acknowledge_offset, acknowledged));
        if (count > 1)
          fail($sformatf("sweep %0d: SLOT_SLIPS reads %0d after one slip at offset %0d and a write", sweep, count, offset));
        if (offset < 0 && count != 0)
          fail($sformatf("sweep %0d: a slip %0d edges before the request survived the write", sweep, -offset));
        if (offset > acknowledged && count != 1)
          fail($sformatf("sweep %0d: a slip %0d edges after the request, past the acknowledge, was lost", sweep, offset));
        counts.push_back(int'(count));
      end
      changes = 0;
      first_counted = 0;
      for (int index = 1; index < counts.size(); index++)
        if (counts[index] != counts[index - 1]) begin
          changes++;
          first_counted = index - 6;
        end
      if (changes != 1)
        fail($sformatf("sweep %0d: the count changes %0d times over the offsets, not once", sweep, changes));
      $display("slip sweep %0d: slips from edge %0d after the request on are counted, the acknowledge rises after edge %0d",
               sweep, first_counted, acknowledged);
    end
  endtask

  // Edge r is the last before the release, so the first sample is taken at edge r + 2. The slots
  // given start at edge r - 2, inside the reset.
  task automatic core_reset_with_slots(input int slots [$], output longint released_after);
    @(negedge core_clk);
    schedule_slots(core_edge + 6 - 2, slots);
    core_rst_n = 1'b0;
    core_reset_fall_time = $realtime;
    repeat (6)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    released_after = core_edge;
  endtask

  task automatic check_slips_after_reset(input int expected, input string what);
    logic [31:0] value;
    bit completed;
    #(0.5);
    reg_access(1'b0, SLOT_SLIPS, 32'h0, 1'b1, 1'b0, value, completed);
    if (!completed || (value !== 32'h0 && value !== 32'(expected)))
      fail($sformatf("%s: SLOT_SLIPS read right after the core reset returned %08h", what, value));
    wait_periods(12);
    expect_register(SLOT_SLIPS, 32'(expected), what);
  endtask

  task automatic run_slot_resets();
    longint released_after;

    // a sequence that starts at slot 7 after a backwards run and a 3 at edge r + 1
    core_reset_with_slots('{12, 11, 10, 3, 7}, released_after);
    check_slips_after_reset(0, "sequence starting at slot 7 after a core reset");
    if (slot_at(released_after + 2) != 7)
      fail($sformatf("slot %0d at the first sample after the core reset, not 7", slot_at(released_after + 2)));

    // broken up to the reset, whole after it
    slots_after(9, '{8, 7, 6}, 3, "backwards run before a core reset");
    core_reset_with_slots('{4, 4, 4, 4, 12}, released_after);
    check_slips_after_reset(0, "repeated slot up to the first sample after a core reset");

    // the second sample is compared with the first
    core_reset_with_slots('{4, 4, 4, 5, 12, 2}, released_after);
    check_slips_after_reset(1, "slip at the second sample after a core reset");
  endtask

  // records whose windows closed before the first slip must match in full
  task automatic run_slip_in_traffic(input string name);
    longint slip_edge;
    int kept_records;
    int kept_words;
    load_case(name);
    pulse_core_reset(10.0 * core_period_ns);
    wait_core_cycles(4);
    configure_case();
    settle_after_configuration();
    restart_stream(STREAM_STORE);
    start_traffic();
    slip_edge = sync_edge + 16 * (stimulus_end_period * 3 / 4) + 7;
    kept_records = 0;
    while (kept_records < expected_records && sync_edge + record_stamp(kept_records) + window_length <= slip_edge)
      kept_records++;
    if (kept_records == 0 || kept_records == expected_records)
      fail($sformatf("case %s: %0d of %0d windows close before the slip", name, kept_records, expected_records));
    kept_words = (kept_records < expected_records) ? expected_record_start[kept_records] : expected_count;

    wait_until_edge(sync_edge + 16 * (stimulus_end_period / 2));
    expect_register(SLOT_SLIPS, 32'h0, "traffic before the slip");
    schedule_slots(slip_edge, '{(slot_at(slip_edge) + 6) % 16});
    wait_for_words(kept_words);
    if (received_count < kept_words)
      fail($sformatf("%0d words received, but the %0d records closed before the slip have %0d", received_count, kept_records,
                     kept_words));
    for (int word = 0; word < kept_words && word < received_count; word++)
      if (received_word[word] !== expected_word[word])
        fail($sformatf("word %0d, before the slip: expected %016h, received %016h", word, expected_word[word],
                       received_word[word]));
    wait_core_cycles(200);
    expect_register(SLOT_SLIPS, 32'h1, "one slip late in the traffic");
    $display("slip at period %0d: %0d of %0d records closed before it and were compared, %0d words",
             (slip_edge - sync_edge) / 16, kept_records, expected_records, kept_words);
  endtask

  task automatic run_slot_slips();
    logic [31:0] value;
    bit completed;
    arm_watchdog(2.0e6);
    wait_periods(4);
    expect_register(SLOT_SLIPS, 32'h0, "slot counted from the power-on reset");

    // After a slip the lanes read channels whose history was never written,
    // and what they then send is not specified: from random memory contents
    // they send records. Words are taken from here on and not compared.
    restart_stream(STREAM_STORE);

    // single slips, among them a jump over the wrap
    slots_after(5, '{11}, 1, "jump from slot 5 to 11");
    slots_after(15, '{1}, 2, "jump from slot 15 to 1");
    write_register(SLOT_SLIPS, 32'h0);

    // repeated slots
    slots_after(7, '{7, 7, 7}, 3, "slot 7 repeated three times");
    slots_after(15, '{15}, 4, "slot 15 repeated");
    write_register(SLOT_SLIPS, 32'h0);

    // backwards, across the wrap
    slots_after(10, '{9, 8, 7, 6, 5}, 5, "slots 9 down to 5");
    slots_after(2, '{1, 0, 15, 14}, 9, "slots 1 down to 14");
    write_register(SLOT_SLIPS, 32'h0);

    // several in a row, with runs that count correctly between them
    slots_after(0, '{0, 2, 3, 3, 2, 8, 9, 15, 0, 1, 1, 6}, 8, "twelve slots with eight slips");

    // a write clears the counter, which goes on counting
    write_register(SLOT_SLIPS, 32'h0000_0005);
    expect_register(SLOT_SLIPS, 32'h0, "SLOT_SLIPS after a write");
    slots_after(3, '{8}, 1, "slip after a write");

    // a port reset leaves the counter
    align_to_cfg_clk();
    pulse_cfg_reset(30.0);
    #(0.5);
    reg_access(1'b0, SLOT_SLIPS, 32'h0, 1'b1, 1'b0, value, completed);
    if (!completed || value !== 32'h1)
      fail($sformatf("SLOT_SLIPS read right after a port reset returned %08h, expected 00000001", value));

    sweep_slip_over_write();
    run_slot_resets();
    run_slip_in_traffic("workload");
  endtask

  initial begin
    #(0.01);
    for (int channel = 0; channel < 128; channel++) begin
      channel_value[channel] = '0;
      baseline[channel] = '0;
    end
    ready_random = ready_random ^ seed;
    power_on_reset();
    case (test_name)
      "workload": run_vector_case(test_name, 1'b1);
      "latency": begin
        load_case(test_name);
        run_loaded_case();
        check_scale_timing();
        check_lane_write_timing();
        report_latency();
      end
      "range", "clusters", "clamp", "window_max", "fifo_drop", "warmup_tail": run_vector_case(test_name, 1'b0);
      "registers": run_registers();
      "slot_slips": run_slot_slips();
      "resets": begin
        run_access_resets();
        run_traffic_resets((case_name == "") ? "latency" : case_name);
        run_cal_ram_resets();
      end
      "backpressure": begin
        if (case_name != "") begin
          run_backpressure(case_name);
          if (latency_count > 0)
            report_latency();
        end else begin
          run_backpressure("workload");
          run_full_windows();
          report_latency();
        end
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
