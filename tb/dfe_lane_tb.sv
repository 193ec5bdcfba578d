module dfe_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dfe_pkg::*;
  import lane_slicing_pkg::*;

  localparam int LATENCY = 6;
  localparam int LATENCY_LIMIT = 12;
  localparam int DEPTH = 64;
  localparam int DATA_BITS = SAMPLES * SAMPLE_BITS;
  localparam int DECISION_BITS = 2 * SAMPLES;
  localparam int ERR_LAST = ERR_FIRST + ERR_SLICERS - 1;
  localparam int COUNT_MAX = 1023;
  localparam int LIMIT_RESET = 40;

  localparam bit [7:0] ADDR_ADAPT_CTRL = 8'h00;
  localparam bit [7:0] ADDR_ERR_LIMIT = 8'h01;
  localparam bit [7:0] ADDR_STATUS = 8'h02;
  localparam bit [7:0] ADDR_ACC = 8'h10;

  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_CHANNEL = 1;
  localparam int TRAFFIC_CONSTANT = 2;

  // clock
  logic clk = 1'b0;
  real period_ns;
  int high_ps;
  int low_ps;

  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  // inputs
  logic rst_in_n;
  logic ffe_valid;
  logic [DATA_BITS-1:0] ffe_data;
  logic req_in_valid;
  logic req_in_write;
  logic [3:0] req_in_hop;
  logic [7:0] req_in_addr;
  logic [31:0] req_in_wdata;
  logic frame_in;
  logic rsp_in_valid;
  logic [31:0] rsp_in_rdata;
  logic rpt_in_valid;
  logic [3:0] rpt_in_lane;
  logic [9:0] rpt_in_count;
  logic scan_en_in;
  logic [SCAN_CHAINS-1:0] scan_in;

  // outputs of the design
  logic fec_valid;
  logic [DECISION_BITS-1:0] fec_data;
  logic req_out_valid;
  logic req_out_write;
  logic [3:0] req_out_hop;
  logic [7:0] req_out_addr;
  logic [31:0] req_out_wdata;
  logic frame_out;
  logic rsp_out_valid;
  logic [31:0] rsp_out_rdata;
  logic rpt_out_valid;
  logic [3:0] rpt_out_lane;
  logic [9:0] rpt_out_count;
  logic rst_out_n;
  logic scan_en_out;
  logic [SCAN_CHAINS-1:0] scan_out;

  // outputs of the model
  logic model_fec_valid;
  logic [DECISION_BITS-1:0] model_fec_data;
  logic model_req_out_valid;
  logic model_req_out_write;
  logic [3:0] model_req_out_hop;
  logic [7:0] model_req_out_addr;
  logic [31:0] model_req_out_wdata;
  logic model_frame_out;
  logic model_rsp_out_valid;
  logic [31:0] model_rsp_out_rdata;
  logic model_rpt_out_valid;
  logic [3:0] model_rpt_out_lane;
  logic [9:0] model_rpt_out_count;
  logic model_rst_out_n;
  logic model_known;

  dfe_lane dut (
    .clk(clk),
    .ffe_valid(ffe_valid),
    .ffe_data(ffe_data),
    .fec_valid(fec_valid),
    .fec_data(fec_data),
    .req_in_valid(req_in_valid),
    .req_in_write(req_in_write),
    .req_in_hop(req_in_hop),
    .req_in_addr(req_in_addr),
    .req_in_wdata(req_in_wdata),
    .req_out_valid(req_out_valid),
    .req_out_write(req_out_write),
    .req_out_hop(req_out_hop),
    .req_out_addr(req_out_addr),
    .req_out_wdata(req_out_wdata),
    .frame_in(frame_in),
    .frame_out(frame_out),
    .rsp_out_valid(rsp_out_valid),
    .rsp_out_rdata(rsp_out_rdata),
    .rsp_in_valid(rsp_in_valid),
    .rsp_in_rdata(rsp_in_rdata),
    .rpt_out_valid(rpt_out_valid),
    .rpt_out_lane(rpt_out_lane),
    .rpt_out_count(rpt_out_count),
    .rpt_in_valid(rpt_in_valid),
    .rpt_in_lane(rpt_in_lane),
    .rpt_in_count(rpt_in_count),
    .rst_in_n(rst_in_n),
    .rst_out_n(rst_out_n),
    .scan_en_in(scan_en_in),
    .scan_en_out(scan_en_out),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  dfe_lane_model model (
    .clk(clk),
    .ffe_valid(ffe_valid),
    .ffe_data(ffe_data),
    .fec_valid(model_fec_valid),
    .fec_data(model_fec_data),
    .req_in_valid(req_in_valid),
    .req_in_write(req_in_write),
    .req_in_hop(req_in_hop),
    .req_in_addr(req_in_addr),
    .req_in_wdata(req_in_wdata),
    .req_out_valid(model_req_out_valid),
    .req_out_write(model_req_out_write),
    .req_out_hop(model_req_out_hop),
    .req_out_addr(model_req_out_addr),
    .req_out_wdata(model_req_out_wdata),
    .frame_in(frame_in),
    .frame_out(model_frame_out),
    .rsp_out_valid(model_rsp_out_valid),
    .rsp_out_rdata(model_rsp_out_rdata),
    .rsp_in_valid(rsp_in_valid),
    .rsp_in_rdata(rsp_in_rdata),
    .rpt_out_valid(model_rpt_out_valid),
    .rpt_out_lane(model_rpt_out_lane),
    .rpt_out_count(model_rpt_out_count),
    .rpt_in_valid(rpt_in_valid),
    .rpt_in_lane(rpt_in_lane),
    .rpt_in_count(rpt_in_count),
    .rst_in_n(rst_in_n),
    .rst_out_n(model_rst_out_n),
    .known(model_known)
  );

  // input history
  typedef struct {
    bit rst_n;
    bit valid;
    bit [DATA_BITS-1:0] data;
    bit req_valid;
    bit req_write;
    bit [3:0] req_hop;
    bit [7:0] req_addr;
    bit [31:0] req_wdata;
    bit frame;
    bit rsp_valid;
    bit [31:0] rsp_rdata;
    bit rpt_valid;
    bit [3:0] rpt_lane;
    bit [9:0] rpt_count;
  } inputs_t;

  inputs_t past [DEPTH];

  // bench reference, as it stands in the current cycle
  bit reference_known;
  bit chain_known;
  int table_now [ENTRIES];
  int limit_now;
  bit enable_now;
  int step_now;
  int state_now;
  int count_now;
  bit stage_valid [1:LATENCY];
  bit slice_valid;
  int slice_sum [ENTRIES];
  int slice_events;
  bit total_valid;
  int total_sum [ENTRIES];
  int total_events;

  // per block
  int block_table [DEPTH][ENTRIES];
  bit block_table_known [DEPTH];
  bit [1:0] block_levels [DEPTH][SAMPLES];
  bit [1:0] block_state [DEPTH];
  bit block_levels_known [DEPTH];
  bit sent_known [DEPTH];
  bit [1:0] sent_levels [DEPTH][SAMPLES];

  // expected outputs in the current cycle
  bit expect_rst_out_n;
  bit expect_frame_out;
  bit expect_req_valid;
  bit expect_req_write;
  bit [3:0] expect_req_hop;
  bit [7:0] expect_req_addr;
  bit [31:0] expect_req_wdata;
  bit expect_rsp_valid;
  bit expect_rsp_local;
  bit [31:0] expect_rsp_rdata;
  bit expect_rpt_valid;
  bit expect_rpt_own;
  bit [3:0] expect_rpt_lane;
  bit [9:0] expect_rpt_count;
  bit expect_fec_valid;
  bit expect_data_known;
  bit [DECISION_BITS-1:0] expect_fec_data;

  // bench state
  string test_name;
  int seed;
  int cycle;
  int cycle_limit;
  bit compare_model;
  bit compare_reference;

  int traffic;
  int valid_percent;
  real channel_main;
  real channel_post;
  real channel_noise;
  int channel_previous;
  bit next_sent_known;
  bit [1:0] next_sent [SAMPLES];

  int constant_sample;
  int frame_period;
  int frame_origin;
  int forward_report_percent;
  bit idle_fields_random;

  bit north_auto;
  int north_cycle [$];
  bit [31:0] north_rdata [$];

  int latency_queue [$];
  int latency_min;
  int latency_max;
  int blocks_delivered;

  int symbol_check_from;
  int symbols_checked;
  int symbol_errors;
  int symbol_errors_allowed;

  bit measuring;
  int measure_cycles;
  longint measure_symbols;

  bit response_seen;
  int response_cycle;
  bit [31:0] response_rdata;
  bit report_seen;
  int report_cycle;
  bit [9:0] report_count;

  int builder_state;
  process main_process;

  // failure
  function automatic void fail(string message);
    $display("cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic inputs_t at(int c);
    inputs_t none;
    none = '{default: 0};
    if (c < 0)
      return none;
    return past[c % DEPTH];
  endfunction

  function automatic int saturate16(int value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic int to_signed16(bit [15:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int sample_of(bit [DATA_BITS-1:0] data, int i);
    bit [7:0] byte_value;
    byte_value = data[8*i +: 8];
    return int'(signed'(byte_value));
  endfunction

  function automatic bit [1:0] gray_of(bit [1:0] level);
    return {level[1], level[1] ^ level[0]};
  endfunction

  function automatic int acc_reset_value(int entry);
    case (entry % 4)
      0: return -24576;
      1: return -8192;
      2: return 8192;
      default: return 24576;
    endcase
  endfunction

  function automatic bit [31:0] register_value(bit [7:0] addr);
    bit [31:0] value;
    value = '0;
    if (addr == ADDR_ADAPT_CTRL) begin
      value[0] = enable_now;
      value[6:4] = 3'(step_now);
    end else if (addr == ADDR_ERR_LIMIT) begin
      value[7:0] = 8'(limit_now);
    end else if (addr == ADDR_STATUS) begin
      value[1:0] = 2'(state_now);
      value[25:16] = 10'(count_now);
    end else if (addr[7:4] == ADDR_ACC[7:4]) begin
      value[15:0] = 16'(table_now[addr[3:0]]);
    end
    return value;
  endfunction

  // reference: the end of cycle c
  function automatic void advance(int c);
    inputs_t now;
    inputs_t request;
    bit chain_reset;
    bit core_reset;
    bit frame_registered;
    int slot;
    int next_table [ENTRIES];
    int next_state;
    int next_count;
    int next_limit;
    bit next_enable;
    int next_step;
    bit next_stage [1:LATENCY];
    bit next_slice_valid;
    int next_slice_sum [ENTRIES];
    int next_slice_events;
    int events;
    bit local_response;
    bit [31:0] local_rdata;

    now = at(c);
    request = at(c - 1);
    chain_reset = !at(c - 1).rst_n;
    core_reset = !at(c - 2).rst_n;
    frame_registered = request.frame && at(c - 2).rst_n;

    // table that slices the next block
    slot = (c + 1) % DEPTH;
    block_table[slot] = table_now;
    block_table_known[slot] = reference_known;

    // resolve
    next_state = state_now;
    if (c >= 4) begin
      int p;
      thresholds_t values;
      slot = (c - 4) % DEPTH;
      values = thresholds_of(block_table[slot]);
      block_levels_known[slot] = block_table_known[slot] && reference_known;
      block_state[slot] = 2'(state_now);
      p = state_now;
      for (int i = 0; i < SAMPLES; i++) begin
        int level;
        level = slice_of(values, p, sample_of(past[slot].data, i));
        block_levels[slot][i] = 2'(level);
        p = level;
      end
      if (stage_valid[4])
        next_state = p;
    end

    // error slicing
    next_slice_valid = stage_valid[5];
    next_slice_events = 0;
    for (int j = 0; j < ENTRIES; j++)
      next_slice_sum[j] = 0;
    if (c >= 5 && stage_valid[5]) begin
      slot = (c - 5) % DEPTH;
      for (int i = ERR_FIRST; i <= ERR_LAST; i++) begin
        int p;
        int level;
        int error;
        int magnitude;
        p = (i == 0) ? int'(block_state[slot]) : int'(block_levels[slot][i - 1]);
        level = block_levels[slot][i];
        error = sample_of(past[slot].data, i) - reference_of(table_now[4*p + level]);
        next_slice_sum[4*p + level] += (error >= 0) ? 1 : -1;
        magnitude = (error < 0) ? -error : error;
        if (magnitude > limit_now)
          next_slice_events++;
      end
    end

    // update and margin count
    next_table = table_now;
    if (total_valid && enable_now)
      for (int j = 0; j < ENTRIES; j++)
        next_table[j] = saturate16(table_now[j] + (total_sum[j] <<< step_now));
    events = total_valid ? total_events : 0;
    if (frame_registered)
      next_count = events;
    else
      next_count = (count_now + events > COUNT_MAX) ? COUNT_MAX : count_now + events;

    // register access
    next_limit = limit_now;
    next_enable = enable_now;
    next_step = step_now;
    local_response = request.req_valid && request.req_hop == 0 && at(c - 2).rst_n;
    local_rdata = '0;
    if (local_response) begin
      if (!request.req_write) begin
        local_rdata = register_value(request.req_addr);
      end else if (request.req_addr == ADDR_ADAPT_CTRL) begin
        next_enable = request.req_wdata[0];
        next_step = request.req_wdata[6:4];
      end else if (request.req_addr == ADDR_ERR_LIMIT) begin
        next_limit = request.req_wdata[7:0];
      end else if (request.req_addr[7:4] == ADDR_ACC[7:4]) begin
        next_table[request.req_addr[3:0]] = to_signed16(request.req_wdata[15:0]);
      end
    end

    // pipeline
    next_stage[1] = now.valid;
    for (int k = 2; k <= LATENCY; k++)
      next_stage[k] = stage_valid[k - 1];

    // expected chain outputs
    expect_rst_out_n = now.rst_n;
    expect_frame_out = now.frame && !chain_reset;
    expect_req_valid = now.req_valid && now.req_hop != 0 && !chain_reset;
    expect_req_write = now.req_write;
    expect_req_hop = now.req_hop - 4'd1;
    expect_req_addr = now.req_addr;
    expect_req_wdata = now.req_wdata;
    expect_rsp_local = local_response && !chain_reset;
    expect_rsp_valid = expect_rsp_local || (now.rsp_valid && !chain_reset);
    expect_rsp_rdata = expect_rsp_local ? local_rdata : now.rsp_rdata;
    if (expect_rsp_local && now.rsp_valid)
      fail("bench fault: a local and a forwarded response meet");
    expect_rpt_own = frame_registered && !chain_reset;
    expect_rpt_valid = expect_rpt_own || (now.rpt_valid && !chain_reset);
    expect_rpt_lane = expect_rpt_own ? 4'd0 : now.rpt_lane + 4'd1;
    expect_rpt_count = expect_rpt_own ? 10'(count_now) : now.rpt_count;
    if (chain_reset && c >= 1)
      chain_known = 1'b1;

    // registers take their next values
    table_now = next_table;
    state_now = next_state;
    count_now = next_count;
    limit_now = next_limit;
    enable_now = next_enable;
    step_now = next_step;
    stage_valid = next_stage;
    total_valid = slice_valid;
    total_sum = slice_sum;
    total_events = slice_events;
    slice_valid = next_slice_valid;
    slice_sum = next_slice_sum;
    slice_events = next_slice_events;

    if (core_reset) begin
      for (int j = 0; j < ENTRIES; j++)
        table_now[j] = acc_reset_value(j);
      state_now = 0;
      count_now = 0;
      limit_now = LIMIT_RESET;
      enable_now = 1'b0;
      step_now = 0;
      for (int k = 1; k <= LATENCY; k++)
        stage_valid[k] = 1'b0;
      slice_valid = 1'b0;
      total_valid = 1'b0;
      if (c >= 2)
        reference_known = 1'b1;
    end

    // expected east port
    expect_fec_valid = stage_valid[LATENCY];
    expect_data_known = 1'b0;
    expect_fec_data = '0;
    if (c >= 5) begin
      slot = (c - 5) % DEPTH;
      expect_data_known = block_levels_known[slot];
      for (int i = 0; i < SAMPLES; i++)
        expect_fec_data[2*i +: 2] = gray_of(block_levels[slot][i]);
    end
  endfunction

  function automatic string note_of(bit used, string note);
    return used ? "" : note;
  endfunction

  // comparison of one output with the model and the reference
  function automatic void compare(string name, logic [127:0] design_value, logic [127:0] model_value,
                                  bit model_used, logic [127:0] expected, bit expected_used);
    bit model_differs;
    bit reference_differs;
    model_differs = model_used && compare_model && design_value !== model_value;
    reference_differs = expected_used && compare_reference && design_value !== expected;
    if (model_differs || reference_differs)
      fail($sformatf("%s is %0h, model %0h%s, bench reference %0h%s", name, design_value, model_value,
                     note_of(model_used, " (not compared)"), expected, note_of(expected_used, " (not known)")));
  endfunction

  function automatic void compare_decisions();
    bit model_used;
    bit reference_used;
    model_used = compare_model && model_known === 1'b1;
    reference_used = compare_reference && reference_known && expect_data_known;
    for (int i = 0; i < SAMPLES; i++) begin
      logic [1:0] design_symbol;
      logic [1:0] model_symbol;
      logic [1:0] expected_symbol;
      design_symbol = fec_data[2*i +: 2];
      model_symbol = model_fec_data[2*i +: 2];
      expected_symbol = expect_fec_data[2*i +: 2];
      if ((model_used && design_symbol !== model_symbol) || (reference_used && design_symbol !== expected_symbol))
        fail($sformatf("fec_data symbol %0d of the block presented in cycle %0d is %b, model %b%s, bench reference %b%s",
                       i, cycle - LATENCY, design_symbol, model_symbol, note_of(model_used, " (not compared)"),
                       expected_symbol, note_of(reference_used, " (not known)")));
    end
  endfunction

  function automatic void check_outputs();
    bit chain_used;
    bit core_used;
    chain_used = chain_known;
    core_used = reference_known;

    if (cycle >= 1) begin
      compare("rst_out_n", rst_out_n, model_rst_out_n, 1'b1, expect_rst_out_n, 1'b1);
    end
    // The scan outputs are not checked, because the netlist drives them from the
    // stitched chains while the RTL holds them low.
    if (scan_en_out !== 1'b0)
      fail($sformatf("scan_en_out is %b with scan_en_in low", scan_en_out));

    if (chain_used) begin
      compare("frame_out", frame_out, model_frame_out, 1'b1, expect_frame_out, 1'b1);
      compare("req_out_valid", req_out_valid, model_req_out_valid, 1'b1, expect_req_valid, 1'b1);
      compare("req_out_write", req_out_write, model_req_out_write, 1'b1, expect_req_write, expect_req_valid);
      compare("req_out_hop", req_out_hop, model_req_out_hop, 1'b1, expect_req_hop, expect_req_valid);
      compare("req_out_addr", req_out_addr, model_req_out_addr, 1'b1, expect_req_addr, expect_req_valid);
      compare("req_out_wdata", req_out_wdata, model_req_out_wdata, 1'b1, expect_req_wdata, expect_req_valid);
      compare("rsp_out_valid", rsp_out_valid, model_rsp_out_valid, 1'b1, expect_rsp_valid, 1'b1);
      compare("rsp_out_rdata", rsp_out_rdata, model_rsp_out_rdata, 1'b1, expect_rsp_rdata,
              expect_rsp_valid && (core_used || !expect_rsp_local));
      compare("rpt_out_valid", rpt_out_valid, model_rpt_out_valid, 1'b1, expect_rpt_valid, 1'b1);
      compare("rpt_out_lane", rpt_out_lane, model_rpt_out_lane, 1'b1, expect_rpt_lane, expect_rpt_valid);
      compare("rpt_out_count", rpt_out_count, model_rpt_out_count, 1'b1, expect_rpt_count,
              expect_rpt_valid && (core_used || !expect_rpt_own));
    end

    if (core_used) begin
      compare("fec_valid", fec_valid, model_fec_valid, 1'b1, expect_fec_valid, 1'b1);
    end
    compare_decisions();

    // latency measured from the valid pattern
    if (fec_valid === 1'b1 && core_used) begin
      int presented;
      int slot;
      if (latency_queue.size() == 0)
        fail("fec_valid is high but no accepted block is outstanding");
      presented = latency_queue.pop_front();
      if (cycle - presented != LATENCY)
        fail($sformatf("the block presented in cycle %0d left after %0d cycles", presented, cycle - presented));
      blocks_delivered++;
      if (cycle - presented < latency_min)
        latency_min = cycle - presented;
      if (cycle - presented > latency_max)
        latency_max = cycle - presented;
      slot = presented % DEPTH;
      if (sent_known[slot] && cycle >= symbol_check_from) begin
        for (int i = 0; i < SAMPLES; i++) begin
          symbols_checked++;
          if (fec_data[2*i +: 2] !== gray_of(sent_levels[slot][i]))
            symbol_errors++;
        end
      end
    end
    if (latency_queue.size() > 0 && cycle - latency_queue[0] > LATENCY_LIMIT)
      fail($sformatf("the block presented in cycle %0d never reached the east port", latency_queue[0]));

    if (measuring) begin
      measure_cycles++;
      if (fec_valid === 1'b1)
        measure_symbols += SAMPLES;
    end

    // handshakes seen by the tests
    if (rsp_out_valid === 1'b1) begin
      response_seen = 1'b1;
      response_cycle = cycle;
      response_rdata = rsp_out_rdata;
    end
    if (rpt_out_valid === 1'b1 && rpt_out_lane === 4'd0) begin
      report_seen = 1'b1;
      report_cycle = cycle;
      report_count = rpt_out_count;
    end
    if (north_auto && req_out_valid === 1'b1) begin
      north_cycle.push_back(cycle + 2 + 2 * int'(req_out_hop));
      north_rdata.push_back($urandom);
    end
  endfunction

  // stimulus
  function automatic bit [DATA_BITS-1:0] random_data();
    bit [DATA_BITS-1:0] data;
    for (int i = 0; i < DATA_BITS / 32 + 1; i++)
      data = {data, 32'($urandom)};
    return data;
  endfunction

  function automatic int channel_sample(int level, int previous);
    real amplitude;
    real noise;
    amplitude = channel_main * (real'(level) - 1.5) + channel_main * channel_post * (real'(previous) - 1.5);
    noise = channel_noise * ((real'($urandom_range(0, 1000)) + real'($urandom_range(0, 1000))) / 1000.0 - 1.0);
    amplitude = amplitude + noise;
    return clamp8((amplitude < 0.0) ? -$rtoi(-amplitude + 0.5) : $rtoi(amplitude + 0.5));
  endfunction

  function automatic int channel_level(int p, int c);
    real amplitude;
    amplitude = channel_main * (real'(c) - 1.5) + channel_main * channel_post * (real'(p) - 1.5);
    return clamp8((amplitude < 0.0) ? -$rtoi(-amplitude + 0.5) : $rtoi(amplitude + 0.5));
  endfunction

  function automatic void channel_block(bit valid);
    bit [DATA_BITS-1:0] data;
    int previous;
    previous = channel_previous;
    for (int i = 0; i < SAMPLES; i++) begin
      int level;
      level = $urandom_range(0, 3);
      data[8*i +: 8] = 8'(channel_sample(level, previous));
      next_sent[i] = 2'(level);
      previous = level;
    end
    ffe_valid = valid;
    ffe_data = data;
    next_sent_known = valid;
    if (valid)
      channel_previous = previous;
  endfunction

  function automatic void set_defaults();
    scan_in = SCAN_CHAINS'($urandom);
    req_in_valid = 1'b0;
    if (idle_fields_random) begin
      req_in_write = 1'($urandom);
      req_in_hop = 4'($urandom);
      req_in_addr = 8'($urandom);
      req_in_wdata = $urandom;
    end

    frame_in = frame_period > 0 && cycle >= frame_origin && (cycle - frame_origin) % frame_period == 0;

    rsp_in_valid = 1'b0;
    if (idle_fields_random)
      rsp_in_rdata = $urandom;
    if (north_cycle.size() > 0 && north_cycle[0] == cycle) begin
      void'(north_cycle.pop_front());
      rsp_in_valid = 1'b1;
      rsp_in_rdata = north_rdata.pop_front();
    end

    rpt_in_valid = 1'b0;
    if (idle_fields_random) begin
      rpt_in_lane = 4'($urandom);
      rpt_in_count = 10'($urandom);
    end
    if (forward_report_percent > 0 && !at(cycle - 1).frame && $urandom_range(0, 99) < forward_report_percent) begin
      rpt_in_valid = 1'b1;
      rpt_in_lane = 4'($urandom_range(0, 14));
      rpt_in_count = 10'($urandom);
    end

    next_sent_known = 1'b0;
    if (!at(cycle - 1).rst_n || !at(cycle - 2).rst_n)
      channel_previous = 0;
    if (traffic == TRAFFIC_CHANNEL) begin
      channel_block($urandom_range(0, 99) < valid_percent);
    end else if (traffic == TRAFFIC_CONSTANT) begin
      ffe_valid = 1'b0;
      for (int i = 0; i < SAMPLES; i++)
        ffe_data[8*i +: 8] = 8'(constant_sample);
    end else begin
      ffe_valid = 1'b0;
      ffe_data = random_data();
    end
  endfunction

  function automatic void record_inputs();
    inputs_t now;
    int slot;
    now.rst_n = rst_in_n;
    now.valid = ffe_valid;
    now.data = ffe_data;
    now.req_valid = req_in_valid;
    now.req_write = req_in_write;
    now.req_hop = req_in_hop;
    now.req_addr = req_in_addr;
    now.req_wdata = req_in_wdata;
    now.frame = frame_in;
    now.rsp_valid = rsp_in_valid;
    now.rsp_rdata = rsp_in_rdata;
    now.rpt_valid = rpt_in_valid;
    now.rpt_lane = rpt_in_lane;
    now.rpt_count = rpt_in_count;
    slot = cycle % DEPTH;
    past[slot] = now;
    sent_known[slot] = next_sent_known;
    for (int i = 0; i < SAMPLES; i++)
      sent_levels[slot][i] = next_sent[i];

    // blocks that a reset will drop, and blocks that it lets in
    if (!rst_in_n)
      while (latency_queue.size() > 0 && latency_queue[$] >= cycle - 3)
        void'(latency_queue.pop_back());
    if (ffe_valid && rst_in_n && at(cycle - 1).rst_n && at(cycle - 2).rst_n)
      latency_queue.push_back(cycle);
    if (!rst_in_n) begin
      north_cycle.delete();
      north_rdata.delete();
    end
  endfunction

  // per-cycle bookkeeping
  event cycle_done;

  always @(negedge clk) begin
    record_inputs();
    cycle++;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: test %s is still running after %0d cycles", test_name, cycle_limit));
    advance(cycle - 1);
    check_outputs();
    set_defaults();
    ->cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  // resets
  task automatic apply_reset(int length);
    rst_in_n = 1'b0;
    repeat (length) tick();
    rst_in_n = 1'b1;
  endtask

  // chain transactions, issued in the current cycle
  task automatic transact(bit write, int hop, bit [7:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    int issued;
    int due;
    req_in_valid = 1'b1;
    req_in_write = write;
    req_in_hop = 4'(hop);
    req_in_addr = addr;
    req_in_wdata = wdata;
    issued = cycle;
    due = issued + 2 + 2 * hop;
    response_seen = 1'b0;
    while (cycle < due)
      tick();
    if (!response_seen || response_cycle != due)
      fail($sformatf("no response in cycle %0d to the request of cycle %0d (hop %0d, address %02h)",
                     due, issued, hop, addr));
    rdata = response_rdata;
    if (write && hop == 0 && rdata != 0)
      fail($sformatf("a write to %02h answered with rdata %08h", addr, rdata));
  endtask

  task automatic lane_write(bit [7:0] addr, bit [31:0] wdata);
    bit [31:0] rdata;
    transact(1'b1, 0, addr, wdata, rdata);
    tick();
  endtask

  task automatic lane_read(bit [7:0] addr, output bit [31:0] rdata);
    transact(1'b0, 0, addr, '0, rdata);
    tick();
  endtask

  task automatic expect_read(bit [7:0] addr, bit [31:0] expected);
    bit [31:0] rdata;
    lane_read(addr, rdata);
    if (rdata !== expected)
      fail($sformatf("register %02h reads %08h, expected %08h", addr, rdata, expected));
  endtask

  task automatic write_table(int values [ENTRIES]);
    for (int j = 0; j < ENTRIES; j++)
      lane_write(ADDR_ACC + 8'(j), 32'(values[j]) & 32'hFFFF);
  endtask

  task automatic threshold_block(bit valid);
    bit [DATA_BITS-1:0] data;
    int p;
    p = builder_state;
    data = block_builder::threshold_data(thresholds_of(block_table[cycle % DEPTH]), p);
    ffe_valid = valid;
    ffe_data = data;
    next_sent_known = 1'b0;
    if (valid)
      builder_state = p;
  endtask

  task automatic constant_block(int x, bit valid);
    ffe_valid = valid;
    ffe_data = {SAMPLES{8'(x)}};
    next_sent_known = 1'b0;
  endtask

  // With this table a sample of 0 is decided as its previous level, so an
  // all-zero block shows the state on every symbol and reaches every state copy.
  localparam int IDENTITY_TABLE [ENTRIES] = '{25600, 25600, 25600, 25600, -25600, 25600, 25600, 25600,
                                              -25600, -25600, 25600, 25600, -25600, -25600, -25600, -25600};

  task automatic state_probe();
    int restore [ENTRIES];
    restore = table_now;
    write_table(IDENTITY_TABLE);
    constant_block(0, 1'b0);
    tick();
    drain();
    write_table(restore);
  endtask

  // wait for the pipelines to empty
  task automatic drain();
    traffic = TRAFFIC_IDLE;
    idle(LATENCY + 4);
    builder_state = state_now;
  endtask

  task automatic expect_acc(int entry, int expected);
    expect_read(ADDR_ACC + 8'(entry), 32'(expected) & 32'hFFFF);
  endtask

  function automatic bit [31:0] adapt_word(bit enable, int step);
    bit [31:0] value;
    value = '0;
    value[0] = enable;
    value[6:4] = 3'(step);
    return value;
  endfunction

  function automatic void use_channel(real main, real post, real noise);
    channel_main = main;
    channel_post = post;
    channel_noise = noise;
  endfunction

  task automatic check_adapted_table(int tolerance);
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 4; c++) begin
        bit [31:0] rdata;
        int entry;
        int value;
        entry = 4*p + c;
        lane_read(ADDR_ACC + 8'(entry), rdata);
        value = reference_of(to_signed16(rdata[15:0]));
        if (value > channel_level(p, c) + tolerance || value < channel_level(p, c) - tolerance)
          fail($sformatf("ACC[%0d] settled at %0d, the channel gives %0d", entry, value, channel_level(p, c)));
      end
  endtask

  task automatic check_symbol_errors();
    if (symbols_checked == 0)
      fail("no decision was compared with the transmitted symbols");
    $display("decisions against transmitted symbols: %0d errors in %0d", symbol_errors, symbols_checked);
    if (symbol_errors > symbol_errors_allowed)
      fail($sformatf("%0d decision errors, at most %0d allowed", symbol_errors, symbol_errors_allowed));
  endtask

  // runs
  task automatic run_workload();
    int total;
    total = 20000;
    cycle_limit = total + 2000;
    use_channel(64.0, 0.3, 3.0);
    traffic = TRAFFIC_CHANNEL;
    valid_percent = 100;
    apply_reset(8);
    idle(2);
    frame_period = 32;
    frame_origin = cycle + 5;
    lane_write(ADDR_ADAPT_CTRL, adapt_word(1'b1, 6));
    idle(1500);
    lane_write(ADDR_ADAPT_CTRL, adapt_word(1'b1, 3));
    symbol_check_from = cycle + 500;
    measuring = 1'b1;
    while (cycle < total)
      tick();
    measuring = 1'b0;
    check_adapted_table(4);
    check_symbol_errors();
    drain();
    $display("FIGURE symbols_per_cycle %0.2f", real'(measure_symbols) / real'(measure_cycles));
    $display("FIGURE latency_cycles %0d", latency_max);
    if (measure_symbols != longint'(SAMPLES) * measure_cycles)
      fail($sformatf("%0d symbols in %0d cycles of sustained traffic", measure_symbols, measure_cycles));
  endtask

  task automatic run_adapt();
    cycle_limit = 12000;
    use_channel(64.0, 0.3, 4.0);
    traffic = TRAFFIC_CHANNEL;
    valid_percent = 70;
    apply_reset(6);
    idle(20);
    lane_write(ADDR_ADAPT_CTRL, adapt_word(1'b1, 7));
    idle(700);
    for (int step = 0; step < 8; step++) begin
      lane_write(ADDR_ADAPT_CTRL, adapt_word(1'b1, step));
      idle(150);
      lane_write(ADDR_ADAPT_CTRL, adapt_word(1'b0, 7 - step));
      idle(20);
    end
    lane_write(ADDR_ADAPT_CTRL, adapt_word(1'b1, 4));
    symbol_check_from = cycle + 300;
    idle(1500);
    lane_write(ADDR_ERR_LIMIT, 32'd12);
    frame_period = 32;
    frame_origin = cycle + 3;
    idle(300);
    lane_write(ADDR_ADAPT_CTRL, adapt_word(1'b0, 4));
    check_adapted_table(4);
    check_symbol_errors();
    drain();
  endtask

  task automatic run_gaps();
    int preload [ENTRIES];
    cycle_limit = 12000;
    use_channel(64.0, 0.45, 3.0);
    apply_reset(5);
    idle(2);
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 4; c++)
        preload[4*p + c] = (channel_level(p, c) + $urandom_range(0, 4) - 2) * 256 + 128;
    for (int j = 0; j < ENTRIES; j++)
      preload[j] = saturate16(preload[j]);
    write_table(preload);
    lane_write(ADDR_ADAPT_CTRL, adapt_word(1'b1, 4));
    traffic = TRAFFIC_CHANNEL;
    symbol_check_from = cycle + 12;
    frame_period = 32;
    frame_origin = cycle;
    for (int phase = 0; phase < 8; phase++) begin
      case (phase)
        0: valid_percent = 50;
        1: valid_percent = 90;
        2: valid_percent = 10;
        3: valid_percent = 100;
        default: valid_percent = $urandom_range(20, 95);
      endcase
      idle(300);
    end

    // alternate, bursts and a long pause
    for (int i = 0; i < 200; i++) begin
      valid_percent = (i % 2 == 0) ? 100 : 0;
      tick();
    end
    for (int i = 0; i < 20; i++) begin
      valid_percent = 100;
      idle($urandom_range(1, 12));
      valid_percent = 0;
      idle($urandom_range(1, 12));
    end
    valid_percent = 0;
    idle(150);
    valid_percent = 100;
    idle(300);
    check_adapted_table(5);
    check_symbol_errors();
    drain();
  endtask

  task automatic run_registers();
    bit [31:0] written [256];
    bit [31:0] rdata;
    cycle_limit = 12000;
    apply_reset(6);
    idle(1);

    // reset values
    for (int addr = 0; addr < 256; addr++) begin
      bit [31:0] expected;
      expected = '0;
      if (addr == ADDR_ERR_LIMIT)
        expected = LIMIT_RESET;
      else if (addr >= ADDR_ACC && addr < ADDR_ACC + ENTRIES)
        expected = 32'(acc_reset_value(addr - ADDR_ACC)) & 32'hFFFF;
      expect_read(8'(addr), expected);
    end

    // every address written, then read back
    for (int addr = 0; addr < 256; addr++) begin
      written[addr] = $urandom;
      if (addr == ADDR_ADAPT_CTRL)
        written[addr][0] = 1'b0;
      lane_write(8'(addr), written[addr]);
    end
    for (int addr = 0; addr < 256; addr++) begin
      bit [31:0] expected;
      expected = '0;
      if (addr == ADDR_ADAPT_CTRL)
        expected = written[addr] & 32'h0000_0070;
      else if (addr == ADDR_ERR_LIMIT)
        expected = written[addr] & 32'h0000_00FF;
      else if (addr >= ADDR_ACC && addr < ADDR_ACC + ENTRIES)
        expected = written[addr] & 32'h0000_FFFF;
      expect_read(8'(addr), expected);
    end

    // field patterns
    lane_write(ADDR_ADAPT_CTRL, 32'hFFFF_FFFE);
    expect_read(ADDR_ADAPT_CTRL, 32'h0000_0070);
    lane_write(ADDR_ADAPT_CTRL, 32'h0000_0001);
    expect_read(ADDR_ADAPT_CTRL, 32'h0000_0001);
    lane_write(ADDR_ADAPT_CTRL, 32'h0000_0000);
    expect_read(ADDR_ADAPT_CTRL, 32'h0000_0000);
    lane_write(ADDR_ERR_LIMIT, 32'hFFFF_FFFF);
    expect_read(ADDR_ERR_LIMIT, 32'h0000_00FF);
    lane_write(ADDR_ERR_LIMIT, 32'h0000_0000);
    expect_read(ADDR_ERR_LIMIT, 32'h0000_0000);
    lane_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_STATUS, 32'h0000_0000);
    for (int j = 0; j < ENTRIES; j++) begin
      lane_write(ADDR_ACC + 8'(j), 32'hFFFF_FFFF);
      expect_acc(j, 16'hFFFF);
      lane_write(ADDR_ACC + 8'(j), 32'h0000_0000);
      expect_acc(j, 0);
      lane_write(ADDR_ACC + 8'(j), (j % 2 == 0) ? 32'h0000_5555 : 32'h0000_AAAA);
    end

    // forwarding north and south, with traffic, frames and idle fields moving
    idle_fields_random = 1'b1;
    north_auto = 1'b1;
    use_channel(64.0, 0.3, 3.0);
    traffic = TRAFFIC_CHANNEL;
    valid_percent = 80;
    for (int i = 0; i < 120; i++) begin
      int hop;
      bit write;
      hop = (i < 16) ? i : $urandom_range(0, 15);
      write = 1'($urandom);
      if ($urandom_range(0, 3) == 0)
        frame_in = 1'b1;
      transact(write, hop, 8'($urandom), $urandom, rdata);
      if ($urandom_range(0, 1) == 0)
        tick();
      if ($urandom_range(0, 3) == 0) begin
        rsp_in_valid = 1'b1;
        rsp_in_rdata = $urandom;
        idle(2);
      end
    end

    // frames in every cycle for a while
    for (int i = 0; i < 40; i++) begin
      frame_in = 1'b1;
      if (i % 5 == 0)
        transact(1'b0, $urandom_range(0, 2), 8'($urandom), $urandom, rdata);
      else
        tick();
    end
    north_auto = 1'b0;
    drain();
  endtask

  task automatic run_thresholds();
    int table_values [ENTRIES];
    cycle_limit = 12000;
    apply_reset(4);
    idle(1);
    for (int j = 0; j < ENTRIES; j++)
      expect_acc(j, acc_reset_value(j));
    drain();

    // every state copy after reset and with every state
    state_probe();
    for (int level = 3; level >= 0; level--) begin
      constant_block(64 * level - 96, 1'b1);
      tick();
      drain();
      state_probe();
    end

    // reset thresholds of -64, 0 and 64
    begin
      int samples [8] = '{-128, -65, -64, -1, 0, 63, 64, 127};
      int levels [8] = '{0, 0, 1, 1, 2, 2, 3, 3};
      bit [DATA_BITS-1:0] data;
      int presented;
      for (int i = 0; i < SAMPLES; i++)
        data[8*i +: 8] = 8'(samples[i % 8]);
      ffe_valid = 1'b1;
      ffe_data = data;
      presented = cycle;
      idle(LATENCY);
      for (int i = 0; i < SAMPLES; i++)
        if (fec_data[2*i +: 2] !== gray_of(2'(levels[i % 8])))
          fail($sformatf("sample %0d at %0d decided %b after reset, expected %b", i, samples[i % 8],
                         fec_data[2*i +: 2], gray_of(2'(levels[i % 8]))));
      if (cycle - presented != LATENCY || fec_valid !== 1'b1)
        fail("the block on the reset thresholds did not arrive");
    end
    drain();
    for (int n = 0; n < 12; n++) begin
      threshold_block(n % 3 != 2);
      tick();
    end
    drain();

    // tables with odd sums, overflow and unordered thresholds, then random ones
    for (int t = 0; t < 14; t++) begin
      for (int j = 0; j < ENTRIES; j++)
        table_values[j] = to_signed16(16'($urandom));
      case (t)
        0: table_values = '{-28160, -12544, 2560, 17920, -25600, -7936, 8448, 25344,
                            32767, 32512, -32768, -32513, -32768, -32768, 32767, 32767};
        1: table_values = '{32767, 32767, 32767, 32767, -32768, -32768, -32768, -32768,
                            256, -256, 512, -512, 0, 255, -255, 0};
        default: ;
      endcase
      write_table(table_values);
      drain();
      for (int n = 0; n < 10; n++) begin
        threshold_block($urandom_range(0, 3) != 0);
        tick();
      end
      drain();
    end

    // the table of cycle t - 1 slices the block of cycle t
    for (int n = 0; n < 6; n++) begin
      int entry;
      entry = $urandom_range(0, ENTRIES - 1);
      req_in_valid = 1'b1;
      req_in_write = 1'b1;
      req_in_hop = 4'd0;
      req_in_addr = ADDR_ACC + 8'(entry);
      req_in_wdata = $urandom;
      for (int k = 0; k < 5; k++) begin
        threshold_block(1'b1);
        tick();
      end
      drain();
    end
  endtask

  task automatic directed_update(int x, int entry_check, int expected);
    drain();
    constant_block(x, 1'b1);
    tick();
    drain();
    expect_acc(entry_check, expected);
  endtask

  task automatic run_update();
    int table_values [ENTRIES];
    bit [31:0] rdata;
    cycle_limit = 14000;
    apply_reset(4);
    idle(2);

    // sign of a zero error, and every step
    lane_write(ADDR_ADAPT_CTRL, adapt_word(1'b1, 0));
    directed_update(96, 15, 24576 + ERR_SLICERS);
    directed_update(95, 15, 24576);
    for (int step = 0; step < 8; step++) begin
      lane_write(ADDR_ADAPT_CTRL, adapt_word(1'b1, step));
      lane_write(ADDR_ACC + 8'd15, 32'h6000);
      directed_update(96, 15, 24576 + (ERR_SLICERS << step));
    end
    lane_write(ADDR_ADAPT_CTRL, adapt_word(1'b0, 7));
    directed_update(96, 15, 24576 + (ERR_SLICERS << 7));

    // saturation at both ends
    lane_write(ADDR_ADAPT_CTRL, adapt_word(1'b1, 7));
    lane_write(ADDR_ACC + 8'd15, 32'h7F00);
    directed_update(127, 15, 32767);
    lane_write(ADDR_ACC + 8'd0, 32'h8100);
    directed_update(-128, 0, -32768);

    // largest errors, on both sides of the limit
    for (int j = 0; j < ENTRIES; j++)
      table_values[j] = acc_reset_value(j);
    table_values[15] = -32768;
    table_values[0] = 32512;
    lane_write(ADDR_ADAPT_CTRL, adapt_word(1'b0, 0));
    write_table(table_values);
    frame_period = 0;
    for (int limit = 253; limit <= 255; limit++) begin
      lane_write(ADDR_ERR_LIMIT, 32'(limit));
      drain();
      constant_block(127, 1'b1);
      tick();
      constant_block(-128, 1'b1);
      tick();
      drain();
      expect_read(ADDR_STATUS, {6'd0, 10'((limit < 255) ? 2 * ERR_SLICERS : 0), 14'd0, 2'd0});
      frame_in = 1'b1;
      idle(4);
    end

    // an error equal to the limit is no margin event
    lane_write(ADDR_ERR_LIMIT, 32'd4);
    for (int j = 0; j < ENTRIES; j++)
      table_values[j] = acc_reset_value(j);
    write_table(table_values);
    for (int x = 89; x <= 103; x++) begin
      drain();
      constant_block(x, 1'b1);
      tick();
      drain();
      expect_read(ADDR_STATUS, {6'd0, 10'((x - 96 > 4 || 96 - x > 4) ? ERR_SLICERS : 0), 14'd0, 2'd3});
      frame_in = 1'b1;
      idle(3);
    end

    // a table write in the update cycle stands, the other entries update
    lane_write(ADDR_ADAPT_CTRL, adapt_word(1'b1, 5));
    for (int offset = 4; offset <= 8; offset++) begin
      int presented;
      bit [DATA_BITS-1:0] data;
      for (int j = 0; j < ENTRIES; j++)
        table_values[j] = acc_reset_value(j);
      write_table(table_values);
      drain();
      for (int i = 0; i < SAMPLES; i++)
        data[8*i +: 8] = (i % 2 == 0) ? 8'sd100 : -8'sd100;
      ffe_valid = 1'b1;
      ffe_data = data;
      presented = cycle;
      while (cycle < presented + offset)
        tick();
      transact(1'b1, 0, ADDR_ACC + 8'd12, 32'h1234, rdata);
      drain();
      if (offset == 6) begin
        expect_acc(12, 16'h1234);
        expect_acc(3, 24576 + ((ERR_SLICERS / 2) << 5));
      end
    end

    // the control as it stands in the update cycle
    for (int offset = 3; offset <= 8; offset++) begin
      int presented;
      lane_write(ADDR_ADAPT_CTRL, adapt_word(1'b0, 2));
      lane_write(ADDR_ACC + 8'd15, 32'h6000);
      drain();
      constant_block(100, 1'b1);
      presented = cycle;
      while (cycle < presented + offset)
        tick();
      transact(1'b1, 0, ADDR_ADAPT_CTRL, adapt_word(1'b1, 2), rdata);
      drain();
      lane_write(ADDR_ADAPT_CTRL, adapt_word(1'b0, 2));
      if (offset == 5)
        expect_acc(15, 24576 + (ERR_SLICERS << 2));
      if (offset == 6)
        expect_acc(15, 24576);
    end

    // limit and table as they stand when the error slicers read them
    lane_write(ADDR_ADAPT_CTRL, adapt_word(1'b1, 1));
    for (int offset = 2; offset <= 7; offset++) begin
      int presented;
      lane_write(ADDR_ERR_LIMIT, 32'd0);
      for (int j = 0; j < ENTRIES; j++)
        table_values[j] = acc_reset_value(j);
      write_table(table_values);
      drain();
      constant_block(90, 1'b1);
      presented = cycle;
      while (cycle < presented + offset)
        tick();
      transact(1'b1, 0, (offset % 2 == 0) ? ADDR_ERR_LIMIT : ADDR_ACC + 8'd15, (offset % 2 == 0) ? 32'd255 : 32'h5800,
               rdata);
      drain();
      lane_read(ADDR_STATUS, rdata);
    end

    // random tables, steps and limits under channel traffic
    lane_write(ADDR_ERR_LIMIT, 32'd20);
    use_channel(64.0, 0.3, 6.0);
    traffic = TRAFFIC_CHANNEL;
    valid_percent = 85;
    frame_period = 32;
    frame_origin = cycle + 1;
    for (int n = 0; n < 24; n++) begin
      case ($urandom_range(0, 3))
        0: lane_write(ADDR_ADAPT_CTRL, adapt_word(1'($urandom), $urandom_range(0, 7)));
        1: lane_write(ADDR_ERR_LIMIT, $urandom_range(0, 64));
        2: lane_write(ADDR_ACC + 8'($urandom_range(0, 15)), $urandom);
        default: lane_read(8'($urandom_range(0, 2)), rdata);
      endcase
      idle($urandom_range(20, 80));
    end
    drain();
  endtask

  task automatic run_reset();
    bit [31:0] rdata;
    int length;
    cycle_limit = 14000;

    // minimum reset from the start and a read right after it
    apply_reset(4);
    tick();
    transact(1'b0, 0, ADDR_ERR_LIMIT, '0, rdata);
    if (rdata != LIMIT_RESET)
      fail($sformatf("ERR_LIMIT read in the first cycle after reset gave %0d", rdata));
    drain();

    for (int n = 0; n < 16; n++) begin
      int delivered_before;
      int delivered;
      bit write_after;

      // random state, with traffic, adaptation, frames and a transaction in flight
      use_channel(64.0, 0.3, 5.0);
      traffic = TRAFFIC_CHANNEL;
      valid_percent = 80;
      frame_period = 32;
      frame_origin = cycle + $urandom_range(0, 31);
      forward_report_percent = 10;
      north_auto = 1'b1;
      lane_write(ADDR_ADAPT_CTRL, adapt_word(1'b1, $urandom_range(3, 7)));
      lane_write(ADDR_ERR_LIMIT, $urandom_range(0, 30));
      lane_write(ADDR_ACC + 8'($urandom_range(0, 15)), $urandom);
      idle($urandom_range(30, 90));
      if (n % 4 != 3) begin
        req_in_valid = 1'b1;
        req_in_write = 1'($urandom);
        req_in_hop = 4'($urandom_range(0, 2));
        req_in_addr = 8'($urandom_range(0, 31));
        req_in_wdata = $urandom;
        idle(n % 4);
      end
      // Blocks decided in the first cycle after a short reset still use the old
      // table, so an identity table there shows the state copies as they leave reset.
      if (n % 4 == 2) begin
        traffic = TRAFFIC_IDLE;
        idle(LATENCY);
        north_auto = 1'b0;
        lane_write(ADDR_ADAPT_CTRL, 32'd0);
        write_table(IDENTITY_TABLE);
        traffic = TRAFFIC_CONSTANT;
        constant_sample = 0;
        idle(2);
      end
      length = (n < 8) ? 4 : $urandom_range(4, 9);
      apply_reset(length);
      forward_report_percent = 0;
      north_auto = 1'b0;
      frame_period = 0;

      // the block of r0 + 1 is dropped, the one of r0 + 2 is taken
      traffic = TRAFFIC_IDLE;
      delivered_before = blocks_delivered;
      write_after = n % 2;
      builder_state = 0;
      if (write_after) begin
        tick();
        threshold_block(1'b1);
        transact(1'b1, 0, ADDR_ERR_LIMIT, 32'd77, rdata);
        drain();
        state_probe();
      end else begin
        tick();
        threshold_block(1'b1);
        builder_state = 0;
        response_seen = 1'b0;
        req_in_valid = 1'b1;
        req_in_write = 1'b0;
        req_in_hop = 4'd0;
        req_in_addr = ADDR_ACC + 8'(n % ENTRIES);
        tick();
        threshold_block(1'b1);
        tick();
        if (!response_seen || response_rdata != (32'(acc_reset_value(n % ENTRIES)) & 32'hFFFF))
          fail($sformatf("ACC[%0d] read in the first cycle after reset gave %08h", n % ENTRIES, response_rdata));
      end
      drain();
      delivered = blocks_delivered - delivered_before;
      if (!write_after && delivered != 1)
        fail($sformatf("%0d blocks delivered from the two presented around the reset, expected 1", delivered));

      expect_read(ADDR_ADAPT_CTRL, 32'd0);
      expect_read(ADDR_ERR_LIMIT, write_after ? 32'd77 : LIMIT_RESET);
      for (int j = 0; j < ENTRIES; j++)
        expect_acc(j, acc_reset_value(j));
      frame_in = 1'b1;
      report_seen = 1'b0;
      idle(3);
      if (!report_seen || report_cycle != cycle - 1 || report_count != 0)
        fail("the first report after reset is missing or not empty");
    end
  endtask

  task automatic run_reports();
    bit [31:0] rdata;
    cycle_limit = 12000;
    apply_reset(6);
    idle(2);
    lane_write(ADDR_ERR_LIMIT, 32'd10);
    use_channel(64.0, 0.35, 4.0);
    traffic = TRAFFIC_CHANNEL;
    valid_percent = 90;

    // the array's frame period, with forwarded reports in the free slots
    forward_report_percent = 40;
    frame_period = 32;
    frame_origin = cycle + 1;
    idle(32 * 30);
    frame_period = 0;

    // irregular frames, back to back frames and a forwarded report meeting the own one
    for (int n = 0; n < 60; n++) begin
      frame_in = 1'b1;
      if (n % 10 == 3) begin
        tick();
        rpt_in_valid = 1'b1;
        rpt_in_lane = 4'd5;
        rpt_in_count = 10'h2AA;
        tick();
      end else begin
        idle($urandom_range(1, 40));
      end
    end
    forward_report_percent = 0;

    // closed eye saturates the count
    lane_write(ADDR_ERR_LIMIT, 32'd0);
    use_channel(64.0, 0.5, 40.0);
    valid_percent = 100;
    frame_in = 1'b1;
    idle(200);
    lane_read(ADDR_STATUS, rdata);
    if (rdata[25:16] != 10'(COUNT_MAX))
      fail($sformatf("margin count %0d after a closed eye, expected %0d", rdata[25:16], COUNT_MAX));
    frame_in = 1'b1;
    report_seen = 1'b0;
    idle(3);
    if (!report_seen || report_count != 10'(COUNT_MAX))
      fail("the report after a closed eye did not saturate at 1023");
    lane_write(ADDR_ERR_LIMIT, 32'd255);
    frame_in = 1'b1;
    idle(40);
    frame_in = 1'b1;
    report_seen = 1'b0;
    idle(3);
    if (!report_seen || report_count != 0)
      fail("margin events counted with the limit at 255");

    // frames in every cycle around requests
    lane_write(ADDR_ERR_LIMIT, 32'd8);
    use_channel(64.0, 0.3, 6.0);
    valid_percent = 90;
    north_auto = 1'b1;
    for (int n = 0; n < 40; n++) begin
      int start;
      start = $urandom_range(0, 6);
      for (int k = 0; k < 8; k++) begin
        if (k == start)
          transact(1'($urandom), (n % 3 == 0) ? 0 : $urandom_range(1, 4), 8'($urandom_range(0, 31)), $urandom,
                   rdata);
        if (k == 3)
          frame_in = 1'b1;
        tick();
      end
      idle($urandom_range(0, 20));
    end
    north_auto = 1'b0;
    drain();
  endtask

  // main
  initial begin
    rst_in_n = 1'b0;
    ffe_valid = 1'b0;
    ffe_data = '0;
    req_in_valid = 1'b0;
    req_in_write = 1'b0;
    req_in_hop = '0;
    req_in_addr = '0;
    req_in_wdata = '0;
    frame_in = 1'b0;
    rsp_in_valid = 1'b0;
    rsp_in_rdata = '0;
    rpt_in_valid = 1'b0;
    rpt_in_lane = '0;
    rpt_in_count = '0;
    scan_en_in = 1'b0;
    scan_in = '0;

    cycle = 0;
    cycle_limit = 1000;
    reference_known = 1'b0;
    chain_known = 1'b0;
    state_now = 0;
    count_now = 0;
    limit_now = 0;
    enable_now = 1'b0;
    step_now = 0;
    for (int k = 1; k <= LATENCY; k++)
      stage_valid[k] = 1'b0;
    slice_valid = 1'b0;
    total_valid = 1'b0;
    slice_events = 0;
    total_events = 0;
    for (int j = 0; j < ENTRIES; j++) begin
      table_now[j] = 0;
      slice_sum[j] = 0;
      total_sum[j] = 0;
    end
    for (int slot = 0; slot < DEPTH; slot++) begin
      past[slot] = '{default: 0};
      block_table_known[slot] = 1'b0;
      block_levels_known[slot] = 1'b0;
      block_state[slot] = '0;
      sent_known[slot] = 1'b0;
      for (int j = 0; j < ENTRIES; j++)
        block_table[slot][j] = 0;
      for (int i = 0; i < SAMPLES; i++) begin
        block_levels[slot][i] = '0;
        sent_levels[slot][i] = '0;
      end
    end
    expect_rst_out_n = 1'b0;
    expect_frame_out = 1'b0;
    expect_req_valid = 1'b0;
    expect_req_write = 1'b0;
    expect_req_hop = '0;
    expect_req_addr = '0;
    expect_req_wdata = '0;
    expect_rsp_valid = 1'b0;
    expect_rsp_local = 1'b0;
    expect_rsp_rdata = '0;
    expect_rpt_valid = 1'b0;
    expect_rpt_own = 1'b0;
    expect_rpt_lane = '0;
    expect_rpt_count = '0;
    expect_fec_valid = 1'b0;
    expect_data_known = 1'b0;
    expect_fec_data = '0;

    traffic = TRAFFIC_IDLE;
    valid_percent = 0;
    channel_main = 64.0;
    channel_post = 0.3;
    channel_noise = 3.0;
    channel_previous = 0;
    next_sent_known = 1'b0;
    for (int i = 0; i < SAMPLES; i++)
      next_sent[i] = '0;
    constant_sample = 0;
    frame_period = 0;
    frame_origin = 0;
    forward_report_percent = 0;
    idle_fields_random = 1'b0;
    north_auto = 1'b0;
    north_cycle.delete();
    north_rdata.delete();
    latency_queue.delete();
    latency_min = 1000;
    latency_max = 0;
    blocks_delivered = 0;
    symbol_check_from = 1 << 30;
    symbols_checked = 0;
    symbol_errors = 0;
    symbol_errors_allowed = 10;
    measuring = 1'b0;
    measure_cycles = 0;
    measure_symbols = 0;
    response_seen = 1'b0;
    response_cycle = 0;
    response_rdata = '0;
    report_seen = 1'b0;
    report_cycle = 0;
    report_count = '0;
    builder_state = 0;

    compare_model = !$test$plusargs("no_model");
    compare_reference = !$test$plusargs("no_reference");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    main_process = process::self();
    main_process.srandom(seed);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, seed %0d, clock period %0d ps", test_name, seed, low_ps + high_ps);

    case (test_name)
      "workload": run_workload();
      "adapt": run_adapt();
      "gaps": run_gaps();
      "registers": run_registers();
      "thresholds": run_thresholds();
      "update": run_update();
      "reset": run_reset();
      "reports": run_reports();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (latency_queue.size() != 0)
      fail($sformatf("%0d accepted blocks never left the east port", latency_queue.size()));
    $display("%0d blocks delivered in %0d cycles, latency %0d to %0d", blocks_delivered, cycle, latency_min,
             latency_max);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog that needs only the clock
  int watchdog_cycles = 0;
  always @(posedge clk) begin
    watchdog_cycles <= watchdog_cycles + 1;
    if (watchdog_cycles > 100000) begin
      $display("watchdog: no progress after %0d clock cycles", watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
