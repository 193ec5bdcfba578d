module lane_slicer
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic datapath_reset_n,
  input  logic ffe_valid,
  input  logic [SAMPLES*SAMPLE_BITS-1:0] ffe_data,
  input  logic table_written,
  input  logic [ENTRIES-1:0][SAMPLE_BITS-1:0] references,
  output logic sample_valid,
  output logic [ERR_SLICERS-1:0][SAMPLE_BITS-1:0] error_samples,
  output logic map_valid,
  output logic [SAMPLES-1:0][2*LEVELS-1:0] maps
);

  localparam int ROWS_PER_REPLICA = 10;
  localparam int REPLICAS = SAMPLES / ROWS_PER_REPLICA;

  logic [LEVELS-1:0][LEVELS-2:0][SAMPLE_BITS-1:0] threshold_next;
  logic [LEVELS-1:0][LEVELS-2:0][SAMPLE_BITS-1:0] master_thresholds;
  logic [REPLICAS-1:0][LEVELS-1:0][LEVELS-2:0][SAMPLE_BITS-1:0] replica_thresholds;
  logic master_stale;
  logic master_enable;
  logic master_clk;
  logic replica_stale;
  logic replica_enable;
  logic [SAMPLES-1:0][SAMPLE_BITS-1:0] samples;
  logic [SAMPLES-1:0][2*LEVELS-1:0] map_next;

  // input register
  always_ff @(posedge clk) begin
    samples <= ffe_data;
  end

  assign error_samples = samples[ERR_FIRST +: ERR_SLICERS];

  always_ff @(posedge clk) begin
    if (!datapath_reset_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= ffe_valid;
  end

  // midpoints of adjacent references
  always_comb begin
    for (int p = 0; p < LEVELS; p++) begin
      for (int k = 0; k < LEVELS - 1; k++) begin
        logic signed [SAMPLE_BITS:0] lower;
        logic signed [SAMPLE_BITS:0] upper;
        lower = {references[LEVELS*p+k][SAMPLE_BITS-1], references[LEVELS*p+k]};
        upper = {references[LEVELS*p+k+1][SAMPLE_BITS-1], references[LEVELS*p+k+1]};
        threshold_next[p][k] = SAMPLE_BITS'((lower + upper) >>> 1);
      end
    end
  end

  // master thresholds
  // The master loads in the cycle after the table was written, the replicas one
  // cycle later. Both load in every cycle of reset, so they settle from the reset table.
  always_ff @(posedge clk) begin
    master_stale <= table_written;
  end

  assign master_enable = master_stale | ~datapath_reset_n;

  clock_gate u_master_gate (
    .clk(clk),
    .enable(master_enable),
    .test_enable(scan_en),
    .gated_clk(master_clk)
  );

  always_ff @(posedge master_clk) begin
    master_thresholds <= threshold_next;
  end

  // threshold replicas
  always_ff @(posedge clk) begin
    replica_stale <= master_enable;
  end

  assign replica_enable = replica_stale | ~datapath_reset_n;

  for (genvar g = 0; g < REPLICAS; g++) begin : gen_replica
    logic replica_clk;
    logic [LEVELS-1:0][LEVELS-2:0][SAMPLE_BITS-1:0] thresholds;

    clock_gate u_replica_gate (
      .clk(clk),
      .enable(replica_enable),
      .test_enable(scan_en),
      .gated_clk(replica_clk)
    );

    always_ff @(posedge replica_clk) begin
      thresholds <= master_thresholds;
    end

    assign replica_thresholds[g] = thresholds;
  end

  // slice and encode
  // Each row takes its thresholds from the replica of its group of ten rows. The
  // thresholds are not assumed to be ordered, so the encode is a priority chain.
  for (genvar i = 0; i < SAMPLES; i++) begin : gen_row
    always_comb begin
      logic signed [SAMPLE_BITS-1:0] sample;
      logic signed [SAMPLE_BITS-1:0] threshold;
      logic [LEVELS-2:0] above;
      sample = samples[i];
      for (int p = 0; p < LEVELS; p++) begin
        for (int k = 0; k < LEVELS - 1; k++) begin
          threshold = replica_thresholds[i / ROWS_PER_REPLICA][p][k];
          above[k] = sample >= threshold;
        end
        if (above[2])
          map_next[i][2*p +: 2] = 2'd3;
        else if (above[1])
          map_next[i][2*p +: 2] = 2'd2;
        else if (above[0])
          map_next[i][2*p +: 2] = 2'd1;
        else
          map_next[i][2*p +: 2] = 2'd0;
      end
    end
  end

  // map register
  always_ff @(posedge clk) begin
    maps <= map_next;
  end

  always_ff @(posedge clk) begin
    if (!datapath_reset_n)
      map_valid <= 1'b0;
    else
      map_valid <= sample_valid;
  end

endmodule
