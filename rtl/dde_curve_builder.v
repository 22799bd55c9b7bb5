// ==============================================================
// dde_curve_builder.v : histogram to tone curve builder
// ==============================================================

module dde_curve_builder #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                scan_en,
    input  wire                frame_end,
    input  wire                histogram_done,
    input  wire                histogram_stream,
    input  wire [23:0]         plateau_visible,
    input  wire [23:0]         plateau_thermal,
    input  wire [64*LANES-1:0] histogram_data,
    output wire                owner,
    output wire                histogram_read,
    output wire [6:0]          histogram_read_address,
    output wire                histogram_clear,
    output reg  [6:0]          histogram_clear_address,
    output wire                curve_write,
    output wire [7:0]          curve_address,
    output wire [31:0]         curve_data,
    output reg                 busy,
    output reg                 ready
);

    localparam [2:0] IDLE      = 3'd0;
    localparam [2:0] WAIT      = 3'd1;
    localparam [2:0] SUM       = 3'd2;
    localparam [2:0] NORMALIZE = 3'd3;
    localparam [2:0] DIVIDE    = 3'd4;
    localparam [2:0] WRITE     = 3'd5;

    // The dividend of the normalizing divide is 65520 * 65536 = 0xFFF00000,
    // so its bits are 1 in the first 12 of the 32 steps.
    localparam [5:0] DIVIDEND_ONES = 6'd12;

    integer lane;
    integer sum_lane;
    integer bit_index;
    integer row;

    reg  [2:0]  phase;
    reg         initial_load;
    reg         stream;
    reg         identity;
    reg  [7:0]  read_count;
    reg  [8:1]  tag;
    reg  [5:0]  divide_count;
    reg  [6:0]  write_count;

    reg  [63:0] word       [0:LANES-1];
    reg  [31:0] even_sum;
    reg  [31:0] odd_sum;
    reg  [31:0] even_clipped;
    reg  [31:0] odd_clipped;
    reg  [31:0] cumulative;
    reg  [4:0]  shift;
    reg  [15:0] scaled;
    reg  [15:0] remainder;
    reg  [31:0] reciprocal;
    reg  [31:0] product0;
    reg  [27:0] product1;
    reg  [23:0] product2;
    reg  [19:0] product3;
    reg  [15:0] value;
    reg  [15:0] previous;

    // --------------------------------------------------------------
    // Clock gate
    // --------------------------------------------------------------

    wire builder_clk;
    wire builder_enable = rst | frame_end | (phase != IDLE);

    dde_clock_gate builder_gate (
        .clk         (clk),
        .enable      (builder_enable),
        .test_enable (scan_en),
        .gated_clk   (builder_clk)
    );

    // --------------------------------------------------------------
    // Sequence
    // --------------------------------------------------------------

    wire reading       = (phase == SUM) | (phase == WRITE);
    wire read_request  = reading & ~read_count[7];
    wire pass_drained  = read_count[7] & ~|tag;
    wire total_zero    = ~|cumulative;
    wire divide_done   = divide_count == 6'd32;
    wire more_passes   = initial_load & ~stream;
    wire write_done    = (phase == WRITE) & pass_drained;

    wire pass_start = ((phase == WAIT) & histogram_done)
                    | ((phase == NORMALIZE) & total_zero)
                    | ((phase == DIVIDE) & divide_done)
                    | (write_done & more_passes);

    always @(posedge builder_clk) begin
        if (rst) begin
            phase        <= WRITE;
            initial_load <= 1'b1;
            stream       <= 1'b0;
            identity     <= 1'b1;
        end else begin
            case (phase)
                IDLE: begin
                    if (frame_end)
                        phase <= WAIT;
                end
                WAIT: begin
                    if (histogram_done) begin
                        phase  <= SUM;
                        stream <= histogram_stream;
                    end
                end
                SUM: begin
                    if (pass_drained)
                        phase <= NORMALIZE;
                end
                NORMALIZE: begin
                    identity <= total_zero;
                    if (total_zero)
                        phase <= WRITE;
                    else
                        phase <= DIVIDE;
                end
                DIVIDE: begin
                    if (divide_done)
                        phase <= WRITE;
                end
                WRITE: begin
                    if (write_done & more_passes) begin
                        stream <= 1'b1;
                    end else if (write_done) begin
                        phase        <= IDLE;
                        initial_load <= 1'b0;
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    // Status
    always @(posedge builder_clk) begin
        if (rst) begin
            busy  <= 1'b1;
            ready <= 1'b0;
        end else if (frame_end & (phase == IDLE)) begin
            busy <= 1'b1;
        end else if (write_done & ~more_passes) begin
            busy  <= 1'b0;
            ready <= 1'b1;
        end
    end

    // Read counter and tags
    always @(posedge builder_clk) begin
        if (rst | pass_start)
            read_count <= 8'd0;
        else if (read_request)
            read_count <= read_count + 8'd1;
    end

    always @(posedge builder_clk) begin
        if (rst) begin
            tag <= 8'd0;
        end else begin
            tag[1] <= read_request;
            tag[2] <= tag[1];
            tag[3] <= tag[2];
            tag[4] <= tag[3];
            tag[5] <= tag[4] & (phase == WRITE);
            tag[6] <= tag[5];
            tag[7] <= tag[6];
            tag[8] <= tag[7];
        end
    end

    // --------------------------------------------------------------
    // Histogram access
    // --------------------------------------------------------------

    // The reset load reads nothing, because the histograms hold no
    // written word yet. It only clears them.
    assign owner                  = (phase != IDLE) & (phase != WAIT);
    assign histogram_read         = read_request & ~initial_load;
    assign histogram_read_address = read_count[6:0];
    assign histogram_clear        = tag[1] & (phase == WRITE);

    always @(posedge builder_clk) begin
        histogram_clear_address <= read_count[6:0];
    end

    // --------------------------------------------------------------
    // Clipped running sum
    // --------------------------------------------------------------

    wire [23:0] plateau = stream ? plateau_thermal : plateau_visible;
    wire        clipping = |plateau;

    reg [31:0] even_total;
    reg [31:0] odd_total;

    always @(*) begin
        even_total = 32'd0;
        odd_total  = 32'd0;
        for (sum_lane = 0; sum_lane < LANES; sum_lane = sum_lane + 1) begin
            even_total = even_total + word[sum_lane][31:0];
            odd_total  = odd_total + word[sum_lane][63:32];
        end
    end

    always @(posedge builder_clk) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            word[lane] <= histogram_data[64*lane +: 64];
        end
        even_sum <= even_total;
        odd_sum  <= odd_total;
    end

    always @(posedge builder_clk) begin
        if (clipping && (even_sum > {8'd0, plateau}))
            even_clipped <= {8'd0, plateau};
        else
            even_clipped <= even_sum;
        if (clipping && (odd_sum > {8'd0, plateau}))
            odd_clipped <= {8'd0, plateau};
        else
            odd_clipped <= odd_sum;
    end

    always @(posedge builder_clk) begin
        if (pass_start)
            cumulative <= 32'd0;
        else if (tag[4])
            cumulative <= cumulative + even_clipped + odd_clipped;
    end

    // --------------------------------------------------------------
    // Normalization and reciprocal
    // --------------------------------------------------------------

    reg  [4:0]  shift_next;

    always @(*) begin
        shift_next = 5'd0;
        for (bit_index = 16; bit_index < 32; bit_index = bit_index + 1) begin
            if (cumulative[bit_index])
                shift_next = bit_index[4:0] - 5'd15;
        end
    end

    always @(posedge builder_clk) begin
        if (phase == NORMALIZE)
            shift <= shift_next;
    end

    // Scaled sum, the divisor during the divide
    always @(posedge builder_clk) begin
        scaled <= cumulative[shift +: 16];
    end

    wire        dividend_bit = (divide_count <= DIVIDEND_ONES);
    wire [16:0] partial      = {remainder, dividend_bit};
    wire        fits         = partial >= {1'b0, scaled};
    wire [15:0] difference   = partial[15:0] - scaled;

    always @(posedge builder_clk) begin
        if (phase == NORMALIZE)
            divide_count <= 6'd0;
        else if (phase == DIVIDE)
            divide_count <= divide_count + 6'd1;
    end

    always @(posedge builder_clk) begin
        if (phase == NORMALIZE) begin
            remainder <= 16'd0;
        end else if ((phase == DIVIDE) && (divide_count != 6'd0)) begin
            if (fits)
                remainder <= difference;
            else
                remainder <= partial[15:0];
            reciprocal <= {reciprocal[30:0], fits};
        end
    end

    // --------------------------------------------------------------
    // Knot values
    // --------------------------------------------------------------

    // Only the low 32 bits of scaled * reciprocal are formed, as four
    // partial products of four rows. The full product never exceeds
    // 65520 * 65536, so nothing is lost.
    reg [31:0] nibble0;
    reg [27:0] nibble1;
    reg [23:0] nibble2;
    reg [19:0] nibble3;

    always @(*) begin
        nibble0 = 32'd0;
        nibble1 = 28'd0;
        nibble2 = 24'd0;
        nibble3 = 20'd0;
        for (row = 0; row < 4; row = row + 1) begin
            nibble0 = nibble0 + ((reciprocal << row) & {32{scaled[row]}});
            nibble1 = nibble1 + ((reciprocal[27:0] << row) & {28{scaled[row + 4]}});
            nibble2 = nibble2 + ((reciprocal[23:0] << row) & {24{scaled[row + 8]}});
            nibble3 = nibble3 + ((reciprocal[19:0] << row) & {20{scaled[row + 12]}});
        end
    end

    always @(posedge builder_clk) begin
        product0 <= nibble0;
        product1 <= nibble1;
        product2 <= nibble2;
        product3 <= nibble3;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] product = product0
                        + {product1, 4'd0}
                        + {product2, 8'd0}
                        + {product3, 12'd0};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge builder_clk) begin
        value <= product[31:16];
    end

    // --------------------------------------------------------------
    // Curve write
    // --------------------------------------------------------------

    wire [15:0] slope = value - previous;

    assign curve_write   = tag[8];
    assign curve_address = {stream, write_count};
    assign curve_data    = identity ? {16'd512, write_count, 9'd0} : {slope, previous};

    always @(posedge builder_clk) begin
        if (rst | pass_start) begin
            write_count <= 7'd0;
            previous    <= 16'd0;
        end else if (tag[8]) begin
            write_count <= write_count + 7'd1;
            previous    <= value;
        end
    end

endmodule
