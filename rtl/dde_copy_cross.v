// ==============================================================
// dde_copy_cross.v : four-phase register copy into the core
// ==============================================================

module dde_copy_cross #(
    parameter             WIDTH       = 194,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             core_clk,
    input  wire             core_rst,
    input  wire             core_linked,
    input  wire             copy_request,
    output reg              copy_done,
    output reg  [WIDTH-1:0] shadow,
    input  wire             apb_pclk,
    input  wire             apb_rst,
    input  wire [WIDTH-1:0] banks,
    input  wire             scan_en
);

    reg              request;
    reg              acknowledge;
    reg  [WIDTH-1:0] holding;
    wire             request_apb;
    wire             acknowledge_core;

    // ----------------------------------------------------------
    // APB side
    // ----------------------------------------------------------

    dde_sync request_sync (
        .clk (apb_pclk),
        .rst (apb_rst),
        .d   (request),
        .q   (request_apb)
    );

    always @(posedge apb_pclk) begin
        if (apb_rst)
            acknowledge <= 1'b0;
        else
            acknowledge <= request_apb;
    end

    // Holding register
    // It loads only while the acknowledge is low. During an APB reset it
    // follows the banks, which hold their reset values from the first edge.
    wire holding_load = ~acknowledge & (request_apb | apb_rst);
    wire holding_clk;

    dde_clock_gate holding_gate (
        .clk         (apb_pclk),
        .enable      (holding_load),
        .test_enable (scan_en),
        .gated_clk   (holding_clk)
    );

    always @(posedge holding_clk) begin
        holding <= banks;
    end

    // ----------------------------------------------------------
    // Core side
    // ----------------------------------------------------------

    dde_sync acknowledge_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   (acknowledge),
        .q   (acknowledge_core)
    );

    wire load = request & acknowledge_core;

    // A new request waits for the acknowledge of the last one to fall
    always @(posedge core_clk) begin
        if (core_rst)
            request <= 1'b0;
        else if (load || !copy_request)
            request <= 1'b0;
        else if (core_linked && !acknowledge_core)
            request <= 1'b1;
    end

    always @(posedge core_clk) begin
        if (core_rst)
            copy_done <= 1'b0;
        else
            copy_done <= load;
    end

    // Shadow banks
    wire shadow_clk;

    dde_clock_gate shadow_gate (
        .clk         (core_clk),
        .enable      (load | core_rst),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always @(posedge shadow_clk) begin
        if (core_rst)
            shadow <= RESET_VALUE;
        else
            shadow <= holding;
    end

endmodule
