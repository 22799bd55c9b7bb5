// ==============================================================
// dde_tb_axis_sink.sv : AXI4-Stream sink with ready patterns
// ==============================================================

`timescale 1ns/1ps

module dde_tb_axis_sink (
  input  logic clk,
  input  logic tvalid,
  input  logic tlast,
  output logic tready
);

  import dde_tb_pkg::*;

  int unsigned random_state = 32'h51C0_0001;
  int          mode         = SINK_READY;
  int          active_mode  = SINK_READY;
  int          burst_left   = 0;
  int          burst_percent = 100;
  int          wait_left    = 0;

  initial tready = 1'b0;

  // ==============================================================
  // Ready patterns
  // ==============================================================

  // The mixed mode changes pattern at row ends, so a sink that waits for
  // TVALID is seen both at frame start and between rows.
  always @(posedge clk) begin
    if (mode != SINK_MIXED)
      active_mode = mode;
    else if (active_mode == SINK_HOLD || active_mode == SINK_MIXED || (tvalid && tready && tlast)) begin
      case (random_below(random_state, 4))
        0, 1:    active_mode = SINK_READY;
        2:       active_mode = SINK_RANDOM;
        default: active_mode = SINK_WAIT_VALID;
      endcase
    end

    case (active_mode)
      SINK_READY:
        tready <= 1'b1;

      SINK_RANDOM: begin
        if (burst_left == 0) begin
          burst_left = 1 + random_below(random_state, 40);
          case (random_below(random_state, 4))
            0:       burst_percent = 100;
            1:       burst_percent = 70;
            2:       burst_percent = 40;
            default: burst_percent = 0;
          endcase
        end
        burst_left--;
        tready <= (random_below(random_state, 100) < burst_percent);
      end

      SINK_WAIT_VALID: begin
        if (tvalid && tready) begin
          tready    <= 1'b0;
          wait_left = random_below(random_state, 3);
        end else if (tvalid) begin
          if (wait_left == 0)
            tready <= 1'b1;
          else
            wait_left--;
        end else begin
          tready    <= 1'b0;
          wait_left = random_below(random_state, 3);
        end
      end

      default:
        tready <= 1'b0;
    endcase
  end

  // ==============================================================
  // Control
  // ==============================================================

  task automatic set_mode(input int new_mode, input int unsigned seed);
    mode         = new_mode;
    random_state = seed;
    burst_left   = 0;
    wait_left    = 0;
  endtask

endmodule
