// ==============================================================
// dde_compress.v : carry-save reduction of operand rows
// ==============================================================

module dde_compress #(
    parameter ROWS     = 3,
    parameter WIDTH    = 8,
    parameter OUT_ROWS = 2
) (
    input  wire [ROWS*WIDTH-1:0]     rows,
    output wire [OUT_ROWS*WIDTH-1:0] reduced
);

    localparam GROUPS = ROWS / 3;
    localparam REST   = ROWS - 3 * GROUPS;
    localparam NEXT   = 2 * GROUPS + REST;

    genvar group;

    // One level of 3:2 counters per instance. Carries out of bit WIDTH-1
    // are dropped, so WIDTH must hold the final sum.
    generate
        if (ROWS <= OUT_ROWS) begin : done
            if (ROWS < OUT_ROWS) begin : pad
                assign reduced[OUT_ROWS*WIDTH-1:ROWS*WIDTH] = {((OUT_ROWS-ROWS)*WIDTH){1'b0}};
            end
            assign reduced[ROWS*WIDTH-1:0] = rows;
        end else begin : level
            wire [NEXT*WIDTH-1:0] next_rows;

            for (group = 0; group < GROUPS; group = group + 1) begin : counter
                wire [WIDTH-1:0] a = rows[(3*group)*WIDTH   +: WIDTH];
                wire [WIDTH-1:0] b = rows[(3*group+1)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = rows[(3*group+2)*WIDTH +: WIDTH];
                wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                                          | (a[WIDTH-2:0] & c[WIDTH-2:0])
                                          | (b[WIDTH-2:0] & c[WIDTH-2:0]);

                assign next_rows[(2*group)*WIDTH   +: WIDTH] = a ^ b ^ c;
                assign next_rows[(2*group+1)*WIDTH +: WIDTH] = {majority, 1'b0};
            end

            if (REST > 0) begin : pass
                assign next_rows[NEXT*WIDTH-1:2*GROUPS*WIDTH] = rows[ROWS*WIDTH-1:3*GROUPS*WIDTH];
            end

            dde_compress #(
                .ROWS     (NEXT),
                .WIDTH    (WIDTH),
                .OUT_ROWS (OUT_ROWS)
            ) next_level (
                .rows    (next_rows),
                .reduced (reduced)
            );
        end
    endgenerate

endmodule
