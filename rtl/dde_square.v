// ==============================================================
// dde_square.v : squarer to two carry-save rows
// ==============================================================

module dde_square #(
    parameter WIDTH = 14
) (
    input  wire [WIDTH-1:0]   value,
    output wire [2*WIDTH-1:0] sum,
    output wire [2*WIDTH-1:0] carry
);

    localparam PRODUCT = 2 * WIDTH;
    localparam HALF    = (WIDTH + 1) / 2;
    localparam ROWS    = (WIDTH % 2 == 0) ? HALF + 1 : HALF;

    // ==========================================================
    // Partial products
    // ==========================================================

    // Row i holds x_i at 2i and x_i x_j at i+j+1 for j > i. Row i and
    // row i+HALF never share a column, so they are merged; for an even
    // WIDTH rows 0 and HALF touch at bit WIDTH and stay apart.
    wire [PRODUCT-1:0] partial [0:WIDTH-1];
    wire [PRODUCT-1:0] value_wide = {{WIDTH{1'b0}}, value};

    genvar i;

    generate
        for (i = 0; i < WIDTH - 1; i = i + 1) begin : row
            wire [PRODUCT-1:0] upper = (value_wide >> (i + 1)) << (2 * i + 2);
            wire [PRODUCT-1:0] own   = {{(PRODUCT-1){1'b0}}, 1'b1} << (2 * i);

            assign partial[i] = value[i] ? (upper | own) : {PRODUCT{1'b0}};
        end

        assign partial[WIDTH-1] = {value[WIDTH-1], {(PRODUCT-1){1'b0}}} >> 1;
    endgenerate

    wire [ROWS*PRODUCT-1:0] rows;

    generate
        for (i = 0; i < HALF; i = i + 1) begin : merge
            if (i + HALF < WIDTH && (i > 0 || WIDTH % 2 == 1)) begin : pair
                assign rows[i*PRODUCT +: PRODUCT] = partial[i] | partial[i+HALF];
            end else begin : alone
                assign rows[i*PRODUCT +: PRODUCT] = partial[i];
            end
        end
        if (WIDTH % 2 == 0) begin : even
            assign rows[HALF*PRODUCT +: PRODUCT] = partial[HALF];
        end
    endgenerate

    // ==========================================================
    // Reduction
    // ==========================================================

    wire [2*PRODUCT-1:0] reduced;

    dde_compress #(
        .ROWS     (ROWS),
        .WIDTH    (PRODUCT),
        .OUT_ROWS (2)
    ) tree (
        .rows    (rows),
        .reduced (reduced)
    );

    assign sum   = reduced[PRODUCT-1:0];
    assign carry = reduced[2*PRODUCT-1:PRODUCT];

endmodule
