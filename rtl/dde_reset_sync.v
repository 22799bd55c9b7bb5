// ==============================================================
// dde_reset_sync.v : reset synchronizer with scan bypass
// ==============================================================

module dde_reset_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire scan_mode,
    output wire rst
);

    reg stage1;
    reg stage2;

    // Asynchronous assertion, release after two edges
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan test drives the domain reset from the port
    assign rst = scan_mode ? !reset_n : !stage2;

endmodule
