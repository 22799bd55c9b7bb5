// ==============================================================
// dde_window7.v : seven-tap window taps with edge mirroring
// ==============================================================

module dde_window7 #(
    parameter LANES = 2,
    parameter WIDTH = 17
) (
    input  wire [(LANES+6)*WIDTH-1:0] columns,
    input  wire [(LANES+2)/LANES-1:0] left,
    input  wire [(LANES+2)/LANES-1:0] right,
    output wire [LANES*7*WIDTH-1:0]   taps
);

    localparam EDGE = (LANES + 2) / LANES;

    genvar lane;
    genvar offset;
    genvar edge_position;

    // Column c of the bus is column LANES*k + c - 3 of the row, k being
    // the centre slot, and left[p] marks k = p, right[q] marks k = K-1-q.
    // Beyond a row edge the bus holds the neighbouring row's columns, so
    // those taps read the reflect-101 mirror column of the same row.
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_taps
            for (offset = 0; offset < 7; offset = offset + 1) begin : tap
                localparam integer RELATIVE = lane + offset - 3;
                localparam integer NORMAL   = RELATIVE + 3;

                wire [EDGE-1:0]  left_use;
                wire [EDGE-1:0]  right_use;
                wire [WIDTH-1:0] left_chain  [0:EDGE];
                wire [WIDTH-1:0] right_chain [0:EDGE];

                assign left_chain[0]  = {WIDTH{1'b0}};
                assign right_chain[0] = {WIDTH{1'b0}};

                for (edge_position = 0; edge_position < EDGE; edge_position = edge_position + 1) begin : mirror
                    localparam integer LEFT_SOURCE  = 3 - 2 * edge_position * LANES - RELATIVE;
                    localparam integer RIGHT_SOURCE = 2 * LANES * (edge_position + 1) + 1 - RELATIVE;

                    if (edge_position * LANES + RELATIVE < 0) begin : left_hit
                        assign left_use[edge_position]    = left[edge_position];
                        assign left_chain[edge_position+1] = left_chain[edge_position]
                            | ({WIDTH{left[edge_position]}} & columns[LEFT_SOURCE*WIDTH +: WIDTH]);
                    end else begin : left_miss
                        assign left_use[edge_position]    = 1'b0;
                        assign left_chain[edge_position+1] = left_chain[edge_position];
                    end

                    if (RELATIVE > edge_position * LANES + LANES - 1) begin : right_hit
                        assign right_use[edge_position]    = right[edge_position];
                        assign right_chain[edge_position+1] = right_chain[edge_position]
                            | ({WIDTH{right[edge_position]}} & columns[RIGHT_SOURCE*WIDTH +: WIDTH]);
                    end else begin : right_miss
                        assign right_use[edge_position]    = 1'b0;
                        assign right_chain[edge_position+1] = right_chain[edge_position];
                    end
                end

                wire normal = ~|{left_use, right_use};

                assign taps[(lane*7+offset)*WIDTH +: WIDTH] = ({WIDTH{normal}} & columns[NORMAL*WIDTH +: WIDTH])
                                                            | left_chain[EDGE]
                                                            | right_chain[EDGE];
            end
        end
    endgenerate

endmodule
