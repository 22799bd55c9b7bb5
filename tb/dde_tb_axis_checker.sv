// ==============================================================
// dde_tb_axis_checker.sv : AXI4-Stream transmitter rules
// ==============================================================

`timescale 1ns/1ps

module dde_tb_axis_checker #(
  parameter string NAME = "m_axis"
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tready,
  input  logic        tlast,
  input  logic [1:0]  tuser
);

  import dde_tb_pkg::*;

  logic        stalled      = 1'b0;
  logic [66:0] held         = '0;
  int unsigned resets       = 0;
  int unsigned resets_seen  = 0;

  // A reset between two edges may withdraw a stalled beat.
  always @(negedge rst_n)
    resets <= resets + 1;

  always @(posedge clk) begin
    if (armed && stalled && resets == resets_seen && rst_n) begin
      if (tvalid !== 1'b1)
        fail($sformatf("%s: tvalid dropped before the handshake", NAME));
      else if ({tuser, tlast, tdata} !== held)
        fail($sformatf("%s: beat changed while stalled (%h, then %h)", NAME, held, {tuser, tlast, tdata}));
    end

    stalled     <= armed && tvalid && !tready;
    held        <= {tuser, tlast, tdata};
    resets_seen <= resets;
  end

endmodule
