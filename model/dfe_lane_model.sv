module dfe_lane_model
  import dfe_pkg::*;
(
  input  logic                           clk,

  input  logic                           ffe_valid,
  input  logic [SAMPLES*SAMPLE_BITS-1:0] ffe_data,
  output logic                           fec_valid,
  output logic [2*SAMPLES-1:0]           fec_data,

  input  logic                           req_in_valid,
  input  logic                           req_in_write,
  input  logic [3:0]                     req_in_hop,
  input  logic [7:0]                     req_in_addr,
  input  logic [31:0]                    req_in_wdata,
  output logic                           req_out_valid,
  output logic                           req_out_write,
  output logic [3:0]                     req_out_hop,
  output logic [7:0]                     req_out_addr,
  output logic [31:0]                    req_out_wdata,

  input  logic                           frame_in,
  output logic                           frame_out,

  output logic                           rsp_out_valid,
  output logic [31:0]                    rsp_out_rdata,
  input  logic                           rsp_in_valid,
  input  logic [31:0]                    rsp_in_rdata,

  output logic                           rpt_out_valid,
  output logic [3:0]                     rpt_out_lane,
  output logic [9:0]                     rpt_out_count,
  input  logic                           rpt_in_valid,
  input  logic [3:0]                     rpt_in_lane,
  input  logic [9:0]                     rpt_in_count,

  input  logic                           rst_in_n,
  output logic                           rst_out_n,

  // model only, high while fec_data is fully defined
  output logic                           known
);

  localparam int THRESHOLDS = LEVELS - 1;
  localparam int DATA_BITS = SAMPLES * SAMPLE_BITS;
  localparam int COUNT_MAX = 1023;

  localparam logic [7:0] ADDR_ADAPT_CTRL = 8'h00;
  localparam logic [7:0] ADDR_ERR_LIMIT = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_ACC = 8'h10;

  typedef logic [1:0] level_t;
  typedef logic [ENTRIES-1:0][15:0] table_t;
  typedef logic [THRESHOLDS-1:0][SAMPLE_BITS-1:0] row_t;
  typedef logic [LEVELS-1:0][THRESHOLDS-1:0][SAMPLE_BITS-1:0] thresholds_t;
  typedef logic [SAMPLES-1:0][LEVELS-1:0][1:0] maps_t;
  typedef logic [SAMPLES-1:0][1:0] levels_t;

  localparam table_t ACC_RESET = {LEVELS{16'h6000, 16'h2000, 16'hE000, 16'hA000}};
  localparam logic [7:0] ERR_LIMIT_RESET = 8'd40;

  function automatic logic signed [7:0] reference(table_t values, level_t previous, level_t current);
    return values[{previous, current}][15:8];
  endfunction

  function automatic thresholds_t thresholds_from(table_t values);
    thresholds_t result;
    logic signed [8:0] sum;
    for (int p = 0; p < LEVELS; p++)
      for (int k = 0; k < THRESHOLDS; k++) begin
        sum = reference(values, level_t'(p), level_t'(k)) + reference(values, level_t'(p), level_t'(k + 1));
        result[p][k] = 8'(sum >>> 1);
      end
    return result;
  endfunction

  function automatic level_t slice(logic signed [7:0] sample, row_t row);
    if (sample >= $signed(row[2])) return 2'd3;
    if (sample >= $signed(row[1])) return 2'd2;
    if (sample >= $signed(row[0])) return 2'd1;
    return 2'd0;
  endfunction

  function automatic maps_t maps_from(logic [DATA_BITS-1:0] data, thresholds_t thresholds);
    maps_t result;
    for (int i = 0; i < SAMPLES; i++)
      for (int p = 0; p < LEVELS; p++)
        result[i][p] = slice(data[SAMPLE_BITS*i +: SAMPLE_BITS], thresholds[p]);
    return result;
  endfunction

  function automatic levels_t resolve(maps_t maps, level_t state);
    levels_t result;
    level_t previous;
    previous = state;
    for (int i = 0; i < SAMPLES; i++) begin
      result[i] = maps[i][previous];
      previous = result[i];
    end
    return result;
  endfunction

  function automatic logic [2*SAMPLES-1:0] gray(levels_t levels);
    logic [2*SAMPLES-1:0] result;
    for (int i = 0; i < SAMPLES; i++)
      result[2*i +: 2] = {levels[i][1], levels[i][1] ^ levels[i][0]};
    return result;
  endfunction

  function automatic logic [15:0] saturate(int value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  // reset registers
  logic datapath_rst_n;

  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
    datapath_rst_n <= rst_out_n;
  end

  // lane registers
  table_t acc;
  logic adapt_enable;
  logic [2:0] adapt_step;
  logic [7:0] err_limit;
  logic [9:0] frame_count;
  level_t state;

  // decision pipeline
  thresholds_t master;
  thresholds_t replica;
  logic in_valid;
  logic [DATA_BITS-1:0] in_data;
  logic map_valid;
  maps_t map_value;
  logic [DATA_BITS-1:0] map_data;
  logic prefix1_valid;
  maps_t prefix1_map;
  logic [DATA_BITS-1:0] prefix1_data;
  logic prefix2_valid;
  maps_t prefix2_map;
  logic [DATA_BITS-1:0] prefix2_data;
  logic decision_valid;
  levels_t decision;
  logic [DATA_BITS-1:0] decision_data;

  always_ff @(posedge clk) begin
    levels_t resolved;

    master <= thresholds_from(acc);
    replica <= master;

    resolved = resolve(prefix2_map, state);
    in_data <= ffe_data;
    map_value <= maps_from(in_data, replica);
    map_data <= in_data;
    prefix1_map <= map_value;
    prefix1_data <= map_data;
    prefix2_map <= prefix1_map;
    prefix2_data <= prefix1_data;
    decision <= resolved;
    decision_data <= prefix2_data;
    fec_data <= gray(decision);

    if (!datapath_rst_n) begin
      in_valid <= 1'b0;
      map_valid <= 1'b0;
      prefix1_valid <= 1'b0;
      prefix2_valid <= 1'b0;
      decision_valid <= 1'b0;
      fec_valid <= 1'b0;
      state <= 2'd0;
    end else begin
      in_valid <= ffe_valid;
      map_valid <= in_valid;
      prefix1_valid <= map_valid;
      prefix2_valid <= prefix1_valid;
      decision_valid <= prefix2_valid;
      fec_valid <= decision_valid;
      if (prefix2_valid)
        state <= resolved[SAMPLES-1];
    end
  end

  // error slicers and sign sums
  logic slice_valid;
  logic [ERR_SLICERS-1:0][3:0] slice_entry;
  logic [ERR_SLICERS-1:0] slice_negative;
  logic [ERR_SLICERS-1:0] slice_margin;
  logic sum_valid;
  logic signed [7:0] entry_sum [ENTRIES];
  logic [5:0] margin_events;

  always_ff @(posedge clk) begin
    int error;
    int magnitude;
    int total;
    int events;
    level_t previous;
    level_t current;
    logic signed [7:0] sample;

    for (int n = 0; n < ERR_SLICERS; n++) begin
      previous = decision[ERR_FIRST + n - 1];
      current = decision[ERR_FIRST + n];
      sample = decision_data[SAMPLE_BITS*(ERR_FIRST + n) +: SAMPLE_BITS];
      error = int'(sample) - int'(reference(acc, previous, current));
      magnitude = error < 0 ? -error : error;
      slice_entry[n] <= {previous, current};
      slice_negative[n] <= error < 0;
      slice_margin[n] <= magnitude > int'(err_limit);
    end

    events = 0;
    for (int n = 0; n < ERR_SLICERS; n++)
      events += int'(slice_margin[n]);
    margin_events <= 6'(events);
    for (int j = 0; j < ENTRIES; j++) begin
      total = 0;
      for (int n = 0; n < ERR_SLICERS; n++)
        if (slice_entry[n] == 4'(j))
          total += slice_negative[n] ? -1 : 1;
      entry_sum[j] <= 8'(total);
    end

    if (!datapath_rst_n) begin
      slice_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      slice_valid <= decision_valid;
      sum_valid <= slice_valid;
    end
  end

  // chain registers
  logic local_valid;
  logic local_write;
  logic [7:0] local_addr;
  logic [15:0] local_wdata;
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (local_addr == ADDR_ADAPT_CTRL)
      read_data = {25'd0, adapt_step, 3'd0, adapt_enable};
    else if (local_addr == ADDR_ERR_LIMIT)
      read_data = {24'd0, err_limit};
    else if (local_addr == ADDR_STATUS)
      read_data = {6'd0, frame_count, 14'd0, state};
    else if (local_addr[7:4] == ADDR_ACC[7:4])
      read_data = {16'd0, acc[local_addr[3:0]]};
  end

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      req_out_valid <= 1'b0;
      req_out_write <= 1'b0;
      req_out_hop <= '0;
      req_out_addr <= '0;
      req_out_wdata <= '0;
      local_valid <= 1'b0;
      local_write <= 1'b0;
      local_addr <= '0;
      local_wdata <= '0;
      frame_out <= 1'b0;
      rsp_out_valid <= 1'b0;
      rsp_out_rdata <= '0;
      rpt_out_valid <= 1'b0;
      rpt_out_lane <= '0;
      rpt_out_count <= '0;
    end else begin
      // data fields follow the inputs in every cycle, valid or not
      req_out_valid <= req_in_valid && req_in_hop != 4'd0;
      req_out_write <= req_in_write;
      req_out_hop <= req_in_hop - 4'd1;
      req_out_addr <= req_in_addr;
      req_out_wdata <= req_in_wdata;
      local_valid <= req_in_valid && req_in_hop == 4'd0;
      local_write <= req_in_write;
      local_addr <= req_in_addr;
      local_wdata <= req_in_wdata[15:0];

      frame_out <= frame_in;

      rsp_out_valid <= local_valid || rsp_in_valid;
      if (local_valid)
        rsp_out_rdata <= local_write ? 32'd0 : read_data;
      else
        rsp_out_rdata <= rsp_in_rdata;

      if (frame_out) begin
        rpt_out_valid <= 1'b1;
        rpt_out_lane <= 4'd0;
        rpt_out_count <= frame_count;
      end else begin
        rpt_out_valid <= rpt_in_valid;
        rpt_out_lane <= rpt_in_lane + 4'd1;
        rpt_out_count <= rpt_in_count;
      end
    end
  end

  // table update, register writes and frame count
  always_ff @(posedge clk) begin
    table_t next_acc;
    int counted;

    next_acc = acc;
    if (sum_valid && adapt_enable)
      for (int j = 0; j < ENTRIES; j++)
        next_acc[j] = saturate(int'($signed(acc[j])) + int'(entry_sum[j]) * (1 << adapt_step));

    counted = sum_valid ? int'(margin_events) : 0;
    if (!frame_out)
      counted += int'(frame_count);

    if (!datapath_rst_n) begin
      acc <= ACC_RESET;
      adapt_enable <= 1'b0;
      adapt_step <= 3'd0;
      err_limit <= ERR_LIMIT_RESET;
      frame_count <= '0;
    end else begin
      if (local_valid && local_write) begin
        if (local_addr == ADDR_ADAPT_CTRL) begin
          adapt_enable <= local_wdata[0];
          adapt_step <= local_wdata[6:4];
        end else if (local_addr == ADDR_ERR_LIMIT) begin
          err_limit <= local_wdata[7:0];
        end else if (local_addr[7:4] == ADDR_ACC[7:4]) begin
          next_acc[local_addr[3:0]] = local_wdata[15:0];
        end
      end
      acc <= next_acc;
      frame_count <= counted > COUNT_MAX ? 10'(COUNT_MAX) : 10'(counted);
    end
  end

  // definedness of the east port
  bit [1:0] reset_seen;
  bit table_ok;
  bit master_ok;
  bit replica_ok;
  bit state_ok;
  bit in_ok;
  bit map_ok;
  bit prefix1_ok;
  bit prefix2_ok;
  bit decision_ok;
  bit slice_ok;
  bit sum_ok;
  bit out_ok;

  // the design's data registers power up unknown
  initial begin
    reset_seen = 2'b00;
    table_ok = 1'b0;
    master_ok = 1'b0;
    replica_ok = 1'b0;
    state_ok = 1'b0;
    in_ok = 1'b0;
    map_ok = 1'b0;
    prefix1_ok = 1'b0;
    prefix2_ok = 1'b0;
    decision_ok = 1'b0;
    slice_ok = 1'b0;
    sum_ok = 1'b0;
    out_ok = 1'b0;
  end

  // the reset is taken from the pin because the reset registers power up unknown as well
  always @(posedge clk) begin
    reset_seen <= {reset_seen[0], rst_in_n === 1'b0};
    master_ok <= table_ok;
    replica_ok <= master_ok;

    in_ok <= !$isunknown({ffe_valid, ffe_data});
    map_ok <= in_ok && replica_ok;
    prefix1_ok <= map_ok;
    prefix2_ok <= prefix1_ok;
    decision_ok <= prefix2_ok && state_ok;
    out_ok <= decision_ok;
    slice_ok <= decision_ok && table_ok;
    sum_ok <= slice_ok;

    if (reset_seen[1]) begin
      table_ok <= 1'b1;
      state_ok <= 1'b1;
    end else begin
      if (sum_valid !== 1'b0 && adapt_enable !== 1'b0)
        table_ok <= table_ok && sum_ok;
      if (prefix2_valid !== 1'b0)
        state_ok <= state_ok && prefix2_ok;
    end
  end

  assign known = out_ok;

endmodule
