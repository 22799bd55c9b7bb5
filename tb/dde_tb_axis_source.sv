// ==============================================================
// dde_tb_axis_source.sv : AXI4-Stream source with beat queue
// ==============================================================

`timescale 1ns/1ps

module dde_tb_axis_source #(
  parameter int DEPTH = 16384
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic [63:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output logic        tlast,
  output logic [1:0]  tuser,
  output int          head_tag
);

  import dde_tb_pkg::*;

  logic [66:0] beats [0:DEPTH-1];
  int          tags  [0:DEPTH-1];

  int unsigned write_pointer    = 0;
  int unsigned read_pointer     = 0;
  int unsigned flush_request    = 0;
  int unsigned flush_done       = 0;
  int unsigned release_count    = 0;
  int unsigned release_seen     = 0;
  int unsigned random_state     = 32'h5A0C_0001;
  int          mode             = SOURCE_FULL;
  bit          enabled          = 1'b0;
  bit          offer_on_release = 1'b0;
  logic        valid_register   = 1'b0;

  // pacing of the random mode
  int burst_left    = 0;
  int burst_percent = 100;
  int gap_left      = 0;
  int long_gaps     = 0;

  wire queue_empty   = (read_pointer == write_pointer);
  wire release_offer = offer_on_release && (release_count != release_seen) && !queue_empty;

  assign {tuser, tlast, tdata} = queue_empty ? 67'd0 : beats[read_pointer % DEPTH];
  assign head_tag              = queue_empty ? -1 : tags[read_pointer % DEPTH];
  assign tvalid                = valid_register || release_offer;

  // ==============================================================
  // Pacing
  // ==============================================================

  function automatic bit pace();
    if (mode == SOURCE_FULL)
      return 1'b1;
    if (gap_left > 0) begin
      gap_left--;
      return 1'b0;
    end
    if (burst_left == 0) begin
      burst_left = 1 + random_below(random_state, 48);
      case (random_below(random_state, 4))
        0, 1:    burst_percent = 100;
        2:       burst_percent = 60;
        default: burst_percent = 30;
      endcase
      long_gaps = (random_below(random_state, 4) == 0) ? 1 : 0;
    end
    if (long_gaps != 0 && random_below(random_state, 16) == 0) begin
      gap_left = 4 + random_below(random_state, 28);
      return 1'b0;
    end
    if (random_below(random_state, 100) < burst_percent) begin
      burst_left--;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==============================================================
  // Handshake
  // ==============================================================

  // A beat that was offered stays offered until accepted. The first beat
  // after a reset release can be offered from the release itself, so that
  // the design sees it in its first clock cycle out of reset.
  always @(posedge rst_n)
    release_count <= release_count + 1;

  always @(posedge clk) begin
    int unsigned next_read;

    release_seen <= release_count;
    next_read     = read_pointer;

    if (flush_request != flush_done) begin
      next_read      = write_pointer;
      valid_register <= 1'b0;
      flush_done     <= flush_request;
    end else begin
      if (tvalid && tready)
        next_read = read_pointer + 1;
      if (tvalid && !tready)
        valid_register <= 1'b1;
      else if (enabled && next_read != write_pointer && pace())
        valid_register <= 1'b1;
      else
        valid_register <= 1'b0;
    end
    read_pointer <= next_read;
  end

  // ==============================================================
  // Control
  // ==============================================================

  task automatic push(input logic [66:0] beat, input int tag);
    wait (write_pointer - read_pointer < DEPTH);
    beats[write_pointer % DEPTH] = beat;
    tags[write_pointer % DEPTH]  = tag;
    write_pointer = write_pointer + 1;
  endtask

  // Returns once the queue is empty and nothing is offered.
  task automatic flush();
    flush_request = flush_request + 1;
    wait (flush_done == flush_request);
  endtask

  task automatic set_mode(input int new_mode, input int unsigned seed);
    mode         = new_mode;
    random_state = seed;
    burst_left   = 0;
    gap_left     = 0;
  endtask

  task automatic set_enabled(input bit value);
    enabled = value;
  endtask

  task automatic set_offer_on_release(input bit value);
    offer_on_release = value;
  endtask

  function automatic int unsigned pending();
    return write_pointer - read_pointer;
  endfunction

endmodule
