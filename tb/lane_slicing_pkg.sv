package lane_slicing_pkg;

  import dfe_pkg::*;

  // slicing rule of the interface
  function automatic int reference_of(int acc);
    return acc >>> 8;
  endfunction

  function automatic int threshold_of(int table_values [ENTRIES], int p, int k);
    return (reference_of(table_values[4*p + k]) + reference_of(table_values[4*p + k + 1])) >>> 1;
  endfunction

  typedef int thresholds_t [12];

  function automatic thresholds_t thresholds_of(int table_values [ENTRIES]);
    thresholds_t values;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 3; k++)
        values[3*p + k] = threshold_of(table_values, p, k);
    return values;
  endfunction

  function automatic int slice_of(thresholds_t values, int p, int x);
    if (x >= values[3*p + 2])
      return 3;
    if (x >= values[3*p + 1])
      return 2;
    if (x >= values[3*p])
      return 1;
    return 0;
  endfunction

  function automatic int clamp8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  // Each sample sits on, just below or just above a threshold of the previous
  // level that the lane will decide, so every threshold is tried at its edge.
  // The loop is a static class method because the simulator builds a method once,
  // while a task or function is copied into every caller.
  class block_builder;
    static function bit [SAMPLES*SAMPLE_BITS-1:0] threshold_data(thresholds_t values, inout int p);
      bit [SAMPLES*SAMPLE_BITS-1:0] data;
      for (int i = 0; i < SAMPLES; i++) begin
        int x;
        x = clamp8(values[3*p + $urandom_range(0, 2)] + $urandom_range(0, 2) - 1);
        data[8*i +: 8] = 8'(x);
        p = slice_of(values, p, x);
      end
      return data;
    endfunction
  endclass

endpackage
