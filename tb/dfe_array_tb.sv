`timescale 1ns / 1ps

module dfe_array_tb;

  import dfe_pkg::*;

  localparam int LANES = 16;
  localparam int LATENCY = 6;
  localparam int DEPTH = 8;
  localparam int FRAME = 32;
  localparam int CORE_RESET_MIN = 8;
  localparam int REG_RESET_MIN = 4;
  localparam int ACK_TIMEOUT = 300;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] SEQ_CFG = 16'h0001;
  localparam logic [15:0] SEQ_CTRL = 16'h0010;
  localparam logic [15:0] ERR_COUNT = 16'h0020;
  localparam logic [31:0] SEQ_CFG_RESET = 32'h0800_0026;
  localparam logic [31:0] SEQ_CFG_MASK = 32'hFFFF_0077;

  localparam logic [7:0] ADAPT_CTRL = 8'h00;
  localparam logic [7:0] ERR_LIMIT = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] ACC = 8'h10;
  localparam logic [31:0] ERR_LIMIT_RESET = 32'd40;

  localparam logic [1:0] SEQ_OFF = 2'd0;
  localparam logic [1:0] SEQ_ACQUIRE = 2'd1;
  localparam logic [1:0] SEQ_TRACK = 2'd2;
  localparam logic [1:0] SEQ_FREEZE = 2'd3;

  // a sample of 0 falls at level p in row p
  localparam logic [7:0] HOLDING_TABLE [16] = '{
    8'd100, 8'd110, 8'd120, 8'd127,
    -8'sd10, 8'd10, 8'd100, 8'd110,
    -8'sd100, -8'sd90, 8'd10, 8'd100,
    -8'sd128, -8'sd120, -8'sd110, -8'sd100
  };

  localparam int TRAFFIC_CHANNEL = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_CONSTANT = 2;

  // ports

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [LANES-1:0] ffe_valid = '0;
  logic [400*LANES-1:0] ffe_data = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  logic [LANES-1:0] fec_valid;
  logic [100*LANES-1:0] fec_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [LANES-1:0] model_fec_valid;
  logic [100*LANES-1:0] model_fec_data;
  logic model_reg_ack;
  logic [31:0] model_reg_rdata;
  logic [LANES-1:0] model_known;

  dfe_array dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n (reg_rst_n),
    .ffe_valid (ffe_valid),
    .ffe_data  (ffe_data),
    .fec_valid (fec_valid),
    .fec_data  (fec_data),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  dfe_array_model model (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n (reg_rst_n),
    .ffe_valid (ffe_valid),
    .ffe_data  (ffe_data),
    .fec_valid (model_fec_valid),
    .fec_data  (model_fec_data),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (model_reg_ack),
    .reg_rdata (model_reg_rdata),
    .known     (model_known)
  );

  longint cycle = 0;
  longint frame_base = 0;
  event core_tick;

  // run selection

  string test_name = "workload";
  bit failed = 1'b0;

  function automatic int phase_of_test(string name);
    case (name)
      "workload":       return 137;
      "top_registers":  return 589;
      "lane_registers": return 1213;
      "adaptation":     return 1777;
      "frames":         return 2351;
      "sequencer":      return 2903;
      "reset_core":     return 3419;
      "reset_reg":      return 311;
      "resets":         return 1501;
      default:          return 777;
    endcase
  endfunction

  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL: %s (core cycle %0d, %0d ps)", message, cycle, now_ps());
    failed = 1'b1;
    $finish;
  endtask

  // $realtime is copied to a variable first, because Verilator scales it wrongly inside a
  // larger expression
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // clocks

  int clk_period_ps = 941;
  int clk_high_ps = 470;
  int reg_period_ps = 4000;
  int reg_phase_ps = 137;

  function automatic int core_period_ps();
    real period_ns;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    return int'($rtoi(period_ns * 1000.0 + 0.5));
  endfunction

  initial begin : core_clock
    clk_period_ps = core_period_ps();
    clk_high_ps = clk_period_ps / 2;
    forever begin
      #((clk_period_ps - clk_high_ps) / 1000.0);
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // a reg_clk edge that would fall on a clk edge is moved 1 ps later, so that no crossing
  // flip-flop samples in the same time step as its source changes
  initial begin : register_clock
    real period_ns;
    longint edge_ps;
    longint next_ps;
    int core_ps;
    int core_rise_offset_ps;
    core_ps = core_period_ps();
    core_rise_offset_ps = core_ps - core_ps / 2;
    void'($value$plusargs("test=%s", test_name));
    reg_phase_ps = phase_of_test(test_name);
    void'($value$plusargs("reg_phase_ps=%d", reg_phase_ps));
    period_ns = 4.0;
    void'($value$plusargs("reg_period_ns=%f", period_ns));
    reg_period_ps = int'($rtoi(period_ns * 1000.0 + 0.5));
    edge_ps = 0;
    next_ps = reg_phase_ps;
    forever begin
      while (next_ps % core_ps == 0 || next_ps % core_ps == core_rise_offset_ps)
        next_ps++;
      #((next_ps - edge_ps) / 1000.0);
      reg_clk = ~reg_clk;
      edge_ps = next_ps;
      next_ps = edge_ps + reg_period_ps / 2;
    end
  end

  // stimulus per lane

  int traffic [LANES];
  int valid_percent [LANES];
  int constant_sample [LANES];
  int main_cursor [LANES];
  int post_cursor [LANES];
  int noise [LANES];
  logic [1:0] channel_last [LANES];

  // blocks of the last DEPTH cycles
  logic sent_valid [LANES][DEPTH];
  logic [399:0] sent_data [LANES][DEPTH];
  logic [99:0] sent_gray [LANES][DEPTH];
  logic sent_channel [LANES][DEPTH];
  logic sent_static [LANES][DEPTH];

  // checks enabled by runs
  bit core_check_on = 1'b0;
  bit reg_check_on = 1'b0;
  longint valid_check_from = 0;
  logic [LANES-1:0] symbol_check = '0;
  logic [LANES-1:0] static_check = '0;
  logic signed [7:0] table_ref [LANES][16];
  logic [15:0] table_acc [LANES][16];
  logic [1:0] last_level [LANES];

  // the acquisition length changes only while no sequencer is in acquire, because Egeria-DFE
  // interface, Adaptation sequencers, does not say whether a running count uses the new one
  int acquisition_length = -1;

  // measurement
  bit count_on = 1'b0;
  longint output_blocks = 0;
  bit latency_armed = 1'b0;
  longint latency_in = -1;
  longint latency_out = -1;
  longint symbols_checked = 0;
  longint static_checked = 0;

  initial begin
    for (int k = 0; k < LANES; k++) begin
      traffic[k] = TRAFFIC_RANDOM;
      valid_percent[k] = 0;
      constant_sample[k] = 0;
      main_cursor[k] = int'(16.0 * 32.0 * (0.80 + 0.0125 * k));
      post_cursor[k] = int'(main_cursor[k] * (0.08 + 0.015 * k));
      noise[k] = 16 * (3 + k % 5);
      channel_last[k] = 2'd0;
      last_level[k] = 2'd0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        sent_valid[k][slot] = 1'b0;
        sent_data[k][slot] = '0;
        sent_gray[k][slot] = '0;
        sent_channel[k][slot] = 1'b0;
        sent_static[k][slot] = 1'b0;
      end
    end
    reset_tables();
  end

  function automatic logic signed [7:0] nominal(int level);
    case (level)
      0: return -8'sd96;
      1: return -8'sd32;
      2: return 8'sd32;
      default: return 8'sd96;
    endcase
  endfunction

  function automatic logic [1:0] gray(logic [1:0] level);
    return {level[1], level[1] ^ level[0]};
  endfunction

  function automatic logic [1:0] level_of(logic [1:0] code);
    return {code[1], code[1] ^ code[0]};
  endfunction

  // independent slicer, static table
  function automatic logic [99:0] slice_block(int lane, logic [399:0] data, logic [1:0] state);
    logic [99:0] decisions;
    logic [1:0] previous;
    logic [1:0] level;
    logic signed [8:0] threshold [4][3];
    logic signed [8:0] sample;
    for (int p = 0; p < 4; p++)
      for (int m = 0; m < 3; m++)
        threshold[p][m] = (9'(table_ref[lane][4 * p + m]) + 9'(table_ref[lane][4 * p + m + 1])) >>> 1;
    previous = state;
    for (int i = 0; i < SAMPLES; i++) begin
      sample = 9'(signed'(data[8 * i +: 8]));
      if (sample >= threshold[previous][2])
        level = 2'd3;
      else if (sample >= threshold[previous][1])
        level = 2'd2;
      else if (sample >= threshold[previous][0])
        level = 2'd1;
      else
        level = 2'd0;
      decisions[2 * i +: 2] = gray(level);
      previous = level;
    end
    return decisions;
  endfunction

  // core domain

  always @(negedge clk) begin
    cycle = cycle + 1;
    watch_model();
    check_core();
    drive_core();
    -> core_tick;
  end

  // the sweeps are steered by these model signals, which the design does not show at its ports
  longint state_cycle [LANES][4];
  logic [1:0] model_state [LANES];
  logic model_pending [LANES];
  int pending_cleared [LANES];
  longint report_cycle [LANES];
  longint clear_cycle [LANES];
  logic [1:0] model_port_state = 2'd0;

  initial
    for (int k = 0; k < LANES; k++) begin
      model_state[k] = SEQ_OFF;
      model_pending[k] = 1'b0;
      pending_cleared[k] = 0;
      report_cycle[k] = 0;
      clear_cycle[k] = -1;
      for (int state = 0; state < 4; state++)
        state_cycle[k][state] = 0;
    end

  task automatic watch_model();
    logic [1:0] state;
    for (int k = 0; k < LANES; k++) begin
      state = 2'(model.sequencer_state[k]);
      if (state !== model_state[k]) begin
        if (model_pending[k] && model_state[k] == SEQ_TRACK && !model.sequencer_pending[k])
          pending_cleared[k]++;
        state_cycle[k][state] = cycle;
      end
      model_state[k] = state;
      model_pending[k] = model.sequencer_pending[k];
    end

    // a clear shows in the port state one cycle after its grant
    if (model.chain_rpt_valid[0] === 1'b1)
      report_cycle[model.chain_rpt_lane[0]] = cycle;
    state = 2'(model.core_state);
    if (model_port_state == 2'd1 && state == 2'd2 && model.core_write && model.core_addr[15:4] == ERR_COUNT[15:4])
      clear_cycle[model.core_addr[3:0]] = cycle - 1;
    model_port_state = state;
  endtask

  task automatic check_core();
    int slot;
    logic [99:0] lane_out;
    logic [99:0] expected;
    bit strict;
    if (!core_check_on)
      return;
    slot = int'((cycle - LATENCY) % DEPTH);
    strict = core_rst_n && cycle >= valid_check_from;

    if ($isunknown(fec_valid))
      fail($sformatf("fec_valid is unknown: %b", fec_valid));
    if (fec_valid !== model_fec_valid)
      fail($sformatf("fec_valid differs from the model: design %h, model %h", fec_valid, model_fec_valid));

    for (int k = 0; k < LANES; k++) begin
      lane_out = fec_data[100 * k +: 100];
      if (model_known[k]) begin
        if ($isunknown(lane_out))
          fail($sformatf("lane %0d: fec_data is unknown", k));
        if (lane_out !== model_fec_data[100 * k +: 100])
          fail($sformatf("lane %0d: fec_data differs from the model at decision %0d: design %h, model %h",
                         k, first_difference(lane_out, model_fec_data[100 * k +: 100]), lane_out,
                         model_fec_data[100 * k +: 100]));
      end

      if (fec_valid[k] && !sent_valid[k][slot])
        fail($sformatf("lane %0d: fec_valid high but no valid block was presented %0d cycles earlier", k, LATENCY));
      if (strict && !fec_valid[k] && sent_valid[k][slot])
        fail($sformatf("lane %0d: the valid block presented %0d cycles earlier left with fec_valid low", k, LATENCY));

      if (symbol_check[k] && fec_valid[k] && sent_channel[k][slot]) begin
        symbols_checked += SAMPLES;
        if (lane_out !== sent_gray[k][slot])
          fail($sformatf("lane %0d: decision %0d is level %0d, the transmitted symbol is level %0d", k,
                         first_difference(lane_out, sent_gray[k][slot]),
                         level_of(lane_out[2 * first_difference(lane_out, sent_gray[k][slot]) +: 2]),
                         level_of(sent_gray[k][slot][2 * first_difference(lane_out, sent_gray[k][slot]) +: 2])));
      end

      if (sent_static[k][slot] && model_known[k]) begin
        expected = slice_block(k, sent_data[k][slot], last_level[k]);
        static_checked += SAMPLES;
        if (lane_out !== expected)
          fail($sformatf("lane %0d: decision %0d is %b, the table gives %b", k, first_difference(lane_out, expected),
                         lane_out[2 * first_difference(lane_out, expected) +: 2],
                         expected[2 * first_difference(lane_out, expected) +: 2]));
      end

      if (fec_valid[k])
        last_level[k] = level_of(lane_out[99:98]);
    end

    if (count_on)
      for (int k = 0; k < LANES; k++)
        output_blocks += longint'(fec_valid[k]);
    if (latency_in >= 0 && latency_out < 0 && fec_valid[0])
      latency_out = cycle;
  endtask

  function automatic int first_difference(logic [99:0] a, logic [99:0] b);
    for (int i = 0; i < SAMPLES; i++)
      if (a[2 * i +: 2] !== b[2 * i +: 2])
        return i;
    return 0;
  endfunction

  task automatic drive_core();
    int slot;
    logic valid;
    logic [399:0] block;
    logic [99:0] symbols;
    logic [31:0] bits;
    logic [1:0] previous;
    logic [1:0] level;
    int value;
    slot = int'(cycle % DEPTH);
    for (int k = 0; k < LANES; k++) begin
      valid = valid_percent[k] >= 100 || (valid_percent[k] > 0 && $urandom_range(99) < valid_percent[k]);
      symbols = '0;
      if (traffic[k] == TRAFFIC_CONSTANT) begin
        for (int i = 0; i < SAMPLES; i++)
          block[8 * i +: 8] = 8'(constant_sample[k]);
      end else if (traffic[k] == TRAFFIC_CHANNEL && valid) begin
        previous = channel_last[k];
        for (int i = 0; i < SAMPLES; i++) begin
          if (i % 16 == 0)
            bits = $urandom;
          level = bits[2 * (i % 16) +: 2];
          value = main_cursor[k] * amplitude(level) + post_cursor[k] * amplitude(previous)
                + int'($urandom_range(2 * noise[k])) - noise[k];
          value = (value + 8) >>> 4;
          if (value > 127)
            value = 127;
          if (value < -128)
            value = -128;
          block[8 * i +: 8] = 8'(value);
          symbols[2 * i +: 2] = gray(level);
          previous = level;
        end
        channel_last[k] = previous;
      end else begin
        for (int w = 0; w < 13; w++) begin
          bits = $urandom;
          if (w < 12)
            block[32 * w +: 32] = bits;
          else
            block[384 +: 16] = bits[15:0];
        end
      end

      if (latency_armed && k == 0 && valid) begin
        latency_in = cycle;
        latency_armed = 1'b0;
      end

      ffe_valid[k] = valid;
      ffe_data[400 * k +: 400] = block;
      sent_valid[k][slot] = valid;
      sent_data[k][slot] = block;
      sent_gray[k][slot] = symbols;
      sent_channel[k][slot] = valid && traffic[k] == TRAFFIC_CHANNEL;
      sent_static[k][slot] = static_check[k];
    end
  endtask

  function automatic int amplitude(logic [1:0] level);
    return 2 * int'(level) - 3;
  endfunction

  // register port checks, 1 ps after each edge

  bit ack_before = 1'b0;
  bit request_is_write = 1'b0;
  bit reg_reset_window = 1'b0;
  int reg_reset_cycles = 0;
  longint core_fall_ps = 0;
  longint core_rise_ps = 0;
  longint ack_rise_ps = -1;

  always @(posedge reg_clk) begin
    #0.001;
    check_register_port();
  end

  task automatic check_register_port();
    longint now;
    now = now_ps();
    reg_reset_cycles = reg_rst_n ? 0 : reg_reset_cycles + 1;
    if (!reg_check_on) begin
      ack_before = reg_ack === 1'b1;
      return;
    end

    if ($isunknown({reg_ack, reg_rdata}))
      fail($sformatf("reg_ack %b or reg_rdata %h is unknown", reg_ack, reg_rdata));
    if (reg_ack !== model_reg_ack)
      fail($sformatf("reg_ack is %b, the model has %b (request 0x%04h)", reg_ack, model_reg_ack, reg_addr));
    if (reg_rdata !== model_reg_rdata)
      fail($sformatf("reg_rdata is %h, the model has %h (reg_ack %b)", reg_rdata, model_reg_rdata, reg_ack));

    // reg_rst_n reaches the port through two synchronizer stages, so the port may still
    // complete a transfer in the first two cycles after the pin falls
    if (reg_ack && !ack_before && !reg_req && !(reg_reset_cycles inside {[1:2]}))
      fail("reg_ack rose without reg_req");
    if (reg_ack && ack_before && !reg_req)
      fail("reg_ack stayed high in the cycle after reg_req fell");
    if (!reg_ack && ack_before && reg_req && !reg_reset_window)
      fail("reg_ack fell while reg_req was high");
    if (reg_ack && request_is_write && reg_rdata != 0)
      fail($sformatf("reg_rdata is %h for a write", reg_rdata));
    if (reg_reset_cycles >= 3 && (reg_ack || reg_rdata != 0))
      fail("reg_ack and reg_rdata are not cleared by reg_rst_n");

    // an ack may still rise for a completion seen before the core reset, and otherwise no
    // earlier than LANES + 5 clk cycles and one reg_clk cycle after the pin rises
    if (reg_ack && !ack_before) begin
      ack_rise_ps = now;
      if (!(now - core_fall_ps < 3 * clk_period_ps + 4 * reg_period_ps
            || (core_rst_n && now - core_rise_ps >= (LANES + 5) * clk_period_ps + reg_period_ps)))
        fail("reg_ack rose while the core side was in reset");
    end
    ack_before = reg_ack;
  endtask

  // host

  longint accesses = 0;

  task automatic scramble_request();
    reg_write = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic raise_request(input logic write, input logic [15:0] address, input logic [31:0] data);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    request_is_write = write;
  endtask

  task automatic finish_request(output logic [31:0] rdata);
    int waited;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT)
        fail($sformatf("no reg_ack within %0d reg_clk cycles for 0x%04h", ACK_TIMEOUT, reg_addr));
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    scramble_request();
    wait_ack_low();
    accesses++;
  endtask

  task automatic wait_ack_low();
    int waited;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT)
        fail("reg_ack stays high");
    end
  endtask

  task automatic host_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] rdata);
    @(negedge reg_clk);
    raise_request(write, address, data);
    finish_request(rdata);
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    host_access(1'b1, address, data, rdata);
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] rdata);
    host_access(1'b0, address, '0, rdata);
  endtask

  task automatic host_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    host_read(address, rdata);
    if (rdata !== expected)
      fail($sformatf("read of %s returned %h, expected %h", register_name(address), rdata, expected));
  endtask

  function automatic logic [15:0] lane_reg(int lane, logic [7:0] register);
    return 16'h8000 + 16'(lane * 256) + 16'(register);
  endfunction

  function automatic string register_name(logic [15:0] address);
    if (address == ID)
      return "ID";
    if (address == SEQ_CFG)
      return "SEQ_CFG";
    if (address[15:4] == 12'h001)
      return $sformatf("SEQ_CTRL[%0d]", address[3:0]);
    if (address[15:4] == 12'h002)
      return $sformatf("ERR_COUNT[%0d]", address[3:0]);
    if (address[15:13] == 3'b100) begin
      case (address[7:0])
        ADAPT_CTRL: return $sformatf("lane %0d ADAPT_CTRL", address[12:8]);
        ERR_LIMIT: return $sformatf("lane %0d ERR_LIMIT", address[12:8]);
        STATUS: return $sformatf("lane %0d STATUS", address[12:8]);
        default:
          if (address[7:4] == 4'h1)
            return $sformatf("lane %0d ACC[%0d]", address[12:8], address[3:0]);
      endcase
      return $sformatf("lane %0d address 0x%02h", address[12:8], address[7:0]);
    end
    return $sformatf("address 0x%04h", address);
  endfunction

  function automatic logic [31:0] seq_cfg(int length, int fine, int coarse);
    return {16'(length), 9'd0, 3'(fine), 1'b0, 3'(coarse)};
  endfunction

  function automatic logic [31:0] adapt_value(logic enable, int step);
    return {25'd0, 3'(step), 3'd0, enable};
  endfunction

  function automatic logic [31:0] acc_reset(int entry);
    return {16'd0, nominal(entry % 4), 8'd0};
  endfunction

  // table writes, tracked for the slicer
  task automatic write_table(int lane, int entry, logic [15:0] value);
    logic was_on;
    was_on = static_check[lane];
    static_check[lane] = 1'b0;
    host_write(lane_reg(lane, ACC + 8'(entry)), {16'($urandom), value});
    table_ref[lane][entry] = signed'(value[15:8]);
    table_acc[lane][entry] = value;
    repeat (2) @(core_tick);
    static_check[lane] = was_on;
  endtask

  task automatic reset_tables();
    for (int k = 0; k < LANES; k++)
      for (int j = 0; j < 16; j++) begin
        table_ref[k][j] = nominal(j % 4);
        table_acc[k][j] = {nominal(j % 4), 8'd0};
      end
  endtask

  // traffic and timing

  task automatic wait_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic set_traffic(int lane, int kind, int percent);
    traffic[lane] = kind;
    valid_percent[lane] = percent;
  endtask

  task automatic set_traffic_all(int kind, int percent);
    for (int k = 0; k < LANES; k++)
      set_traffic(k, kind, percent);
  endtask

  task automatic quiet_all();
    for (int k = 0; k < LANES; k++)
      valid_percent[k] = 0;
  endtask

  // resets

  task automatic core_reset(int length);
    @(core_tick);
    core_rst_n = 1'b0;
    core_fall_ps = now_ps();
    static_check = '0;
    symbol_check = '0;
    for (int k = 0; k < LANES; k++)
      for (int slot = 0; slot < DEPTH; slot++)
        sent_static[k][slot] = 1'b0;
    repeat (length) @(core_tick);
    core_rst_n = 1'b1;
    core_rise_ps = now_ps();
    valid_check_from = cycle + LANES + 12;
    frame_base = cycle;
    reset_tables();
    acquisition_length = -1;
  endtask

  task automatic reg_reset(int length);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_reset_window = 1'b1;
    repeat (length) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_reset_window = 1'b0;
  endtask

  // the state s of a lane is 0 after a reset with no valid block
  task automatic restart_static_check(logic [LANES-1:0] lanes);
    for (int k = 0; k < LANES; k++)
      if (lanes[k])
        last_level[k] = 2'd0;
    static_check = lanes;
  endtask

  task automatic power_up();
    fork
      begin
        repeat (CORE_RESET_MIN) @(core_tick);
        core_rst_n = 1'b1;
        core_rise_ps = now_ps();
        frame_base = cycle;
      end
      begin
        repeat (REG_RESET_MIN) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    wait_cycles(LANES + 12);
    valid_check_from = cycle + LATENCY + 2;
    core_check_on = 1'b1;
    reg_check_on = 1'b1;
  endtask

  // runs

  task automatic run_workload();
    logic [31:0] data;
    int window;
    window = 256;
    set_traffic_all(TRAFFIC_CHANNEL, 90);

    // margin events on some lanes
    host_write(lane_reg(0, ERR_LIMIT), 32'd6);
    host_write(lane_reg(9, ERR_LIMIT), 32'd10);
    host_write(lane_reg(15, ERR_LIMIT), 32'd4);

    // acquire, then track
    host_write(SEQ_CFG, seq_cfg(300, 2, 6));
    host_expect(SEQ_CFG, seq_cfg(300, 2, 6));
    for (int k = 0; k < LANES; k++)
      host_write(SEQ_CTRL + 16'(k), 32'(SEQ_ACQUIRE));
    host_expect(SEQ_CTRL + 16'd15, 32'(SEQ_ACQUIRE));
    host_expect(lane_reg(15, ADAPT_CTRL), adapt_value(1'b1, 6));
    wait_cycles(320);
    for (int k = 0; k < LANES; k++)
      host_expect(SEQ_CTRL + 16'(k), 32'(SEQ_TRACK));
    host_expect(lane_reg(0, ADAPT_CTRL), adapt_value(1'b1, 2));
    host_expect(lane_reg(15, ADAPT_CTRL), adapt_value(1'b1, 2));

    // adapted decisions
    wait_cycles(100);
    symbol_check = '1;

    // full rate after a gap
    quiet_all();
    wait_cycles(LATENCY + 4);
    latency_armed = 1'b1;
    for (int k = 0; k < LANES; k++)
      valid_percent[k] = 100;
    while (latency_in < 0)
      @(core_tick);
    wait_cycles(LATENCY - 1);
    count_on = 1'b1;
    wait_cycles(window);
    count_on = 1'b0;
    for (int k = 0; k < LANES; k++)
      valid_percent[k] = 90;

    $display("FIGURE symbols_per_cycle %0d", output_blocks * SAMPLES / window);
    $display("FIGURE latency_cycles %0d", latency_out - latency_in);
    if (output_blocks != LANES * window)
      fail($sformatf("%0d valid blocks left in %0d cycles of full-rate input, expected %0d", output_blocks, window,
                     LANES * window));
    if (latency_out - latency_in != LATENCY)
      fail($sformatf("latency is %0d cycles, expected %0d", latency_out - latency_in, LATENCY));

    // counters under traffic
    for (int k = 0; k < LANES; k++) begin
      host_read(ERR_COUNT + 16'(k), data);
      if ((k == 0 || k == 9 || k == 15) && data == 0)
        fail($sformatf("ERR_COUNT[%0d] counted no margin events with a limit below the noise", k));
    end
    host_read(lane_reg(4, STATUS), data);
    host_read(lane_reg(15, STATUS), data);

    // table writes meeting updates
    symbol_check = '0;
    host_write(lane_reg(2, ACC + 8'd5), 32'h0000_2345);
    host_read(lane_reg(2, ACC + 8'd5), data);
    host_write(lane_reg(13, ACC + 8'd10), 32'h0000_1F00);
    host_read(lane_reg(13, ACC + 8'd10), data);
    for (int k = 0; k < LANES; k += 5)
      host_write(SEQ_CTRL + 16'(k), 32'(SEQ_FREEZE));
    host_expect(lane_reg(5, ADAPT_CTRL), adapt_value(1'b0, 2));
    wait_cycles(40);
  endtask

  task automatic run_top_registers();
    logic [31:0] data;
    logic [31:0] config_value;
    logic [15:0] address;
    logic [31:0] patterns [5];
    set_traffic_all(TRAFFIC_RANDOM, 75);
    restart_static_check('1);

    // identity and configuration
    host_expect(ID, {16'd0, 8'(ERR_SLICERS), 8'(LANES)});
    host_write(ID, 32'hFFFF_FFFF);
    host_expect(ID, {16'd0, 8'(ERR_SLICERS), 8'(LANES)});
    host_expect(SEQ_CFG, SEQ_CFG_RESET);
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5555_5555, 32'hAAAA_AAAA, $urandom};
    foreach (patterns[i]) begin
      host_write(SEQ_CFG, patterns[i]);
      host_expect(SEQ_CFG, patterns[i] & SEQ_CFG_MASK);
    end

    // sequencer states, both ways
    static_check = '0;
    host_write(SEQ_CFG, 32'hFFFF_0077);
    for (int k = 0; k < LANES; k++)
      host_write(SEQ_CTRL + 16'(k), {30'($urandom), 2'(k)});
    for (int k = 0; k < LANES; k++)
      host_expect(SEQ_CTRL + 16'(k), 32'(k % 4));
    for (int k = 0; k < LANES; k++)
      host_write(SEQ_CTRL + 16'(k), {30'($urandom), 2'(3 - k % 4)});
    for (int k = 0; k < LANES; k++)
      host_expect(SEQ_CTRL + 16'(k), 32'(3 - k % 4));
    for (int k = 0; k < LANES; k++)
      host_write(SEQ_CTRL + 16'(k), 32'(SEQ_OFF));

    // error counters
    for (int k = 0; k < LANES; k += 5)
      host_write(lane_reg(k, ERR_LIMIT), 32'd0);
    set_traffic_all(TRAFFIC_RANDOM, 100);
    wait_cycles(3 * FRAME);
    quiet_all();
    wait_cycles(3 * FRAME);
    for (int k = 0; k < LANES; k++) begin
      host_read(ERR_COUNT + 16'(k), data);
      if (k % 5 == 0 && data == 0)
        fail($sformatf("ERR_COUNT[%0d] counted no margin events under random data and a limit of 0", k));
    end
    for (int k = 0; k < LANES; k += 5)
      host_write(lane_reg(k, ERR_LIMIT), ERR_LIMIT_RESET);
    for (int k = 0; k < LANES; k++)
      host_write(ERR_COUNT + 16'(k), $urandom);
    for (int k = 0; k < LANES; k++)
      host_expect(ERR_COUNT + 16'(k), 32'd0);
    set_traffic_all(TRAFFIC_RANDOM, 60);

    // unmapped top addresses
    config_value = seq_cfg(16'h3C5A, 5, 3);
    host_write(SEQ_CFG, config_value);
    for (int a = 2; a < 16; a++)
      check_unmapped(16'(a));
    for (int b = 6; b < 15; b++) begin
      check_unmapped(ID ^ 16'(1 << b));
      check_unmapped(SEQ_CFG ^ 16'(1 << b));
      check_unmapped((SEQ_CTRL + 16'd5) ^ 16'(1 << b));
      check_unmapped((ERR_COUNT + 16'd9) ^ 16'(1 << b));
    end
    check_unmapped(16'h0030);
    check_unmapped(16'h003F);
    check_unmapped(16'h1FFF);
    check_unmapped(16'h7FFF);
    check_unmapped(16'hFFFF);
    check_unmapped(16'hA001);
    check_unmapped(16'hA000);
    host_expect(SEQ_CFG, config_value);
    host_expect(SEQ_CTRL + 16'd5, 32'(SEQ_OFF));
    host_read(ERR_COUNT + 16'd9, data);

    // lanes without a tile
    check_unmapped(lane_reg(16, ERR_LIMIT));
    check_unmapped(lane_reg(17, ADAPT_CTRL));
    check_unmapped(lane_reg(24, ERR_LIMIT));
    check_unmapped(lane_reg(31, ERR_LIMIT));
    check_unmapped(lane_reg(31, ACC + 8'd15));
    host_expect(lane_reg(0, ERR_LIMIT), ERR_LIMIT_RESET);
    host_expect(lane_reg(1, ADAPT_CTRL), 32'd0);
    host_expect(lane_reg(8, ERR_LIMIT), ERR_LIMIT_RESET);
    host_expect(lane_reg(15, ERR_LIMIT), ERR_LIMIT_RESET);
    host_read(lane_reg(15, ACC + 8'd15), data);
  endtask

  // write, then expect 0
  task automatic check_unmapped(logic [15:0] address);
    host_write(address, 32'h0000_0077 | ($urandom & 32'hFFFF_FF00) | 32'h0000_0001);
    host_expect(address, 32'd0);
  endtask

  task automatic run_lane_registers();
    logic [31:0] data;
    logic [15:0] value;
    int lanes [4];
    set_traffic_all(TRAFFIC_RANDOM, 80);
    restart_static_check('1);

    // reset values
    for (int j = 0; j < 16; j++)
      host_expect(lane_reg(0, ACC + 8'(j)), acc_reset(j));
    lanes = '{1, 6, 11, 15};
    foreach (lanes[i]) begin
      host_expect(lane_reg(lanes[i], ADAPT_CTRL), 32'd0);
      host_expect(lane_reg(lanes[i], ERR_LIMIT), ERR_LIMIT_RESET);
      host_expect(lane_reg(lanes[i], ACC + 8'(lanes[i])), acc_reset(lanes[i]));
    end

    // fields of lane 0
    lane_fields(0);

    // tile addressing
    foreach (lanes[i]) begin
      host_write(lane_reg(lanes[i], ERR_LIMIT), 32'(8'hA0 + 8'(lanes[i])));
      write_table(lanes[i], 3, 16'h1100 + 16'(lanes[i]));
    end
    host_expect(lane_reg(0, ERR_LIMIT), ERR_LIMIT_RESET);
    foreach (lanes[i]) begin
      host_expect(lane_reg(lanes[i], ERR_LIMIT), 32'(8'hA0 + 8'(lanes[i])));
      host_expect(lane_reg(lanes[i], ACC + 8'd3), 32'h1100 + 32'(lanes[i]));
      host_write(lane_reg(lanes[i], ERR_LIMIT), ERR_LIMIT_RESET);
    end
    host_write(lane_reg(15, STATUS), 32'hFFFF_FFFF);
    host_read(lane_reg(15, STATUS), data);
    if ((data & 32'hFC00_FFFC) != 0)
      fail($sformatf("lane 15 STATUS has unlisted bits set: %h", data));
    check_unmapped(lane_reg(15, 8'h03));
    check_unmapped(lane_reg(15, 8'h21));

    // random tables, unordered thresholds
    foreach (lanes[i]) begin
      for (int j = 0; j < 16; j++) begin
        value = 16'($urandom);
        if (j == 1)
          value = 16'h7FFF;
        if (j == 2)
          value = 16'h8000;
        write_table(lanes[i], j, value);
      end
      if (lanes[i] == 11)
        for (int j = 0; j < 16; j++)
          host_expect(lane_reg(11, ACC + 8'(j)), {16'd0, table_acc[11][j]});
    end
    wait_cycles(200);
  endtask

  task automatic lane_fields(int lane);
    logic [31:0] data;
    logic [15:0] value;

    // ADAPT_CTRL
    host_write(lane_reg(lane, ADAPT_CTRL), 32'hFFFF_FFFE);
    host_expect(lane_reg(lane, ADAPT_CTRL), adapt_value(1'b0, 7));
    host_write(lane_reg(lane, ADAPT_CTRL), 32'h8000_0000);
    host_expect(lane_reg(lane, ADAPT_CTRL), 32'd0);

    // ERR_LIMIT
    host_write(lane_reg(lane, ERR_LIMIT), 32'hFFFF_FF55);
    host_expect(lane_reg(lane, ERR_LIMIT), 32'h55);
    host_write(lane_reg(lane, ERR_LIMIT), 32'h0000_00AA);
    host_expect(lane_reg(lane, ERR_LIMIT), 32'hAA);
    host_write(lane_reg(lane, ERR_LIMIT), 32'hFFFF_FFFF);
    host_expect(lane_reg(lane, ERR_LIMIT), 32'hFF);
    host_write(lane_reg(lane, ERR_LIMIT), ERR_LIMIT_RESET);

    // STATUS is read only
    host_write(lane_reg(lane, STATUS), 32'hFFFF_FFFF);
    host_read(lane_reg(lane, STATUS), data);
    if ((data & 32'hFC00_FFFC) != 0)
      fail($sformatf("lane %0d STATUS has unlisted bits set: %h", lane, data));

    // accumulators, both ways
    for (int j = 0; j < 16; j++) begin
      value = j % 2 == 0 ? 16'h55AA : 16'hAA55;
      write_table(lane, j, value ^ 16'(j));
    end
    for (int j = 0; j < 16; j++)
      host_expect(lane_reg(lane, ACC + 8'(j)), {16'd0, table_acc[lane][j]});

    // unmapped lane addresses
    check_unmapped(lane_reg(lane, 8'h03));
    check_unmapped(lane_reg(lane, 8'h0F));
    check_unmapped(lane_reg(lane, 8'h20));
    check_unmapped(lane_reg(lane, 8'h30));
    check_unmapped(lane_reg(lane, 8'h50));
    check_unmapped(lane_reg(lane, 8'h90));
    check_unmapped(lane_reg(lane, 8'h41));
    check_unmapped(lane_reg(lane, 8'h81));
    check_unmapped(lane_reg(lane, 8'h09));
    check_unmapped(lane_reg(lane, 8'h05));
    check_unmapped(lane_reg(lane, 8'hFF));
    host_expect(lane_reg(lane, ADAPT_CTRL), 32'd0);
    host_expect(lane_reg(lane, ERR_LIMIT), ERR_LIMIT_RESET);
    host_expect(lane_reg(lane, ACC), 32'h55AA);
  endtask

  task automatic run_adaptation();
    logic [31:0] data;
    logic [31:0] state;
    set_traffic_all(TRAFFIC_RANDOM, 80);

    // saturation and zero error
    set_traffic(3, TRAFFIC_CONSTANT, 100);
    constant_sample[3] = 127;
    set_traffic(4, TRAFFIC_CONSTANT, 100);
    constant_sample[4] = -128;
    set_traffic(5, TRAFFIC_CONSTANT, 100);
    constant_sample[5] = 96;
    set_traffic(6, TRAFFIC_CONSTANT, 100);
    constant_sample[6] = 90;
    host_write(lane_reg(4, ACC), 32'h0000_8100);
    host_write(lane_reg(3, ADAPT_CTRL), adapt_value(1'b1, 7));
    host_write(lane_reg(4, ADAPT_CTRL), adapt_value(1'b1, 7));
    host_write(lane_reg(5, ADAPT_CTRL), adapt_value(1'b1, 0));
    host_write(lane_reg(6, ADAPT_CTRL), adapt_value(1'b1, 0));
    wait_cycles(60);
    for (int k = 3; k <= 6; k++)
      host_write(lane_reg(k, ADAPT_CTRL), 32'd0);
    host_expect(lane_reg(3, ACC + 8'd15), 32'h0000_7FFF);
    // all error-sliced symbols of lane 4 fall in entry 0, so after saturating it moves from
    // 8000 in steps of ERR_SLICERS << 7
    host_read(lane_reg(4, ACC), data);
    if (!data[15] || (data - 32'h8000) % (ERR_SLICERS << 7) != 0)
      fail($sformatf("lane 4 ACC[0] is %h: it should have saturated at 8000 and moved in steps of %h", data,
                     ERR_SLICERS << 7));
    host_read(lane_reg(5, ACC + 8'd15), data);
    if (data <= 32'h6000 || data > 32'h6400)
      fail($sformatf("lane 5 ACC[15] is %h: a zero error must count as a positive sign", data));
    host_read(lane_reg(6, ACC + 8'd15), data);
    if (data >= 32'h6000 || data < 32'h5800)
      fail($sformatf("lane 6 ACC[15] is %h: a negative error must lower the entry", data));

    // every step value
    for (int k = 8; k < LANES; k++) begin
      set_traffic(k, k % 2 == 0 ? TRAFFIC_RANDOM : TRAFFIC_CHANNEL, 100);
      host_write(lane_reg(k, ADAPT_CTRL), adapt_value(1'b1, k - 8));
    end
    wait_cycles(40);
    for (int k = 8; k < LANES; k++)
      host_write(lane_reg(k, ADAPT_CTRL), 32'd0);
    for (int k = 8; k < LANES; k++)
      host_read(lane_reg(k, ACC + 8'(3 * k % 16)), data);

    // error limits at both ends
    host_write(lane_reg(0, ERR_LIMIT), 32'd0);
    host_write(lane_reg(1, ERR_LIMIT), 32'd255);
    host_write(lane_reg(2, ERR_LIMIT), 32'd254);
    host_write(lane_reg(7, ERR_LIMIT), 32'd128);
    set_traffic(0, TRAFFIC_RANDOM, 100);
    set_traffic(1, TRAFFIC_RANDOM, 100);
    set_traffic(2, TRAFFIC_CONSTANT, 100);
    constant_sample[2] = 127;
    host_write(lane_reg(2, ACC + 8'd15), 32'h0000_8000);
    wait_cycles(2 * FRAME);
    host_write(ERR_COUNT + 16'd1, 32'd0);
    host_write(ERR_COUNT + 16'd2, 32'd0);
    wait_cycles(3 * FRAME);
    host_read(ERR_COUNT + 16'd0, data);
    if (data < 1000)
      fail($sformatf("ERR_COUNT[0] is %0d with a limit of 0", data));
    host_expect(ERR_COUNT + 16'd1, 32'd0);
    host_read(ERR_COUNT + 16'd2, data);
    if (data == 0)
      fail("ERR_COUNT[2] stayed 0 with errors of 255 and a limit of 254");
    for (int k = 0; k < 3; k++)
      host_read(lane_reg(k, STATUS), data);
    host_read(lane_reg(7, STATUS), data);
    host_read(ERR_COUNT + 16'd7, data);

    // table write meeting an update
    host_write(lane_reg(7, ADAPT_CTRL), adapt_value(1'b1, 3));
    for (int j = 0; j < 4; j++) begin
      host_write(lane_reg(7, ACC + 8'(5 * j)), {16'd0, 16'($urandom)});
      host_read(lane_reg(7, ACC + 8'(5 * j)), data);
    end
    host_write(lane_reg(7, ADAPT_CTRL), 32'd0);

    // invalid blocks change nothing
    set_traffic(1, TRAFFIC_RANDOM, 0);
    wait_cycles(LATENCY + 4);
    host_read(lane_reg(1, STATUS), state);
    host_write(lane_reg(1, ADAPT_CTRL), adapt_value(1'b1, 7));
    wait_cycles(40);
    host_write(lane_reg(1, ADAPT_CTRL), 32'd0);
    for (int j = 0; j < 16; j += 5)
      host_expect(lane_reg(1, ACC + 8'(j)), acc_reset(j));
    host_read(lane_reg(1, STATUS), data);
    if (data[1:0] != state[1:0])
      fail($sformatf("lane 1 state moved from %0d to %0d without a valid block", state[1:0], data[1:0]));
  endtask

  task automatic run_frames();
    logic [31:0] data;
    logic [31:0] previous;
    set_traffic_all(TRAFFIC_RANDOM, 100);
    host_write(lane_reg(0, ERR_LIMIT), 32'd0);
    host_write(lane_reg(15, ERR_LIMIT), 32'd0);
    host_write(lane_reg(8, ERR_LIMIT), 32'd5);

    // clears in every frame cycle
    frame_sweep(1'b1);

    // clears meeting a report
    clear_meets_report(15);
    clear_meets_report(8);

    // lane requests in every frame cycle
    frame_sweep(1'b0);
    host_read(lane_reg(8, ERR_LIMIT), data);

    for (int k = 0; k < LANES; k++)
      host_read(ERR_COUNT + 16'(k), data);

    // no valid blocks, no events
    quiet_all();
    wait_cycles(3 * FRAME);
    host_read(ERR_COUNT + 16'd15, previous);
    wait_cycles(2 * FRAME);
    host_expect(ERR_COUNT + 16'd15, previous);
    host_read(lane_reg(15, STATUS), data);
    if (data[25:16] != 0)
      fail($sformatf("lane 15 reports %0d margin events without a valid block", data[25:16]));
  endtask

  // frame phase of the first clk edge that can sample a request raised now, which differs
  // from the phase at the chain master by a constant
  function automatic int request_phase();
    longint sample_ps;
    longint first_edge;
    sample_ps = now_ps() + reg_period_ps / 2;
    first_edge = (sample_ps - (clk_period_ps - clk_high_ps)) / clk_period_ps + 1;
    return int'(((first_edge - frame_base) % FRAME + FRAME) % FRAME);
  endfunction

  // raised at least three reg_clk cycles after the last request, when the port is surely
  // idle, so that only the clock phase sets the cycle in which the core sees it
  task automatic raise_in_phase(input int phase, input logic write, input logic [15:0] address,
                                input logic [31:0] data);
    repeat (2) @(negedge reg_clk);
    do
      @(negedge reg_clk);
    while (phase >= 0 && request_phase() != phase);
    raise_request(write, address, data);
  endtask

  // next missing frame phase first
  task automatic frame_sweep(bit clears);
    logic [31:0] data;
    bit covered [FRAME];
    int remaining;
    int phase;
    foreach (covered[i])
      covered[i] = 1'b0;
    remaining = FRAME;
    while (remaining > 0) begin
      repeat (2) @(negedge reg_clk);
      do
        @(negedge reg_clk);
      while (covered[request_phase()]);
      phase = request_phase();
      covered[phase] = 1'b1;
      remaining--;
      if (clears) begin
        raise_request(1'b1, ERR_COUNT, $urandom);
        finish_request(data);
        host_read(ERR_COUNT, data);
        if (data > 2 * ERR_SLICERS * FRAME)
          fail($sformatf("ERR_COUNT[0] is %0d just after a clear", data));
      end else begin
        if (phase % 2 == 0)
          raise_request(1'b1, lane_reg(8, ERR_LIMIT), 32'(phase + 1));
        else
          raise_request(1'b0, lane_reg(8, STATUS), 32'd0);
        finish_request(data);
      end
    end
  endtask

  // the first clear shows its offset from the report, and the second is moved by it
  task automatic clear_meets_report(int lane);
    logic [31:0] data;
    int phase;
    int offset;
    bit met;
    phase = 0;
    met = 1'b0;
    for (int trial = 0; trial < 6 && !met; trial++) begin
      raise_in_phase(phase, 1'b1, ERR_COUNT + 16'(lane), $urandom);
      finish_request(data);
      offset = int'(clear_cycle[lane] - report_cycle[lane]);
      if (offset > FRAME / 2)
        offset -= FRAME;
      met = offset == 0;
      host_read(ERR_COUNT + 16'(lane), data);
      if (data > 2 * ERR_SLICERS * FRAME)
        fail($sformatf("ERR_COUNT[%0d] is %0d just after a clear", lane, data));
      phase = ((phase - offset) % FRAME + FRAME) % FRAME;
    end
    if (!met)
      fail($sformatf("no clear of ERR_COUNT[%0d] met a report of lane %0d", lane, lane));
  endtask

  // poll SEQ_CTRL, return elapsed cycles
  task automatic wait_state(int lane, logic [1:0] state, output int elapsed);
    logic [31:0] data;
    longint start;
    start = cycle;
    do begin
      host_read(SEQ_CTRL + 16'(lane), data);
      if (cycle - start > 5000)
        fail($sformatf("sequencer %0d never reached state %0d", lane, state));
    end while (data[1:0] != state);
    elapsed = int'(cycle - start);
  endtask

  task automatic run_sequencer();
    logic [31:0] data;
    int elapsed;
    int short_time;
    int lanes [3];
    set_traffic_all(TRAFFIC_RANDOM, 80);

    // states seen by the lane
    host_write(SEQ_CFG, seq_cfg(120, 3, 5));
    host_write(SEQ_CTRL + 16'd3, 32'(SEQ_ACQUIRE));
    host_expect(SEQ_CTRL + 16'd3, 32'(SEQ_ACQUIRE));
    host_expect(lane_reg(3, ADAPT_CTRL), adapt_value(1'b1, 5));
    host_write(lane_reg(3, ADAPT_CTRL), adapt_value(1'b0, 6));
    host_expect(lane_reg(3, ADAPT_CTRL), adapt_value(1'b1, 5));
    wait_state(3, SEQ_TRACK, elapsed);
    host_expect(lane_reg(3, ADAPT_CTRL), adapt_value(1'b1, 3));
    host_write(lane_reg(3, ADAPT_CTRL), 32'd0);
    host_expect(lane_reg(3, ADAPT_CTRL), adapt_value(1'b1, 3));
    host_write(SEQ_CTRL + 16'd3, 32'(SEQ_FREEZE));
    host_expect(SEQ_CTRL + 16'd3, 32'(SEQ_FREEZE));
    host_expect(lane_reg(3, ADAPT_CTRL), adapt_value(1'b0, 3));
    host_write(lane_reg(3, ADAPT_CTRL), adapt_value(1'b1, 4));
    host_expect(lane_reg(3, ADAPT_CTRL), adapt_value(1'b0, 3));
    host_write(SEQ_CTRL + 16'd3, 32'(SEQ_OFF));
    host_expect(lane_reg(3, ADAPT_CTRL), 32'd0);
    host_write(lane_reg(3, ADAPT_CTRL), adapt_value(1'b1, 4));
    host_expect(lane_reg(3, ADAPT_CTRL), adapt_value(1'b1, 4));
    host_write(SEQ_CTRL + 16'd3, 32'(SEQ_TRACK));
    host_expect(SEQ_CTRL + 16'd3, 32'(SEQ_TRACK));
    host_expect(lane_reg(3, ADAPT_CTRL), adapt_value(1'b1, 3));
    host_write(SEQ_CTRL + 16'd3, 32'(SEQ_OFF));
    host_expect(lane_reg(3, ADAPT_CTRL), 32'd0);

    // one sequencer per lane
    host_write(SEQ_CFG, seq_cfg(16'hFFFF, 6, 2));
    lanes = '{2, 7, 13};
    foreach (lanes[i])
      host_write(SEQ_CTRL + 16'(lanes[i]), 32'(i + 1));
    foreach (lanes[i])
      host_expect(lane_reg(lanes[i], ADAPT_CTRL), adapt_value(i != 2, i == 0 ? 2 : 6));
    foreach (lanes[i])
      host_write(SEQ_CTRL + 16'(lanes[i]), 32'(SEQ_OFF));

    // steps taken at send time
    host_write(SEQ_CFG, seq_cfg(150, 7, 2));
    host_write(SEQ_CTRL + 16'd12, 32'(SEQ_ACQUIRE));
    host_write(SEQ_CFG, seq_cfg(150, 1, 4));
    host_expect(lane_reg(12, ADAPT_CTRL), adapt_value(1'b1, 2));
    wait_state(12, SEQ_TRACK, elapsed);
    host_expect(lane_reg(12, ADAPT_CTRL), adapt_value(1'b1, 1));
    host_write(SEQ_CTRL + 16'd12, 32'(SEQ_OFF));

    // acquisition length
    host_write(SEQ_CFG, seq_cfg(40, 2, 6));
    host_write(SEQ_CTRL + 16'd0, 32'(SEQ_ACQUIRE));
    wait_state(0, SEQ_TRACK, short_time);
    host_write(SEQ_CFG, seq_cfg(240, 2, 6));
    host_write(SEQ_CTRL + 16'd0, 32'(SEQ_ACQUIRE));
    wait_state(0, SEQ_TRACK, elapsed);
    if (elapsed - short_time < 200 - 40 || elapsed - short_time > 200 + 40)
      fail($sformatf("acquisition lengths 40 and 240 took %0d and %0d cycles", short_time, elapsed));
    host_write(SEQ_CTRL + 16'd0, 32'(SEQ_OFF));

    // track during the acquire write
    for (int length = 0; length < 5; length += 2) begin
      host_write(SEQ_CFG, seq_cfg(length, 5, 1));
      host_write(SEQ_CTRL + 16'd15, 32'(SEQ_ACQUIRE));
      host_expect(SEQ_CTRL + 16'd15, 32'(SEQ_TRACK));
      host_expect(lane_reg(15, ADAPT_CTRL), adapt_value(1'b1, 5));
      host_write(SEQ_CTRL + 16'd15, 32'(SEQ_OFF));
    end

    sequencer_meets_host();
    sequencer_turned_off_while_queued();
  endtask

  // the host write of SEQ_CTRL[1] is placed in the cycle of the change to track and in the
  // cycle before it. grants move in whole reg_clk cycles, so the acquisition length is set
  // from the host timing that the model saw in the previous trial. a later host write waits
  // 7 cycles for the sequencer's own write.
  task automatic sequencer_meets_host();
    int length;
    int offset;
    int host_delay;
    bit [1:0] reached;
    length = 30;
    reached = '0;
    for (int trial = 0; trial < 24 && reached != 2'b11; trial++) begin
      host_write(SEQ_CFG, seq_cfg(length, 6, 4));
      host_write(SEQ_CTRL + 16'd1, 32'(SEQ_ACQUIRE));
      host_write(SEQ_CTRL + 16'd1, 32'(SEQ_FREEZE));
      host_expect(SEQ_CTRL + 16'd1, 32'(SEQ_FREEZE));
      host_expect(lane_reg(1, ADAPT_CTRL), adapt_value(1'b0, 6));
      if (state_cycle[1][SEQ_TRACK] > state_cycle[1][SEQ_ACQUIRE]) begin
        offset = int'(state_cycle[1][SEQ_FREEZE] - state_cycle[1][SEQ_TRACK]);
        host_delay = length + 2;
      end else begin
        offset = int'(state_cycle[1][SEQ_FREEZE] - state_cycle[1][SEQ_ACQUIRE]) - length - 1;
        host_delay = length + 1 + offset;
      end
      if (offset == 0 || offset == -1)
        reached[offset + 1] = 1'b1;
      length = host_delay - 1 - (reached[1] ? -1 : 0);
    end
    if (reached != 2'b11)
      fail($sformatf("the host writes of SEQ_CTRL[1] met the change to track at offsets %b only", reached));
    host_write(SEQ_CTRL + 16'd1, 32'(SEQ_OFF));
  endtask

  // lane 2's track write becomes pending while lane 15's waits behind a host read, and the
  // host turns sequencer 2 off in that window. the host's own ADAPT_CTRL write must then stand.
  task automatic sequencer_turned_off_while_queued();
    logic [31:0] data;
    host_write(SEQ_CFG, seq_cfg(150, 2, 6));
    for (int delay = 48; delay <= 64; delay += 4) begin
      host_write(SEQ_CTRL + 16'd15, 32'(SEQ_ACQUIRE));
      host_write(SEQ_CTRL + 16'd2, 32'(SEQ_ACQUIRE));
      wait_cycles(delay);
      host_read(lane_reg(15, STATUS), data);
      host_write(SEQ_CTRL + 16'd2, 32'(SEQ_OFF));
      host_write(lane_reg(2, ADAPT_CTRL), adapt_value(1'b1, 5));
      host_expect(lane_reg(2, ADAPT_CTRL), adapt_value(1'b1, 5));
      wait_cycles(60);
      host_expect(lane_reg(2, ADAPT_CTRL), adapt_value(1'b1, 5));
      host_expect(SEQ_CTRL + 16'd2, 32'(SEQ_OFF));
      host_read(lane_reg(2, ACC + 8'd6), data);
      host_write(SEQ_CTRL + 16'd15, 32'(SEQ_OFF));
      host_write(lane_reg(2, ADAPT_CTRL), 32'd0);
    end
    if (pending_cleared[2] == 0)
      fail("no host write of SEQ_CTRL[2] met the sequencer's own pending write");
  endtask

  event transfer_raised;

  task automatic wait_ack();
    int waited;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT)
        fail($sformatf("no reg_ack within %0d reg_clk cycles for 0x%04h", ACK_TIMEOUT, reg_addr));
    end
  endtask

  // one transfer with core_rst_n asserted a given number of clk cycles after reg_req rises;
  // the host keeps reg_req high for a few cycles after reg_ack
  task automatic core_reset_in_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                                        input int offset, input int hold, output logic [31:0] rdata,
                                        output bit acked);
    longint seen_ps;
    seen_ps = -1;
    fork
      begin
        @(negedge reg_clk);
        raise_request(write, address, data);
        -> transfer_raised;
        wait_ack();
        seen_ps = ack_rise_ps;
        rdata = reg_rdata;
        repeat (hold) @(negedge reg_clk);
        reg_req = 1'b0;
        scramble_request();
        wait_ack_low();
        accesses++;
      end
      begin
        @(transfer_raised);
        repeat (offset) @(core_tick);
        core_reset(CORE_RESET_MIN);
      end
    join
    acked = seen_ps >= 0 && seen_ps < core_fall_ps;
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [31:0] value;
    longint start;
    int duration;
    bit acked;
    set_traffic_all(TRAFFIC_RANDOM, 70);

    // the transfer alone
    start = cycle;
    host_write(lane_reg(4, ERR_LIMIT), 32'd77);
    duration = int'(cycle - start);

    // reset in every cycle of a write
    for (int offset = 0; offset <= duration + 8; offset++) begin
      value = 32'(100 + offset);
      core_reset_in_transfer(1'b1, lane_reg(4, ERR_LIMIT), value, offset, 3, data, acked);
      host_read(lane_reg(4, ERR_LIMIT), data);
      if (acked && data != ERR_LIMIT_RESET)
        fail($sformatf("the write acknowledged before the core reset (offset %0d) was performed again", offset));
      if (data != ERR_LIMIT_RESET && data != value)
        fail($sformatf("lane 4 ERR_LIMIT reads %0d after a core reset in its write of %0d", data, value));
    end

    // write held past the reset
    for (int offset = duration - 2; offset <= duration + 3; offset++) begin
      value = 32'(200 + offset);
      core_reset_in_transfer(1'b1, lane_reg(4, ERR_LIMIT), value, offset, 10, data, acked);
      host_read(lane_reg(4, ERR_LIMIT), data);
      if (acked && data != ERR_LIMIT_RESET)
        fail($sformatf("the write acknowledged before the core reset (offset %0d) was performed again", offset));
    end

    // read around its completion
    for (int offset = duration / 2; offset <= duration + 4; offset++) begin
      host_write(lane_reg(4, ERR_LIMIT), 32'h5C);
      core_reset_in_transfer(1'b0, lane_reg(4, ERR_LIMIT), 32'd0, offset, 1, data, acked);
      if (acked && data != 32'h5C)
        fail($sformatf("a read acknowledged before the core reset returned %h", data));
      if (data != 32'h5C && data != ERR_LIMIT_RESET)
        fail($sformatf("a read cut by a core reset returned %h", data));
    end

    // request just after the reset
    for (int length = CORE_RESET_MIN; length < CORE_RESET_MIN + 4; length++) begin
      host_write(SEQ_CFG, seq_cfg(length, 1, 1));
      core_reset(length);
      host_expect(SEQ_CFG, SEQ_CFG_RESET);
    end
  endtask

  // one write with reg_rst_n asserted a given number of reg_clk cycles after reg_req rises;
  // the host either drops reg_req with the reset or keeps it, and reads back in the first
  // cycle after the reset when it is free
  task automatic reg_reset_in_transfer(input logic [15:0] address, input logic [31:0] value, input int offset,
                                       input bit keep, output logic [31:0] follow, output bit acked,
                                       output bit kept);
    int n;
    bit follow_raised;
    bit follow_done;
    @(negedge reg_clk);
    raise_request(1'b1, address, value);
    n = 0;
    acked = 1'b0;
    kept = 1'b0;
    follow_raised = 1'b0;
    follow_done = 1'b0;
    follow = '0;
    forever begin
      @(negedge reg_clk);
      n++;
      if (n > offset + REG_RESET_MIN + ACK_TIMEOUT)
        fail($sformatf("no reg_ack after a register port reset at offset %0d", offset));
      if (reg_req && reg_ack === 1'b1) begin
        if (follow_raised) begin
          follow = reg_rdata;
          follow_done = 1'b1;
        end else if (n <= offset) begin
          acked = 1'b1;
        end
        reg_req = 1'b0;
        scramble_request();
        accesses++;
      end
      if (n == offset) begin
        reg_rst_n = 1'b0;
        reg_reset_window = 1'b1;
        if (reg_req && !keep) begin
          reg_req = 1'b0;
          scramble_request();
        end
        kept = reg_req;
      end
      if (n == offset + REG_RESET_MIN) begin
        reg_rst_n = 1'b1;
        if (!reg_req) begin
          raise_request(1'b0, address, 32'd0);
          follow_raised = 1'b1;
        end
      end
      if (n == offset + REG_RESET_MIN + 1)
        reg_reset_window = 1'b0;
      if (n > offset + REG_RESET_MIN && !reg_req && reg_ack === 1'b0 && (follow_done || !follow_raised))
        break;
    end
    if (!follow_raised)
      host_read(address, follow);
  endtask

  task automatic run_reset_reg();
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] follow;
    bit acked;
    bit kept;
    int lanes [2];
    set_traffic_all(TRAFFIC_RANDOM, 70);
    lanes = '{4, 15};
    old = ERR_LIMIT_RESET;
    foreach (lanes[i])
      for (int keep = 0; keep < 2; keep++)
        for (int offset = 0; offset < (lanes[i] == 4 ? 16 : 6); offset++) begin
          value = 32'(8'h60 + 8'(offset) + 8'(32 * keep) + 8'(64 * i));
          if (lanes[i] == 15 && offset == 0)
            old = ERR_LIMIT_RESET;
          reg_reset_in_transfer(lane_reg(lanes[i], ERR_LIMIT), value, offset, keep[0], follow, acked, kept);
          if ((acked || kept) && follow != value)
            fail($sformatf("lane %0d ERR_LIMIT reads %0d, the write of %0d %s", lanes[i], follow, value,
                           acked ? "was acknowledged before the reset" : "was held through the reset"));
          if (follow != old && follow != value)
            fail($sformatf("lane %0d ERR_LIMIT reads %0d after a reset in the write of %0d over %0d",
                           lanes[i], follow, value, old));
          old = follow;
        end
  endtask

  task automatic randomize_state();
    static_check = '0;
    for (int k = 0; k < LANES; k++) begin
      set_traffic(k, $urandom_range(2), $urandom_range(100, 50));
      constant_sample[k] = int'($urandom_range(255)) - 128;
    end
    if (acquisition_length < 0)
      acquisition_length = $urandom_range(300, 20);
    host_write(SEQ_CFG, {16'(acquisition_length), 9'd0, 3'($urandom), 1'b0, 3'($urandom)});
    repeat (3)
      host_write(SEQ_CTRL + 16'($urandom_range(15)), 32'($urandom_range(3, 1)));
    repeat (2)
      host_write(lane_reg($urandom_range(15), ERR_LIMIT), $urandom);
    repeat (2)
      host_write(lane_reg($urandom_range(15), ACC + 8'($urandom_range(15))), $urandom);
    wait_cycles($urandom_range(150, 30));
  endtask

  task automatic check_reset_values(bit whole_table);
    logic [31:0] data;
    host_expect(SEQ_CFG, SEQ_CFG_RESET);
    host_expect(SEQ_CTRL + 16'd0, 32'(SEQ_OFF));
    host_expect(SEQ_CTRL + 16'd15, 32'(SEQ_OFF));
    host_expect(lane_reg(0, ADAPT_CTRL), 32'd0);
    host_expect(lane_reg(15, ERR_LIMIT), ERR_LIMIT_RESET);
    for (int j = 0; j < 16; j += whole_table ? 1 : 5)
      host_expect(lane_reg(15, ACC + 8'(j)), acc_reset(j));
    host_read(ERR_COUNT + 16'd3, data);
  endtask

  task automatic run_resets();
    logic [31:0] config_value;
    logic [31:0] data;
    int delay;

    // core reset in mid-traffic
    randomize_state();
    core_reset(CORE_RESET_MIN);
    check_reset_values(1'b1);

    // register port reset in mid-traffic
    randomize_state();
    host_read(SEQ_CFG, config_value);
    reg_reset(REG_RESET_MIN);
    host_expect(SEQ_CFG, config_value);

    // both at minimum length
    for (int round = 0; round < 3; round++) begin
      randomize_state();
      quiet_all();
      delay = $urandom_range(12);
      fork
        begin
          if (round == 1)
            repeat (delay) @(core_tick);
          core_reset(CORE_RESET_MIN);
        end
        begin
          if (round != 1)
            repeat (delay) @(core_tick);
          reg_reset(REG_RESET_MIN);
        end
      join
      wait_cycles(LANES + 12);
      restart_static_check('1);
      set_traffic_all(TRAFFIC_RANDOM, 90);
      check_reset_values(1'b0);
      static_check = '0;
    end

    // a table on which a sample of 0 keeps the previous level, so that the state alone sets
    // the decisions after the reset
    quiet_all();
    core_reset(CORE_RESET_MIN);
    wait_cycles(LANES + 12);
    for (int j = 0; j < 16; j++)
      write_table(5, j, {HOLDING_TABLE[j], 8'h40});
    restart_static_check(16'h0020);
    set_traffic(5, TRAFFIC_CONSTANT, 100);
    constant_sample[5] = 0;
    wait_cycles(20);
    host_read(lane_reg(5, STATUS), data);
    if (data[1:0] != 0)
      fail($sformatf("lane 5 state is %0d after a reset and samples that keep it", data[1:0]));
    constant_sample[5] = 127;
    wait_cycles(4);
    constant_sample[5] = 0;
    wait_cycles(20);
    set_traffic(5, TRAFFIC_RANDOM, 60);
    wait_cycles(40);
    static_check = '0;
  endtask


  // sequence and watchdog

  initial begin : main_sequence
    void'($value$plusargs("test=%s", test_name));
    power_up();
    case (test_name)
      "workload": run_workload();
      "top_registers": run_top_registers();
      "lane_registers": run_lane_registers();
      "adaptation": run_adaptation();
      "frames": run_frames();
      "sequencer": run_sequencer();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "resets": run_resets();
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(20);
    $display("run %s: %0d core cycles, %0d register accesses, %0d symbols checked against the transmitted ones, %0d against the table",
             test_name, cycle, accesses, symbols_checked, static_checked);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    real limit_us;
    limit_us = 30.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run %s did not finish within %0.1f us", test_name, limit_us));
  end

endmodule
