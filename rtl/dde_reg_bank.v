// ==============================================================
// dde_reg_bank.v : settings bank of one stream
// ==============================================================

module dde_reg_bank (
    input  wire        clk,
    input  wire        rst,
    input  wire [6:0]  write_select,
    input  wire [23:0] write_data,
    output reg  [23:0] epsilon,
    output reg  [7:0]  gain,
    output reg  [11:0] limit,
    output reg  [23:0] plateau,
    output reg  [8:0]  width,
    output reg  [12:0] height,
    output reg  [6:0]  count
);

    always @(posedge clk) begin
        if (rst)
            epsilon <= 24'h010000;
        else if (write_select[0])
            epsilon <= write_data[23:0];
    end

    always @(posedge clk) begin
        if (rst)
            gain <= 8'h10;
        else if (write_select[1])
            gain <= write_data[7:0];
    end

    always @(posedge clk) begin
        if (rst)
            limit <= 12'h100;
        else if (write_select[2])
            limit <= write_data[11:0];
    end

    always @(posedge clk) begin
        if (rst)
            plateau <= 24'h000000;
        else if (write_select[3])
            plateau <= write_data[23:0];
    end

    always @(posedge clk) begin
        if (rst)
            width <= 9'd256;
        else if (write_select[4])
            width <= write_data[8:0];
    end

    always @(posedge clk) begin
        if (rst)
            height <= 13'd64;
        else if (write_select[5])
            height <= write_data[12:0];
    end

    always @(posedge clk) begin
        if (rst)
            count <= 7'd1;
        else if (write_select[6])
            count <= write_data[6:0];
    end

endmodule
