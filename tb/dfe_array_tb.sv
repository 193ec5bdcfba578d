`timescale 1ns / 1ps

module dfe_array_tb;

  import dfe_pkg::*;

`ifdef DFE_ARRAY_TB_LANES
  localparam int LANES = `DFE_ARRAY_TB_LANES;
`else
  localparam int LANES = 16;
`endif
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
  localparam int TRAFFIC_STEERED = 3;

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

  // with +define+DFE_ARRAY_TB_LANES=8 the design is the 800G top, dfe_array8, and only the model
  // takes the lane count, because sign-off refuses a bench that overrides the design's parameters
`ifdef DFE_ARRAY_TB_LANES
  if (LANES != 8) begin : lane_count
    initial $fatal(1, "DFE_ARRAY_TB_LANES is %0d, but only the 8-lane top dfe_array8 can be benched", LANES);
  end

  dfe_array8 dut (
`else
  dfe_array dut (
`endif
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

`ifdef DFE_ARRAY_TB_LANES
  dfe_array_model #(
    .LANES(LANES)
  ) model (
`else
  dfe_array_model model (
`endif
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
      "lane_tables":    return 2087;
      "lane_fields":    return 953;
      "saturation":     return 3271;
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
  logic steer_valid [LANES];
  logic [399:0] steer_data [LANES];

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
      steer_valid[k] = 1'b0;
      steer_data[k] = '0;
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
  longint host_pending_cycle = 0;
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
      clear_cycle[int'(model.core_addr[3:0]) % LANES] = cycle - 1;
    if (model_port_state == 2'd0 && state == 2'd1)
      host_pending_cycle = cycle;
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
      if (traffic[k] == TRAFFIC_STEERED)
        valid = steer_valid[k];
      steer_valid[k] = 1'b0;
      symbols = '0;
      if (traffic[k] == TRAFFIC_STEERED && valid) begin
        block = steer_data[k];
      end else if (traffic[k] == TRAFFIC_CONSTANT) begin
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
  int request_cycles = 0;
  logic [15:0] request_addr = '0;
  logic request_write = 1'b0;

  always @(posedge reg_clk) begin
    #0.001;
    check_register_port();
  end

  task automatic check_register_port();
    longint now;
    now = now_ps();
    reg_reset_cycles = reg_rst_n ? 0 : reg_reset_cycles + 1;
    request_cycles = reg_req ? request_cycles + 1 : 0;
    if (request_cycles == 1) begin
      request_addr = reg_addr;
      request_write = reg_write;
    end
    if (!reg_check_on) begin
      ack_before = reg_ack === 1'b1;
      return;
    end

    if (reg_ack === 1'b1 && !ack_before && without_tile(request_addr)) begin
      if (request_cycles > slowest_ack_cycles())
        fail($sformatf("%s of %s, which has no tile, was acknowledged after %0d reg_clk cycles, limit %0d",
                       request_write ? "write" : "read", register_name(request_addr), request_cycles,
                       slowest_ack_cycles()));
      if (reg_rdata !== 32'd0)
        fail($sformatf("%s of %s, which has no tile, returned %h", request_write ? "write" : "read",
                       register_name(request_addr), reg_rdata));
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

  // one line per host access, printed as it ends, with the fields that the port took
  task automatic trace_access(input logic [15:0] address, input logic [31:0] rdata, input string note = "");
`ifdef DFE_ARRAY_TB_TRACE
    if (reg_write)
      $display("TRACE write 0x%04h 0x%08h%s -> 0x%08h", address, reg_wdata, note, rdata);
    else
      $display("TRACE read 0x%04h%s -> 0x%08h", address, note, rdata);
`endif
  endtask

  task automatic trace_dropped();
`ifdef DFE_ARRAY_TB_TRACE
    if (reg_write)
      $display("TRACE write 0x%04h 0x%08h dropped", reg_addr, reg_wdata);
    else
      $display("TRACE read 0x%04h dropped", reg_addr);
`endif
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
    trace_access(reg_addr, rdata);
    reg_req = 1'b0;
    scramble_request();
    wait_ack_low();
    accesses++;
  endtask

  // lanes without a tile

  function automatic bit without_tile(logic [15:0] address);
    if (address[15:13] == 3'b100)
      return int'(address[12:8]) >= LANES;
    if (address[15:4] == SEQ_CTRL[15:4] || address[15:4] == ERR_COUNT[15:4])
      return int'(address[3:0]) >= LANES;
    return 1'b0;
  endfunction

  // The slowest access that the port completes goes to lane LANES - 1: 3 clk cycles for the xreq
  // synchronizer, 1 to copy the hold registers and 4 + 2 (LANES - 1) from the grant to the
  // completion, between the cycle of acceptance and the two xdone stages and reg_ack's register
  // (10 reg_clk cycles at 8 lanes, 13 at 16). An access to a lane without a tile completes in its
  // grant cycle and may take no longer.
  function automatic int slowest_ack_cycles();
    return 1 + ((8 + 2 * (LANES - 1)) * clk_period_ps + reg_period_ps - 1) / reg_period_ps + 3;
  endfunction

  // the same register LANES lanes or slots lower, where a decode of too few lane bits would land
  function automatic logic [15:0] lane_below(logic [15:0] address);
    if (address[15:13] == 3'b100)
      return {address[15:13], 5'(int'(address[12:8]) % LANES), address[7:0]};
    return {address[15:4], 4'(int'(address[3:0]) % LANES)};
  endfunction

  // The write must leave its own address at 0 and the register below it as the model has it.
  task automatic write_without_tile(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    host_write(address, data);
    host_expect(address, 32'd0);
    host_read(lane_below(address), rdata);
  endtask

  // accesses that the 16-lane top sends to a tile
  task automatic lane_write(input logic [15:0] address, input logic [31:0] data);
    if (without_tile(address))
      write_without_tile(address, data);
    else
      host_write(address, data);
  endtask

  task automatic lane_expect(input logic [15:0] address, input logic [31:0] expected);
    host_expect(address, without_tile(address) ? 32'd0 : expected);
  endtask

  // a slot without a tile reads off for as long as a sequencer would take to reach track
  task automatic poll_without_tile(input logic [15:0] address, input int cycles);
    logic [31:0] data;
    longint start;
    start = cycle;
    do
      host_read(address, data);
    while (cycle - start <= cycles);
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
    if (lane >= LANES) begin
      write_without_tile(lane_reg(lane, ACC + 8'(entry)), {16'($urandom), value});
      return;
    end
    was_on = static_check[lane];
    static_check[lane] = 1'b0;
    host_write(lane_reg(lane, ACC + 8'(entry)), {16'($urandom), value});
    table_ref[lane][entry] = signed'(value[15:8]);
    table_acc[lane][entry] = value;
    repeat (2) @(core_tick);
    static_check[lane] = was_on;
  endtask

  function automatic logic [31:0] acc_expected(int lane, int entry);
    return lane < LANES ? {16'd0, table_acc[lane][entry]} : 32'd0;
  endfunction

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
    lane_write(lane_reg(9, ERR_LIMIT), 32'd10);
    host_write(lane_reg(LANES - 1, ERR_LIMIT), 32'd4);

    // acquire, then track
    host_write(SEQ_CFG, seq_cfg(300, 2, 6));
    host_expect(SEQ_CFG, seq_cfg(300, 2, 6));
    for (int k = 0; k < LANES; k++)
      host_write(SEQ_CTRL + 16'(k), 32'(SEQ_ACQUIRE));
    host_expect(SEQ_CTRL + 16'(LANES - 1), 32'(SEQ_ACQUIRE));
    host_expect(lane_reg(LANES - 1, ADAPT_CTRL), adapt_value(1'b1, 6));
    wait_cycles(320);
    for (int k = 0; k < LANES; k++)
      host_expect(SEQ_CTRL + 16'(k), 32'(SEQ_TRACK));
    host_expect(lane_reg(0, ADAPT_CTRL), adapt_value(1'b1, 2));
    host_expect(lane_reg(LANES - 1, ADAPT_CTRL), adapt_value(1'b1, 2));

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
      if ((k == 0 || k == 9 || k == LANES - 1) && data == 0)
        fail($sformatf("ERR_COUNT[%0d] counted no margin events with a limit below the noise", k));
    end
    if (LANES <= 9)
      host_expect(ERR_COUNT + 16'd9, 32'd0);
    host_read(lane_reg(4, STATUS), data);
    host_read(lane_reg(LANES - 1, STATUS), data);

    // table writes meeting updates
    symbol_check = '0;
    host_write(lane_reg(2, ACC + 8'd5), 32'h0000_2345);
    host_read(lane_reg(2, ACC + 8'd5), data);
    lane_write(lane_reg(13, ACC + 8'd10), 32'h0000_1F00);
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
    lane_expect(lane_reg(8, ERR_LIMIT), ERR_LIMIT_RESET);
    host_expect(lane_reg(LANES - 1, ERR_LIMIT), ERR_LIMIT_RESET);
    host_read(lane_reg(LANES - 1, ACC + 8'd15), data);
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
    lanes = '{1, 6, 11, LANES - 1};
    foreach (lanes[i]) begin
      lane_expect(lane_reg(lanes[i], ADAPT_CTRL), 32'd0);
      lane_expect(lane_reg(lanes[i], ERR_LIMIT), ERR_LIMIT_RESET);
      lane_expect(lane_reg(lanes[i], ACC + 8'(lanes[i])), acc_reset(lanes[i]));
    end

    // fields of lane 0
    lane_fields(0);

    // tile addressing
    foreach (lanes[i]) begin
      lane_write(lane_reg(lanes[i], ERR_LIMIT), 32'(8'hA0 + 8'(lanes[i])));
      write_table(lanes[i], 3, 16'h1100 + 16'(lanes[i]));
    end
    host_expect(lane_reg(0, ERR_LIMIT), ERR_LIMIT_RESET);
    foreach (lanes[i]) begin
      lane_expect(lane_reg(lanes[i], ERR_LIMIT), 32'(8'hA0 + 8'(lanes[i])));
      lane_expect(lane_reg(lanes[i], ACC + 8'd3), 32'h1100 + 32'(lanes[i]));
      lane_write(lane_reg(lanes[i], ERR_LIMIT), ERR_LIMIT_RESET);
    end
    host_write(lane_reg(LANES - 1, STATUS), 32'hFFFF_FFFF);
    host_read(lane_reg(LANES - 1, STATUS), data);
    if ((data & 32'hFC00_FFFC) != 0)
      fail($sformatf("lane %0d STATUS has unlisted bits set: %h", LANES - 1, data));
    check_unmapped(lane_reg(LANES - 1, 8'h03));
    check_unmapped(lane_reg(LANES - 1, 8'h21));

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
          host_expect(lane_reg(11, ACC + 8'(j)), acc_expected(11, j));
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
    int lane;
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

    // every step value, on lanes 8 to 14 and the last lane
    for (int k = 8; k < 16; k++) begin
      lane = k == 15 ? LANES - 1 : k;
      if (lane < LANES)
        set_traffic(lane, k % 2 == 0 ? TRAFFIC_RANDOM : TRAFFIC_CHANNEL, 100);
      lane_write(lane_reg(lane, ADAPT_CTRL), adapt_value(1'b1, k - 8));
    end
    wait_cycles(40);
    for (int k = 8; k < 16; k++)
      lane_write(lane_reg(k == 15 ? LANES - 1 : k, ADAPT_CTRL), 32'd0);
    for (int k = 8; k < 16; k++)
      host_read(lane_reg(k == 15 ? LANES - 1 : k, ACC + 8'(3 * k % 16)), data);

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
    host_write(lane_reg(LANES - 1, ERR_LIMIT), 32'd0);
    lane_write(lane_reg(8, ERR_LIMIT), 32'd5);

    // clears in every frame cycle
    frame_sweep(1'b1);

    // clears meeting a report
    clear_meets_report(LANES - 1);
    clear_meets_report(8);

    // lane requests in every frame cycle
    frame_sweep(1'b0);
    host_read(lane_reg(8, ERR_LIMIT), data);

    for (int k = 0; k < LANES; k++)
      host_read(ERR_COUNT + 16'(k), data);

    // no valid blocks, no events
    quiet_all();
    wait_cycles(3 * FRAME);
    host_read(ERR_COUNT + 16'(LANES - 1), previous);
    wait_cycles(2 * FRAME);
    host_expect(ERR_COUNT + 16'(LANES - 1), previous);
    host_read(lane_reg(LANES - 1, STATUS), data);
    if (data[25:16] != 0)
      fail($sformatf("lane %0d reports %0d margin events without a valid block", LANES - 1, data[25:16]));
  endtask

  // frame phase of the first clk edge that can sample a request raised now, which differs
  // from the phase at the chain master by a constant
  function automatic int request_phase();
    return int'(((first_edge(now_ps()) - frame_base) % FRAME + FRAME) % FRAME);
  endfunction

  // the clk edge that first samples a request raised at the given time
  function automatic longint first_edge(longint raise_ps);
    return (raise_ps + reg_period_ps / 2 - (clk_period_ps - clk_high_ps)) / clk_period_ps + 1;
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

  // The first clear shows its offset from the report, and the second is moved by it. A slot
  // without a tile is cleared in the cycle of the report of the lane LANES below it.
  task automatic clear_meets_report(int lane);
    logic [31:0] data;
    int reporter;
    int phase;
    int offset;
    bit met;
    reporter = lane % LANES;
    phase = 0;
    met = 1'b0;
    for (int trial = 0; trial < 6 && !met; trial++) begin
      raise_in_phase(phase, 1'b1, ERR_COUNT + 16'(lane), $urandom);
      finish_request(data);
      offset = int'(clear_cycle[reporter] - report_cycle[reporter]);
      if (offset > FRAME / 2)
        offset -= FRAME;
      met = offset == 0;
      host_read(ERR_COUNT + 16'(lane), data);
      if (data > 2 * ERR_SLICERS * FRAME)
        fail($sformatf("ERR_COUNT[%0d] is %0d just after a clear", lane, data));
      phase = ((phase - offset) % FRAME + FRAME) % FRAME;
    end
    if (!met)
      fail($sformatf("no clear of ERR_COUNT[%0d] met a report of lane %0d", lane, reporter));
    if (lane >= LANES)
      host_read(ERR_COUNT + 16'(reporter), data);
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
      lane_write(SEQ_CTRL + 16'(lanes[i]), 32'(i + 1));
    foreach (lanes[i])
      lane_expect(lane_reg(lanes[i], ADAPT_CTRL), adapt_value(i != 2, i == 0 ? 2 : 6));
    foreach (lanes[i])
      lane_write(SEQ_CTRL + 16'(lanes[i]), 32'(SEQ_OFF));

    // steps taken at send time
    host_write(SEQ_CFG, seq_cfg(150, 7, 2));
    lane_write(SEQ_CTRL + 16'd12, 32'(SEQ_ACQUIRE));
    host_write(SEQ_CFG, seq_cfg(150, 1, 4));
    lane_expect(lane_reg(12, ADAPT_CTRL), adapt_value(1'b1, 2));
    if (without_tile(SEQ_CTRL + 16'd12))
      poll_without_tile(SEQ_CTRL + 16'd12, 150 + 8);
    else
      wait_state(12, SEQ_TRACK, elapsed);
    lane_expect(lane_reg(12, ADAPT_CTRL), adapt_value(1'b1, 1));
    lane_write(SEQ_CTRL + 16'd12, 32'(SEQ_OFF));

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
      host_write(SEQ_CTRL + 16'(LANES - 1), 32'(SEQ_ACQUIRE));
      host_expect(SEQ_CTRL + 16'(LANES - 1), 32'(SEQ_TRACK));
      host_expect(lane_reg(LANES - 1, ADAPT_CTRL), adapt_value(1'b1, 5));
      host_write(SEQ_CTRL + 16'(LANES - 1), 32'(SEQ_OFF));
    end

    sequencer_meets_host();
    if (LANES < 16)
      sequencer_turned_off_after_track();
    else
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

  // lane 2's track write becomes pending while the last lane's waits behind a host read, and the
  // host turns sequencer 2 off in that window. the host's own ADAPT_CTRL write must then stand.
  task automatic sequencer_turned_off_while_queued();
    logic [31:0] data;
    host_write(SEQ_CFG, seq_cfg(150, 2, 6));
    for (int delay = 48; delay <= 64; delay += 4) begin
      host_write(SEQ_CTRL + 16'(LANES - 1), 32'(SEQ_ACQUIRE));
      host_write(SEQ_CTRL + 16'd2, 32'(SEQ_ACQUIRE));
      wait_cycles(delay);
      host_read(lane_reg(LANES - 1, STATUS), data);
      host_write(SEQ_CTRL + 16'd2, 32'(SEQ_OFF));
      host_control_stands();
    end
    if (pending_cleared[2] == 0)
      fail("no host write of SEQ_CTRL[2] met the sequencer's own pending write");
  endtask

  // At 8 lanes the last lane's track write ends before the host can follow its read with another
  // request, so no delay above makes the host wait behind it. The host's write of SEQ_CTRL[2] is
  // brought to the chain master in the cycle after sequencer 2 enters track instead, when the
  // last lane's track write has left the round robin pointing past sequencer 2. The two host
  // requests are raised TRACK_SPAN reg_clk cycles apart, at edges whose first clk edges lie gap
  // cycles apart, and the acquisition length is set from gap and the error of the last trial.
  localparam int TRACK_SPAN = 36;

  task automatic sequencer_turned_off_after_track();
    logic [31:0] data;
    longint start_ps;
    int gap;
    int error;
    gap = (TRACK_SPAN * reg_period_ps + clk_period_ps / 2) / clk_period_ps;
    error = 0;
    for (int trial = 0; trial < 8 && pending_cleared[2] == 0; trial++) begin
      host_write(SEQ_CFG, seq_cfg(gap + error - 2, 2, 6));
      host_write(SEQ_CTRL + 16'(LANES - 1), 32'(SEQ_ACQUIRE));
      repeat (3) @(negedge reg_clk);
      do begin
        @(negedge reg_clk);
        start_ps = now_ps();
      end while (first_edge(start_ps + TRACK_SPAN * reg_period_ps) - first_edge(start_ps) != gap);
      raise_request(1'b1, SEQ_CTRL + 16'd2, 32'(SEQ_ACQUIRE));
      finish_request(data);
      while (now_ps() + reg_period_ps / 2 < start_ps + TRACK_SPAN * reg_period_ps)
        @(negedge reg_clk);
      raise_request(1'b1, SEQ_CTRL + 16'd2, 32'(SEQ_OFF));
      finish_request(data);
      error = int'(host_pending_cycle - state_cycle[2][SEQ_ACQUIRE] + 1) - gap;
      host_control_stands();
    end
    if (pending_cleared[2] == 0)
      fail("no host write of SEQ_CTRL[2] met the sequencer's own pending write");
  endtask

  // the host's own ADAPT_CTRL write must stand once sequencer 2 is off
  task automatic host_control_stands();
    logic [31:0] data;
    host_write(lane_reg(2, ADAPT_CTRL), adapt_value(1'b1, 5));
    host_expect(lane_reg(2, ADAPT_CTRL), adapt_value(1'b1, 5));
    wait_cycles(60);
    host_expect(lane_reg(2, ADAPT_CTRL), adapt_value(1'b1, 5));
    host_expect(SEQ_CTRL + 16'd2, 32'(SEQ_OFF));
    host_read(lane_reg(2, ACC + 8'd6), data);
    host_write(SEQ_CTRL + 16'(LANES - 1), 32'(SEQ_OFF));
    host_write(lane_reg(2, ADAPT_CTRL), 32'd0);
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
        trace_access(reg_addr, rdata);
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

  // a read whose address moves to another register in the cycle after the port has taken it,
  // with core_rst_n asserted a given number of clk cycles later
  task automatic core_reset_after_move(input logic [15:0] address, input logic [15:0] moved, input int offset,
                                       output logic [31:0] rdata);
    fork
      begin
        @(negedge reg_clk);
        raise_request(1'b0, address, '0);
        @(negedge reg_clk);
        reg_addr = moved;
        -> transfer_raised;
        wait_ack();
        rdata = reg_rdata;
        trace_access(address, rdata, $sformatf(" moved to 0x%04h", moved));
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

    // fields moved after the port has taken the request; the core side performs the read
    // again after the reset, and it must still be the one taken
    for (int offset = 0; offset < 4; offset++) begin
      host_read(ID, data);
      core_reset_after_move(lane_reg(LANES - 1, ERR_LIMIT), lane_reg(LANES - 1, ACC), offset, data);
      if (data != ERR_LIMIT_RESET)
        fail($sformatf("a read of lane %0d ERR_LIMIT returned %h after its address moved to ACC[0]", LANES - 1,
                       data));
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
        trace_access(reg_addr, reg_rdata);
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
          trace_dropped();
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
    lanes = '{4, LANES - 1};
    old = ERR_LIMIT_RESET;
    foreach (lanes[i])
      for (int keep = 0; keep < 2; keep++)
        for (int offset = 0; offset < (lanes[i] == 4 ? 16 : 6); offset++) begin
          value = 32'(8'h60 + 8'(offset) + 8'(32 * keep) + 8'(64 * i));
          if (lanes[i] == LANES - 1 && offset == 0)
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
      host_write(SEQ_CTRL + 16'($urandom_range(LANES - 1)), 32'($urandom_range(3, 1)));
    repeat (2)
      host_write(lane_reg($urandom_range(LANES - 1), ERR_LIMIT), $urandom);
    repeat (2)
      host_write(lane_reg($urandom_range(LANES - 1), ACC + 8'($urandom_range(15))), $urandom);
    wait_cycles($urandom_range(150, 30));
  endtask

  task automatic check_reset_values(bit whole_table);
    logic [31:0] data;
    host_expect(SEQ_CFG, SEQ_CFG_RESET);
    host_expect(SEQ_CTRL + 16'd0, 32'(SEQ_OFF));
    host_expect(SEQ_CTRL + 16'(LANES - 1), 32'(SEQ_OFF));
    host_expect(lane_reg(0, ADAPT_CTRL), 32'd0);
    host_expect(lane_reg(LANES - 1, ERR_LIMIT), ERR_LIMIT_RESET);
    for (int j = 0; j < 16; j += whole_table ? 1 : 5)
      host_expect(lane_reg(LANES - 1, ACC + 8'(j)), acc_reset(j));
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


  // every entry of every lane, with the static check on all lanes
  task automatic run_lane_tables();
    set_traffic_all(TRAFFIC_RANDOM, 80);
    restart_static_check('1);
    for (int j = 0; j < 16; j++)
      for (int k = 0; k < LANES; k++)
        write_table(k, j, 16'($urandom));
    for (int k = 0; k < LANES; k++)
      for (int j = 0; j < 16; j++)
        host_expect(lane_reg(k, ACC + 8'(j)), {16'd0, table_acc[k][j]});
    wait_cycles(60);
  endtask

  // an acquisition long enough to carry the sequencers' counts past bit 12
  localparam int LONG_ACQUISITION = 4200;

  task automatic run_lane_fields();
    logic [31:0] limits [LANES];
    logic [31:0] controls [LANES];
    logic [31:0] data;
    longint start;

    // every sequencer in acquire, so the tables adapt and the static check stays off
    host_write(SEQ_CFG, seq_cfg(LONG_ACQUISITION, 2, 1));
    for (int k = 0; k < LANES; k++)
      host_write(SEQ_CTRL + 16'(k), 32'(SEQ_ACQUIRE));
    start = cycle;

    // error counters of every lane
    for (int k = 0; k < LANES; k++)
      host_write(lane_reg(k, ERR_LIMIT), 32'(k));
    set_traffic_all(TRAFFIC_RANDOM, 100);
    wait_cycles(3 * FRAME);

    // the last reports reach the top within three frames of the last valid block
    quiet_all();
    wait_cycles(3 * FRAME);
    for (int k = 0; k < LANES; k++) begin
      host_read(ERR_COUNT + 16'(k), data);
      if (data == 0)
        fail($sformatf("ERR_COUNT[%0d] counted no margin events with a limit of %0d", k, k));
    end
    for (int k = 0; k < LANES; k++)
      host_write(ERR_COUNT + 16'(k), $urandom);
    for (int k = 0; k < LANES; k++)
      host_expect(ERR_COUNT + 16'(k), 32'd0);

    // counting again after the clear
    set_traffic_all(TRAFFIC_RANDOM, 100);
    wait_cycles(2 * FRAME);
    quiet_all();
    wait_cycles(3 * FRAME);
    for (int k = 0; k < LANES; k++) begin
      host_read(ERR_COUNT + 16'(k), data);
      if (data == 0)
        fail($sformatf("ERR_COUNT[%0d] counted nothing after its clear", k));
    end

    // track after the long acquisition
    while (cycle - start < LONG_ACQUISITION + 8)
      @(core_tick);
    for (int k = 0; k < LANES; k++)
      host_expect(SEQ_CTRL + 16'(k), 32'(SEQ_TRACK));
    for (int k = 0; k < LANES; k++)
      host_expect(lane_reg(k, ADAPT_CTRL), adapt_value(1'b1, 2));
    for (int k = 0; k < LANES; k++)
      host_write(SEQ_CTRL + 16'(k), 32'(SEQ_OFF));

    // random fields, adaptation off
    set_traffic_all(TRAFFIC_RANDOM, 100);
    for (int k = 0; k < LANES; k++) begin
      limits[k] = $urandom;
      controls[k] = $urandom & 32'hFFFF_FFFE;
      host_write(lane_reg(k, ERR_LIMIT), limits[k]);
      host_write(lane_reg(k, ADAPT_CTRL), controls[k]);
    end
    for (int k = 0; k < LANES; k++) begin
      host_expect(lane_reg(k, ERR_LIMIT), limits[k] & 32'hFF);
      host_expect(lane_reg(k, ADAPT_CTRL), controls[k] & 32'h71);
    end

    // inverted fields
    for (int k = 0; k < LANES; k++) begin
      host_write(lane_reg(k, ERR_LIMIT), ~limits[k]);
      host_write(lane_reg(k, ADAPT_CTRL), ~controls[k]);
    end
    for (int k = 0; k < LANES; k++) begin
      host_expect(lane_reg(k, ERR_LIMIT), ~limits[k] & 32'hFF);
      host_expect(lane_reg(k, ADAPT_CTRL), ~controls[k] & 32'h71);
    end
    for (int k = 0; k < LANES; k++)
      host_write(lane_reg(k, ADAPT_CTRL), 32'd0);
    wait_cycles(40);
  endtask

  // steered blocks

  localparam int STEER_STEP = 7;
  localparam int STEER_LIMIT = 2000;
  localparam int SLICE_LAG = 9;
  localparam int CHECK_LAG = 15;
  localparam int STEER_RING = 8;

  // a valid block every third cycle at most, so that the table read by its error slicers
  // already holds every earlier update and the plan can compute the signs exactly. the
  // thresholds that slice it still lag two blocks behind, and the plan uses those.
  localparam int STEER_PERIOD = 3;

  logic [15:0] steer_acc [LANES][16];
  logic [15:0] steer_slice [LANES][16];
  logic [1:0] steer_level [LANES];
  bit steer_saturated [LANES][16];
  int steer_balance [LANES][16];
  int steer_sums [STEER_RING][LANES][16];
  longint steer_cycle [STEER_RING];
  int steer_planned;
  int steer_sliced;
  int steer_checked;

  function automatic int ref_of(logic [15:0] acc);
    return int'(signed'(acc[15:8]));
  endfunction

  function automatic logic [15:0] adapt(logic [15:0] acc, int sum, output int overflow);
    int wide;
    wide = int'(signed'(acc)) + sum * (1 << STEER_STEP);
    overflow = 0;
    if (wide > 32767) begin
      overflow = 1;
      return 16'h7FFF;
    end
    if (wide < -32768) begin
      overflow = -1;
      return 16'h8000;
    end
    return 16'(wide);
  endfunction

  // samples sliced to a level in the row r0 to r3 of the previous level
  function automatic void level_range(int r0, int r1, int r2, int r3, int level, output int low, output int high);
    int t0;
    int t1;
    int t2;
    t0 = (r0 + r1) >>> 1;
    t1 = (r1 + r2) >>> 1;
    t2 = (r2 + r3) >>> 1;
    case (level)
      3: begin low = t2; high = 127; end
      2: begin low = t1; high = t2 - 1; end
      1: begin low = t0; high = (t1 < t2 ? t1 : t2) - 1; end
      default: begin low = -128; high = (t0 < t1 ? (t0 < t2 ? t0 : t2) : (t1 < t2 ? t1 : t2)) - 1; end
    endcase
    if (low < -128)
      low = -128;
    if (high > 127)
      high = 127;
  endfunction

  function automatic int slice_level(int sample, int r0, int r1, int r2, int r3);
    int low;
    int high;
    for (int level = 3; level > 0; level--) begin
      level_range(r0, r1, r2, r3, level, low, high);
      if (sample >= low && sample <= high)
        return level;
    end
    return 0;
  endfunction

  // narrow a level's range to the samples whose error has the given sign
  function automatic void signed_range(int reference, int sign, inout int low, inout int high);
    if (sign > 0 && low < reference)
      low = reference;
    if (sign < 0 && high > reference - 1)
      high = reference - 1;
  endfunction

  function automatic bit can_push(int r0, int r1, int r2, int r3, int level, int sign);
    int low;
    int high;
    int row [4];
    row = '{r0, r1, r2, r3};
    level_range(r0, r1, r2, r3, level, low, high);
    signed_range(row[level], sign, low, high);
    return low <= high;
  endfunction

  // one lane's block: every error-sliced symbol hits an entry, and the symbols are chosen so
  // that the next entry of the row moves towards the rail while the others keep their place
  task automatic plan_steered(int lane, int direction, int row);
    int slice_ref [4][4];
    int error_ref [4][4];
    int low [4][4];
    int high [4][4];
    int distance [4];
    int sums [16];
    int column;
    int target;
    int accumulator;
    int sign;
    int count;
    int capacity;
    int need;
    int extra;
    int previous;
    int level;
    int sample;
    int best;
    int score;
    int choices;
    int pick_level;
    int pick_sign;
    int pick_low;
    int pick_high;
    int range_low;
    int range_high;
    int entry;
    int overflow;
    int trial;
    int hypothetical [4];
    bit now_ok;
    bit steady_ok;
    logic [399:0] block;

    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 4; c++) begin
        slice_ref[p][c] = ref_of(steer_slice[lane][4 * p + c]);
        error_ref[p][c] = ref_of(steer_acc[lane][4 * p + c]);
      end
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 4; c++)
        level_range(slice_ref[p][0], slice_ref[p][1], slice_ref[p][2], slice_ref[p][3], c, low[p][c], high[p][c]);

    // the column nearest the rail first, so that no column has to pass its neighbour
    column = -1;
    for (int i = 3; i >= 0; i--)
      if (!steer_saturated[lane][4 * row + (direction > 0 ? 3 - i : i)])
        column = direction > 0 ? 3 - i : i;
    target = 4 * row + column;

    for (int p = 0; p < 4; p++)
      distance[p] = 99;
    distance[row] = 0;
    repeat (3)
      for (int p = 0; p < 4; p++)
        for (int c = 0; c < 4; c++)
          if (low[p][c] <= high[p][c] && distance[c] + 1 < distance[p])
            distance[p] = distance[c] + 1;

    // hits on the target in this block
    accumulator = int'(signed'(steer_acc[lane][target]));
    capacity = column == row ? ERR_SLICERS : ERR_SLICERS / (1 + distance[column]);
    need = direction > 0 ? (32767 - accumulator) / (1 << STEER_STEP) + 1
                         : (accumulator + 32768) / (1 << STEER_STEP) + 1;
    range_low = low[row][column];
    range_high = high[row][column];
    signed_range(error_ref[row][column], direction, range_low, range_high);
    now_ok = range_low <= range_high;
    steady_ok = can_push(error_ref[row][0], error_ref[row][1], error_ref[row][2], error_ref[row][3], column, direction);
    sign = direction;
    count = 0;
    if (now_ok && need <= capacity) begin
      count = need;
    end else if (now_ok) begin
      // stop two hits short of the point where the entry could no longer be pushed
      count = 1;
      for (int n = (capacity < need - 1 ? capacity : need - 1); n > 1 && count == 1; n--) begin
        trial = accumulator + direction * (n + 2) * (1 << STEER_STEP);
        if (trial > 32767)
          trial = 32767;
        if (trial < -32768)
          trial = -32768;
        for (int c = 0; c < 4; c++)
          hypothetical[c] = error_ref[row][c];
        hypothetical[column] = ref_of(16'(trial));
        if (can_push(hypothetical[0], hypothetical[1], hypothetical[2], hypothetical[3], column, direction))
          count = n;
      end
    end else if (!steady_ok) begin
      sign = -direction;
      range_low = low[row][column];
      range_high = high[row][column];
      signed_range(error_ref[row][column], sign, range_low, range_high);
      count = range_low <= range_high ? 1 : 0;
    end

    for (int j = 0; j < 16; j++)
      sums[j] = 0;
    extra = 0;
    previous = int'(steer_level[lane]);
    for (int i = 0; i < SAMPLES; i++) begin
      if (i >= ERR_FIRST && i < ERR_FIRST + ERR_SLICERS) begin
        best = -100000;
        choices = 0;
        for (int c = 0; c < 4; c++)
          for (int s = -1; s <= 1; s += 2) begin
            range_low = low[previous][c];
            range_high = high[previous][c];
            signed_range(error_ref[previous][c], s, range_low, range_high);
            if (range_low <= range_high) begin
              entry = 4 * previous + c;
              if (entry == target && count > 0)
                score = s == sign ? 100 : -100;
              else if (entry == target)
                score = (extra + s) * (extra + s) < extra * extra ? 1 : -1;
              else if (steer_saturated[lane][entry])
                score = s == direction ? 0 : -3;
              else
                score = (steer_balance[lane][entry] + s) * (steer_balance[lane][entry] + s)
                        < steer_balance[lane][entry] * steer_balance[lane][entry] ? 1 : -1;
              if (count > 0)
                score -= 10 * distance[c];
              if (score > best)
                choices = 0;
              if (score >= best) begin
                best = score;
                choices++;
                if ($urandom_range(choices - 1) == 0) begin
                  pick_level = c;
                  pick_sign = s;
                  pick_low = range_low;
                  pick_high = range_high;
                end
              end
            end
          end
        level = pick_level;
        sample = pick_low + int'($urandom_range(pick_high - pick_low));
        entry = 4 * previous + level;
        sums[entry] += pick_sign;
        if (entry == target && count > 0 && pick_sign == sign)
          count--;
        else if (entry == target)
          extra += pick_sign;
        else if (steer_balance[lane][entry] + pick_sign >= -2 && steer_balance[lane][entry] + pick_sign <= 2)
          steer_balance[lane][entry] += pick_sign;
      end else if (i >= ERR_FIRST - 4 && i < ERR_FIRST) begin
        best = 100000;
        choices = 0;
        for (int c = 0; c < 4; c++)
          if (low[previous][c] <= high[previous][c] && distance[c] <= best) begin
            if (distance[c] < best)
              choices = 0;
            best = distance[c];
            choices++;
            if ($urandom_range(choices - 1) == 0)
              pick_level = c;
          end
        level = pick_level;
        sample = low[previous][level] + int'($urandom_range(high[previous][level] - low[previous][level]));
      end else begin
        sample = int'($urandom_range(255)) - 128;
        level = slice_level(sample, slice_ref[previous][0], slice_ref[previous][1], slice_ref[previous][2],
                            slice_ref[previous][3]);
      end
      block[8 * i +: 8] = 8'(sample);
      previous = level;
    end

    steer_level[lane] = 2'(previous);
    steer_data[lane] = block;
    steer_valid[lane] = 1'b1;
    for (int j = 0; j < 16; j++) begin
      steer_sums[steer_planned % STEER_RING][lane][j] = sums[j];
      steer_acc[lane][j] = adapt(steer_acc[lane][j], sums[j], overflow);
      if (overflow == direction)
        steer_saturated[lane][j] = 1'b1;
    end
  endtask

  // updates reach the slicers SLICE_LAG cycles and the east port CHECK_LAG cycles after their block
  task automatic apply_steered(longint next);
    int overflow;
    while (steer_sliced < steer_planned && steer_cycle[steer_sliced % STEER_RING] <= next - SLICE_LAG) begin
      for (int k = 0; k < LANES; k++)
        for (int j = 0; j < 16; j++)
          steer_slice[k][j] = adapt(steer_slice[k][j], steer_sums[steer_sliced % STEER_RING][k][j], overflow);
      steer_sliced++;
    end
    while (steer_checked < steer_planned && steer_cycle[steer_checked % STEER_RING] <= next - CHECK_LAG) begin
      for (int k = 0; k < LANES; k++)
        for (int j = 0; j < 16; j++) begin
          table_acc[k][j] = adapt(table_acc[k][j], steer_sums[steer_checked % STEER_RING][k][j], overflow);
          table_ref[k][j] = signed'(table_acc[k][j][15:8]);
        end
      steer_checked++;
    end
  endtask

  // rows in an order that keeps every level reachable from a row still in play
  task automatic steer_to_rail(int direction, output int blocks);
    int rows [4];
    int row_index [LANES];
    bit busy;
    bit row_done;
    rows = direction > 0 ? '{2, 1, 0, 3} : '{1, 2, 0, 3};
    for (int k = 0; k < LANES; k++) begin
      row_index[k] = 0;
      steer_level[k] = last_level[k];
      for (int j = 0; j < 16; j++) begin
        steer_acc[k][j] = table_acc[k][j];
        steer_slice[k][j] = table_acc[k][j];
        steer_saturated[k][j] = 1'b0;
        steer_balance[k][j] = 0;
      end
    end
    steer_planned = 0;
    steer_sliced = 0;
    steer_checked = 0;
    blocks = 0;

    forever begin
      @(core_tick);
      apply_steered(cycle + 1);
      if ((cycle + 1) % STEER_PERIOD == 0) begin
        busy = 1'b0;
        for (int k = 0; k < LANES; k++) begin
          for (int j = 0; j < 16; j++)
            steer_sums[steer_planned % STEER_RING][k][j] = 0;
          row_done = 1'b1;
          while (row_index[k] < 4 && row_done) begin
            for (int c = 0; c < 4; c++)
              row_done &= steer_saturated[k][4 * rows[row_index[k]] + c];
            if (row_done)
              row_index[k]++;
          end
          if (row_index[k] < 4) begin
            plan_steered(k, direction, rows[row_index[k]]);
            busy = 1'b1;
          end
        end
        if (!busy)
          break;
        steer_cycle[steer_planned % STEER_RING] = cycle + 1;
        steer_planned++;
        blocks++;
        if (blocks > STEER_LIMIT)
          for (int k = 0; k < LANES; k++)
            if (row_index[k] < 4)
              fail($sformatf("lane %0d: row %0d of the table did not reach the %s rail in %0d blocks", k,
                             rows[row_index[k]], direction > 0 ? "upper" : "lower", STEER_LIMIT));
      end
    end

    repeat (CHECK_LAG) begin
      @(core_tick);
      apply_steered(cycle + 1);
    end
  endtask

  task automatic run_saturation();
    int up_blocks;
    int down_blocks;
    set_traffic_all(TRAFFIC_STEERED, 0);
    restart_static_check('1);

    // both rails from the reset table, at the largest step
    for (int k = 0; k < LANES; k++)
      host_write(lane_reg(k, ADAPT_CTRL), adapt_value(1'b1, 7));
    for (int k = 0; k < LANES; k++)
      host_expect(lane_reg(k, ADAPT_CTRL), adapt_value(1'b1, 7));
    steer_to_rail(1, up_blocks);
    for (int k = 0; k < LANES; k++)
      host_expect(lane_reg(k, ACC + 8'(k)), {16'd0, table_acc[k][k]});

    core_reset(CORE_RESET_MIN);
    wait_cycles(LANES + 12);
    restart_static_check('1);
    for (int k = 0; k < LANES; k++)
      host_write(lane_reg(k, ADAPT_CTRL), adapt_value(1'b1, 7));
    steer_to_rail(-1, down_blocks);
    for (int k = 0; k < LANES; k++)
      host_write(lane_reg(k, ADAPT_CTRL), 32'd0);
    for (int k = 0; k < LANES; k++)
      host_expect(lane_reg(k, ACC + 8'(15 - k)), {16'd0, table_acc[k][15 - k]});
    $display("saturation: every entry of every lane saturated at 32767 in %0d blocks and at -32768 in %0d",
             up_blocks, down_blocks);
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
      "lane_tables": run_lane_tables();
      "lane_fields": run_lane_fields();
      "saturation": run_saturation();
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
    string name;
    real limit_us;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    limit_us = name == "lane_tables" ? 60.0 : 30.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run %s did not finish within %0.1f us", test_name, limit_us));
  end

endmodule
