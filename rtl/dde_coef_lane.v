// ==============================================================
// dde_coef_lane.v : coefficient datapath of one lane
// ==============================================================

module dde_coef_lane (
    input  wire        clk,
    input  wire [35:0] in_e,
    input  wire [39:0] in_v,
    input  wire [19:0] in_s1,
    output reg  [13:0] out_a,
    output reg  [17:0] out_b
);

    // ==========================================================
    // Stage 1 : denominator, mean partial products
    // ==========================================================

    // 21400 S1 = 8 (128 (21 S1) - 13 S1). 21 S1 is kept modulo 2^24,
    // which leaves the 31-bit difference of stage 2 exact.
    wire [23:0] s1_wide = {4'd0, in_s1};

    reg  [40:0] d_1;
    reg  [39:0] v_1;
    reg  [23:0] s1_times21_1;
    reg  [23:0] s1_times13_1;

    always @(posedge clk) begin
        d_1          <= {1'b0, in_v} + {5'd0, in_e};
        v_1          <= in_v;
        s1_times21_1 <= (s1_wide << 4) + (s1_wide << 2) + s1_wide;
        s1_times13_1 <= (s1_wide << 3) + (s1_wide << 2) + s1_wide;
    end

    // ==========================================================
    // Stage 2 : coarse normalize, mean
    // ==========================================================

    // The shift s = max(0, n - 18) is 0 to 23. Its upper bits select a
    // shift by 0, 8 or 16 here. Its lower bits are the leading one within
    // the selected window and are applied in stage 3.
    wire        group_high   = |d_1[40:33];
    wire        group_middle = |d_1[32:25];
    wire        d_zero       = ~|d_1;
    wire [7:1]  window       = group_high   ? d_1[40:34] :
                               group_middle ? d_1[32:26] :
                                              d_1[24:18];
    wire [2:0]  lead;

    // leading one
    assign lead[2] = |window[7:4];
    assign lead[1] = lead[2] ? |window[7:6] : |window[3:2];
    assign lead[0] = lead[2] ? (lead[1] ? window[7] : window[5]) : (lead[1] ? window[3] : window[1]);

    // A zero denominator becomes 1, so the quotient of V = 0 gives a = 0.
    wire [24:0] d_coarse = group_high   ? d_1[40:16] :
                           group_middle ? d_1[32:8]  :
                                          d_1[24:0] | {24'd0, d_zero};
    wire [24:0] v_coarse = group_high   ? {1'b0, v_1[39:16]} :
                           group_middle ? v_1[32:8]          :
                                          v_1[24:0];

    // mean
    /* verilator lint_off UNUSEDSIGNAL */
    wire [30:0] mean_product = {s1_times21_1, 7'd0} - {7'd0, s1_times13_1};
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [24:0] d_coarse_2;
    reg  [24:0] v_coarse_2;
    reg  [2:0]  fine_2;
    reg  [17:0] mean_2;

    always @(posedge clk) begin
        d_coarse_2 <= d_coarse;
        v_coarse_2 <= v_coarse;
        fine_2     <= lead;
        mean_2     <= mean_product[30:13];
    end

    // ==========================================================
    // Stage 3 : fine normalize, divisor multiple
    // ==========================================================

    wire [17:0] dn = d_coarse_2[{2'd0, fine_2} +: 18];

    reg  [17:0] dn_3;
    reg  [19:0] dn_triple_3;
    reg  [17:0] vn_3;
    reg  [17:0] mean_3;

    always @(posedge clk) begin
        dn_3        <= dn;
        dn_triple_3 <= {2'd0, dn} + {1'b0, dn, 1'b0};
        vn_3        <= v_coarse_2[{2'd0, fine_2} +: 18];
        mean_3      <= mean_2;
    end

    // ==========================================================
    // Stages 4 to 10 : radix-4 divide, offset product
    // ==========================================================

    // Restoring divide with the remainder kept in 0 to Dn rather than
    // below Dn. Vn = Dn then gives every digit 3, which is the clamp of a
    // to 16383.
    //
    // The offset product (16384 - a) mean uses 16384 - a = ~a + 1. It is
    // accumulated by Horner's rule one stage behind the digits, and stage
    // 11 adds the last digit and the + 1.
    genvar step;

    generate
        for (step = 0; step < 7; step = step + 1) begin : divide

            wire [17:0] divisor_in;
            wire [19:0] triple_in;
            wire [17:0] remainder_in;
            wire [17:0] mean_in;

            if (step == 0) begin : source
                assign divisor_in   = dn_3;
                assign triple_in    = dn_triple_3;
                assign remainder_in = vn_3;
                assign mean_in      = mean_3;
            end else begin : source
                assign divisor_in   = divide[step-1].carry.divisor;
                assign triple_in    = divide[step-1].carry.divisor_triple;
                assign remainder_in = divide[step-1].carry.remainder;
                assign mean_in      = divide[step-1].mean;
            end

            // quotient digit
            wire [19:0] shifted        = {remainder_in, 2'b00};
            wire [19:0] divisor_double = {1'b0, divisor_in, 1'b0};
            wire        fits_one       = shifted >= {2'd0, divisor_in};
            wire        fits_two       = shifted >= divisor_double;
            wire        fits_three     = shifted >= triple_in;
            wire [1:0]  digit          = {fits_two, fits_three | (fits_one & ~fits_two)};

            reg  [2*step+1:0] quotient;
            reg  [17:0]       mean;

            always @(posedge clk) begin
                mean <= mean_in;
            end

            if (step == 0) begin : first
                always @(posedge clk) begin
                    quotient <= digit;
                end
            end else begin : next
                always @(posedge clk) begin
                    quotient <= {divide[step-1].quotient, digit};
                end
            end

            // partial remainder
            if (step < 6) begin : carry
                wire [17:0] less_one   = shifted[17:0] - divisor_in;
                wire [17:0] less_two   = shifted[17:0] - divisor_double[17:0];
                wire [17:0] less_three = shifted[17:0] - triple_in[17:0];

                reg  [17:0] divisor;
                reg  [19:0] divisor_triple;
                reg  [17:0] remainder;

                always @(posedge clk) begin
                    divisor        <= divisor_in;
                    divisor_triple <= triple_in;
                    remainder      <= fits_three ? less_three :
                                      fits_two   ? less_two   :
                                      fits_one   ? less_one   :
                                                   shifted[17:0];
                end
            end

            // offset product
            if (step > 0) begin : offset
                wire [1:0]  digit_before = divide[step-1].quotient[1:0];
                wire [19:0] term_double  = digit_before[1] ? 20'd0 : {1'b0, mean_in, 1'b0};
                wire [19:0] term_single  = digit_before[0] ? 20'd0 : {2'd0, mean_in};

                reg  [2*step+17:0] product;

                if (step == 1) begin : start
                    always @(posedge clk) begin
                        product <= term_double + term_single;
                    end
                end else begin : accumulate
                    always @(posedge clk) begin
                        product <= {divide[step-1].offset.product, 2'b00}
                                 + {{(2*step-2){1'b0}}, term_double}
                                 + {{(2*step-2){1'b0}}, term_single};
                    end
                end
            end

        end
    endgenerate

    // 3 mean for the last digit
    reg [19:0] mean_triple_10;

    always @(posedge clk) begin
        mean_triple_10 <= {2'd0, divide[5].mean} + {1'b0, divide[5].mean, 1'b0};
    end

    // ==========================================================
    // Stage 11 : offset
    // ==========================================================

    // b = (4 product + (4 - digit) mean) >> 14
    wire [1:0]  digit_last   = divide[6].quotient[1:0];
    wire [17:0] mean_last    = divide[6].mean;
    wire [19:0] term_last    = digit_last == 2'd0 ? {mean_last, 2'b00}      :
                               digit_last == 2'd1 ? mean_triple_10          :
                               digit_last == 2'd2 ? {1'b0, mean_last, 1'b0} :
                                                    {2'd0, mean_last};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] offset_sum   = {divide[6].offset.product, 2'b00} + {12'd0, term_last};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        out_a <= divide[6].quotient;
        out_b <= offset_sum[31:14];
    end

endmodule
