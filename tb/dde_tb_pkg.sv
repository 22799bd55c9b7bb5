// ==============================================================
// dde_tb_pkg.sv : shared testbench error count and random numbers
// ==============================================================

`timescale 1ns/1ps

package dde_tb_pkg;

  // ==============================================================
  // Stream pacing modes
  // ==============================================================

  localparam int SOURCE_FULL   = 0;
  localparam int SOURCE_RANDOM = 1;

  localparam int SINK_READY      = 0;
  localparam int SINK_RANDOM     = 1;
  localparam int SINK_WAIT_VALID = 2;
  localparam int SINK_HOLD       = 3;
  localparam int SINK_MIXED      = 4;

  // ==============================================================
  // Error reporting
  // ==============================================================

  int unsigned error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // ==============================================================
  // Random numbers
  // ==============================================================

  // xorshift32, so every simulator gives the same sequence for one seed
  function automatic int unsigned next_random(inout int unsigned state);
    if (state == 0)
      state = 32'h1234_5678;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned random_below(inout int unsigned state, input int unsigned limit);
    return (limit == 0) ? 0 : next_random(state) % limit;
  endfunction

endpackage
