// ==============================================================
// dde_histogram.v : per-lane base histogram with forwarding
// ==============================================================

module dde_histogram (
    input  wire        clk,
    input  wire        pipeline_clk,
    input  wire        advance,
    input  wire        valid_stage1,
    input  wire        valid_stage3,
    input  wire        valid_stage4,
    input  wire [7:0]  bin,
    input  wire        build_owner,
    input  wire        build_read,
    input  wire [6:0]  build_read_address,
    input  wire        build_clear,
    input  wire [6:0]  build_clear_address,
    output wire [63:0] read_data
);

    reg  [7:0]  bin_stage2;
    reg  [7:0]  bin_stage3;
    reg  [7:0]  bin_stage4;
    reg  [31:0] count_stage3;
    reg  [31:0] count_stage4;

    // --------------------------------------------------------------
    // Count update
    // --------------------------------------------------------------

    // The read of a slot misses the writes of the two slots ahead of it,
    // which are still in stages 3 and 4. Their counts are forwarded
    // instead, the nearer slot first.
    wire [31:0] count_next   = count_stage3 + 32'd1;
    wire [31:0] stored_count = bin_stage2[0] ? read_data[63:32] : read_data[31:0];
    wire        hit_stage3   = valid_stage3 & (bin_stage3 == bin_stage2);
    wire        hit_stage4   = valid_stage4 & (bin_stage4 == bin_stage2);

    always @(posedge pipeline_clk) begin
        bin_stage2   <= bin;
        bin_stage3   <= bin_stage2;
        bin_stage4   <= bin_stage3;
        count_stage4 <= count_next;
        if (hit_stage3)
            count_stage3 <= count_next;
        else if (hit_stage4)
            count_stage3 <= count_stage4;
        else
            count_stage3 <= stored_count;
    end

    // --------------------------------------------------------------
    // Memory
    // --------------------------------------------------------------

    wire        update_read  = valid_stage1 & advance;
    wire        update_write = valid_stage3 & advance;
    wire [63:0] update_mask  = {{32{bin_stage3[0]}}, {32{~bin_stage3[0]}}};

    wire        read_enable   = build_read | update_read;
    wire [6:0]  read_address  = build_owner ? build_read_address : bin[7:1];
    wire        write_enable  = build_clear | update_write;
    wire [6:0]  write_address = build_owner ? build_clear_address : bin_stage3[7:1];
    wire [63:0] write_data    = build_owner ? 64'd0 : {count_next, count_next};
    wire [63:0] write_mask    = build_owner ? {64{1'b1}} : update_mask;

    dde_ram_2p_128x64 counts (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask)
    );

endmodule
