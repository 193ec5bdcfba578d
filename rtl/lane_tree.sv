module lane_tree
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic datapath_reset_n,
  input  logic map_valid,
  input  logic [SAMPLES-1:0][2*LEVELS-1:0] maps,
  output logic partial_valid,
  output logic prefix_valid,
  output logic [SAMPLES-1:0][2*LEVELS-1:0] prefixes
);

  typedef logic [SAMPLES-1:0][2*LEVELS-1:0] map_array_t;

  map_array_t level_1;
  map_array_t level_2;
  map_array_t level_3;
  map_array_t partial_prefixes;
  map_array_t level_4;
  map_array_t level_5;
  map_array_t level_6;

  // later o earlier: each entry of the earlier map selects an entry of the later one
  function automatic logic [2*LEVELS-1:0] compose(
    input logic [2*LEVELS-1:0] later,
    input logic [2*LEVELS-1:0] earlier
  );
    for (int p = 0; p < LEVELS; p++)
      compose[2*p +: 2] = later[2*earlier[2*p +: 2] +: 2];
  endfunction

  // one Kogge-Stone level
  function automatic map_array_t prefix_level(
    input map_array_t level_in,
    input int span
  );
    for (int i = 0; i < SAMPLES; i++) begin
      if (i >= span)
        prefix_level[i] = compose(level_in[i], level_in[i-span]);
      else
        prefix_level[i] = level_in[i];
    end
  endfunction

  // levels 1 to 3
  assign level_1 = prefix_level(maps, 1);
  assign level_2 = prefix_level(level_1, 2);
  assign level_3 = prefix_level(level_2, 4);

  always_ff @(posedge clk) begin
    partial_prefixes <= level_3;
  end

  always_ff @(posedge clk) begin
    if (!datapath_reset_n)
      partial_valid <= 1'b0;
    else
      partial_valid <= map_valid;
  end

  // levels 4 to 6
  assign level_4 = prefix_level(partial_prefixes, 8);
  assign level_5 = prefix_level(level_4, 16);
  assign level_6 = prefix_level(level_5, 32);

  always_ff @(posedge clk) begin
    prefixes <= level_6;
  end

  always_ff @(posedge clk) begin
    if (!datapath_reset_n)
      prefix_valid <= 1'b0;
    else
      prefix_valid <= partial_valid;
  end

endmodule
