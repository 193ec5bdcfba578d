module lane_resolve
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic datapath_reset_n,
  input  logic prefix_valid,
  input  logic [SAMPLES-1:0][2*LEVELS-1:0] prefixes,
  output logic [1:0] state,
  output logic decision_valid,
  output logic [ERR_SLICERS:0][1:0] error_decisions,
  output logic fec_valid,
  output logic [2*SAMPLES-1:0] fec_data
);

  localparam int GROUP_SIZE = 10;
  localparam int GROUPS = SAMPLES / GROUP_SIZE;

  // the copies are equal by design and must not be merged
  (* keep *) logic [1:0] loop_state;
  (* keep *) logic [GROUPS-1:0][1:0] select_state;
  logic [1:0] state_next;
  logic [SAMPLES-1:0][1:0] decision_next;
  logic [SAMPLES-1:0][1:0] decisions;
  logic [2*SAMPLES-1:0] gray_next;

  // state loop
  // The loop copy drives only this selection. The copies for the decision
  // selections load from the same next state, one copy for each group of symbols.
  assign state_next = prefix_valid ? prefixes[SAMPLES-1][2*loop_state +: 2] : loop_state;

  always_ff @(posedge clk) begin
    if (!datapath_reset_n)
      loop_state <= 2'd0;
    else
      loop_state <= state_next;
  end

  always_ff @(posedge clk) begin
    if (!datapath_reset_n)
      select_state <= '0;
    else
      select_state <= {GROUPS{state_next}};
  end

  assign state = select_state[0];

  // decision selection
  for (genvar i = 0; i < SAMPLES; i++) begin : gen_symbol
    assign decision_next[i] = prefixes[i][2*select_state[i / GROUP_SIZE] +: 2];
  end

  always_ff @(posedge clk) begin
    decisions <= decision_next;
  end

  // the error slicers also need the decision before the first sliced symbol
  assign error_decisions = decisions[ERR_FIRST-1 +: ERR_SLICERS+1];

  always_ff @(posedge clk) begin
    if (!datapath_reset_n)
      decision_valid <= 1'b0;
    else
      decision_valid <= prefix_valid;
  end

  // gray encode
  for (genvar i = 0; i < SAMPLES; i++) begin : gen_gray
    assign gray_next[2*i+1] = decisions[i][1];
    assign gray_next[2*i] = decisions[i][1] ^ decisions[i][0];
  end

  // output register
  always_ff @(posedge clk) begin
    fec_data <= gray_next;
  end

  always_ff @(posedge clk) begin
    if (!datapath_reset_n)
      fec_valid <= 1'b0;
    else
      fec_valid <= decision_valid;
  end

endmodule
