module top_sequencer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic [15:0] length,
  input  logic        host_write,
  input  logic [1:0]  host_state,
  input  logic        grant,
  output logic [1:0]  state,
  output logic        request
);

  localparam logic [1:0] OFF = 2'd0;
  localparam logic [1:0] ACQUIRE = 2'd1;
  localparam logic [1:0] TRACK = 2'd2;

  logic acquiring;
  logic enter_track;
  logic count_enable;
  logic count_clk;
  logic [15:0] count;

  assign acquiring = state == ACQUIRE;
  assign enter_track = acquiring && count == length;

  // entering track sets the pending write even in the cycle of its grant
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= OFF;
      request <= 1'b0;
    end else if (host_write) begin
      state <= host_state;
      request <= 1'b0;
    end else if (enter_track) begin
      state <= TRACK;
      request <= 1'b1;
    end else if (grant) begin
      request <= 1'b0;
    end
  end

  // acquisition count
  assign count_enable = !reset_n || host_write || acquiring;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(count_enable),
    .test_enable(test_enable),
    .gated_clk(count_clk)
  );

  // the count has no reset because it is only read in acquire, which is entered by a host
  // write that clears it.
  always_ff @(posedge count_clk) begin
    if (host_write)
      count <= '0;
    else
      count <= count + 1'b1;
  end

endmodule
