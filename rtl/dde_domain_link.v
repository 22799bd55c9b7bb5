// ==============================================================
// dde_domain_link.v : reset state exchange between core and APB
// ==============================================================

module dde_domain_link (
    input  wire core_clk,
    input  wire core_rst,
    input  wire apb_pclk,
    input  wire apb_rst,
    output wire apb_listening,
    output wire core_linked
);

    // Core reset state
    reg core_up;

    always @(posedge core_clk) begin
        if (core_rst)
            core_up <= 1'b0;
        else
            core_up <= 1'b1;
    end

    wire core_up_apb;

    dde_sync core_up_sync (
        .clk (apb_pclk),
        .rst (apb_rst),
        .d   (core_up),
        .q   (core_up_apb)
    );

    // APB settling after its own reset
    // Four cycles let the event synchronizers and their edge registers
    // refill first, so the levels found then become the reference.
    reg [3:0] settle;

    always @(posedge apb_pclk) begin
        if (apb_rst)
            settle <= 4'b0000;
        else
            settle <= {settle[2:0], 1'b1};
    end

    assign apb_listening = core_up_apb & settle[3];

    // APB state back to the core
    reg link_up;

    always @(posedge apb_pclk) begin
        if (apb_rst)
            link_up <= 1'b0;
        else
            link_up <= apb_listening;
    end

    dde_sync link_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   (link_up),
        .q   (core_linked)
    );

endmodule
