module lane_error
  import dfe_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(ERR_SLICERS + 1),
  localparam int SUM_BITS = COUNT_BITS + 1
) (
  input  logic clk,
  input  logic scan_en,
  input  logic datapath_reset_n,
  input  logic [ERR_SLICERS-1:0][SAMPLE_BITS-1:0] samples,
  input  logic [3:0] delay_valid,
  input  logic decision_valid,
  input  logic [ERR_SLICERS:0][1:0] decisions,
  input  logic error_valid,
  input  logic [ENTRIES-1:0][SAMPLE_BITS-1:0] references,
  input  logic [7:0] error_limit,
  output logic update_valid,
  output logic [ENTRIES-1:0][SUM_BITS-1:0] entry_sums,
  output logic [COUNT_BITS-1:0] margin_events
);

  localparam int DELAY_STAGES = 4;

  logic [DELAY_STAGES:0][ERR_SLICERS-1:0][SAMPLE_BITS-1:0] sample_delay;
  logic slicer_enable;
  logic slicer_clk;
  logic [ERR_SLICERS-1:0] negative_next;
  logic [ERR_SLICERS-1:0] margin_next;
  logic [ERR_SLICERS:0][1:0] error_levels;
  logic [ERR_SLICERS-1:0] error_negative;
  logic [ERR_SLICERS-1:0] error_margin;
  logic sum_enable;
  logic sum_clk;
  logic [ENTRIES-1:0][SUM_BITS-1:0] sum_next;
  logic [COUNT_BITS-1:0] margin_next_count;

  function automatic logic [COUNT_BITS-1:0] count_ones(input logic [ERR_SLICERS-1:0] bits);
    count_ones = '0;
    for (int n = 0; n < ERR_SLICERS; n++)
      count_ones = count_ones + COUNT_BITS'(bits[n]);
  endfunction

  // sample delay line
  // A stage loads only for a valid block, so it holds stale samples behind an
  // invalid one. They are never sliced, because only valid blocks are.
  for (genvar k = 0; k < DELAY_STAGES; k++) begin : gen_delay
    logic delay_clk;
    logic [ERR_SLICERS-1:0][SAMPLE_BITS-1:0] delayed_samples;

    clock_gate u_delay_gate (
      .clk(clk),
      .enable(delay_valid[k] | ~datapath_reset_n),
      .test_enable(scan_en),
      .gated_clk(delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      delayed_samples <= sample_delay[k];
    end

    assign sample_delay[k+1] = delayed_samples;
  end

  assign sample_delay[0] = samples;

  // error slicers
  // Symbol ERR_FIRST + n has the level in decisions[n+1] and the previous level
  // in decisions[n]. The sign and both margin tests are taken from the sign bits
  // of three sums side by side, to avoid a subtraction, negation and compare in series.
  for (genvar n = 0; n < ERR_SLICERS; n++) begin : gen_slicer
    always_comb begin
      logic signed [SAMPLE_BITS+1:0] sample;
      logic signed [SAMPLE_BITS+1:0] reference;
      logic signed [SAMPLE_BITS+1:0] limit;
      logic signed [SAMPLE_BITS+1:0] error;
      logic signed [SAMPLE_BITS+1:0] above_limit;
      logic signed [SAMPLE_BITS+1:0] below_limit;
      sample = (SAMPLE_BITS+2)'(signed'(sample_delay[DELAY_STAGES][n]));
      reference = (SAMPLE_BITS+2)'(signed'(references[{decisions[n], decisions[n+1]}]));
      limit = (SAMPLE_BITS+2)'(error_limit);
      error = sample - reference;
      above_limit = sample - reference - limit - 1;
      below_limit = sample - reference + limit;
      negative_next[n] = error[SAMPLE_BITS+1];
      margin_next[n] = ~above_limit[SAMPLE_BITS+1] | below_limit[SAMPLE_BITS+1];
    end
  end

  assign slicer_enable = decision_valid | ~datapath_reset_n;

  clock_gate u_slicer_gate (
    .clk(clk),
    .enable(slicer_enable),
    .test_enable(scan_en),
    .gated_clk(slicer_clk)
  );

  // The levels are kept rather than the entry of each symbol, because neighbouring
  // entries share a level.
  always_ff @(posedge slicer_clk) begin
    error_levels <= decisions;
    error_negative <= negative_next;
    error_margin <= margin_next;
  end

  // sign sums and margin count
  // Positive and negative signs are counted apart, so each sum is one
  // subtraction of two counts.
  for (genvar j = 0; j < ENTRIES; j++) begin : gen_entry
    logic [ERR_SLICERS-1:0] positive_hits;
    logic [ERR_SLICERS-1:0] negative_hits;

    for (genvar n = 0; n < ERR_SLICERS; n++) begin : gen_hit
      assign positive_hits[n] = ({error_levels[n], error_levels[n+1]} == 4'(j)) & ~error_negative[n];
      assign negative_hits[n] = ({error_levels[n], error_levels[n+1]} == 4'(j)) & error_negative[n];
    end

    assign sum_next[j] = SUM_BITS'(count_ones(positive_hits)) - SUM_BITS'(count_ones(negative_hits));
  end

  assign margin_next_count = count_ones(error_margin);

  assign sum_enable = error_valid | ~datapath_reset_n;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_enable),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    entry_sums <= sum_next;
    margin_events <= margin_next_count;
  end

  always_ff @(posedge clk) begin
    if (!datapath_reset_n)
      update_valid <= 1'b0;
    else
      update_valid <= error_valid;
  end

endmodule
