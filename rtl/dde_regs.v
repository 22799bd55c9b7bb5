// ==============================================================
// dde_regs.v : APB4 register file and core crossings
// ==============================================================

module dde_regs (
    input  wire        apb_pclk,
    input  wire        apb_rst,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:2] apb_paddr,
    input  wire [23:0] apb_pwdata,
    input  wire [2:0]  apb_pstrb,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output wire        irq,
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        scan_en,
    output wire        ctrl_enable,
    input  wire        copy_request,
    output wire        copy_done,
    output wire [23:0] eps_visible,
    output wire [7:0]  gain_visible,
    output wire [11:0] limit_visible,
    output wire [23:0] plateau_visible,
    output wire [8:0]  width_visible,
    output wire [12:0] height_visible,
    output wire [6:0]  count_visible,
    output wire [23:0] eps_thermal,
    output wire [7:0]  gain_thermal,
    output wire [11:0] limit_thermal,
    output wire [23:0] plateau_thermal,
    output wire [8:0]  width_thermal,
    output wire [12:0] height_thermal,
    output wire [6:0]  count_thermal,
    input  wire        frame_done,
    input  wire        stream_error,
    input  wire        core_busy,
    input  wire        core_ready
);

    // ==========================================================
    // Constants
    // ==========================================================

    localparam [31:0] ID_VALUE   = 32'h0DDE0100;
    localparam        BANK_WIDTH = 97;

    // count, height, width, plateau, limit, gain, epsilon
    localparam [BANK_WIDTH-1:0] BANK_RESET = {7'd1, 13'd64, 9'd256, 24'h000000, 12'h100, 8'h10, 24'h010000};

    // ==========================================================
    // Address decode
    // ==========================================================

    wire       setup  = apb_psel & ~apb_penable;
    wire       access = apb_psel & apb_penable;
    wire [5:0] offset = apb_paddr[7:2];

    wire control_page = apb_paddr[11:8] == 4'h0;
    wire bank0_page   = apb_paddr[11:8] == 4'h1;
    wire bank1_page   = apb_paddr[11:8] == 4'h2;

    wire control_mapped = control_page & (offset <= 6'd5);
    wire bank_mapped    = (bank0_page | bank1_page) & (offset <= 6'd6);
    wire read_only      = control_page & ((offset == 6'd0) | (offset == 6'd2) | (offset == 6'd5));

    // ==========================================================
    // Registers
    // ==========================================================

    reg        enable;
    reg  [1:0] irq_status;
    reg  [1:0] irq_enable;
    reg [15:0] frame_count;
    reg [31:0] prdata;
    reg        pslverr;
    reg        irq_line;

    wire [23:0] bank0_epsilon;
    wire [7:0]  bank0_gain;
    wire [11:0] bank0_limit;
    wire [23:0] bank0_plateau;
    wire [8:0]  bank0_width;
    wire [12:0] bank0_height;
    wire [6:0]  bank0_count;
    wire [23:0] bank1_epsilon;
    wire [7:0]  bank1_gain;
    wire [11:0] bank1_limit;
    wire [23:0] bank1_plateau;
    wire [8:0]  bank1_width;
    wire [12:0] bank1_height;
    wire [6:0]  bank1_count;

    wire       busy_apb;
    wire       ready_apb;
    wire [1:0] event_apb;

    // ==========================================================
    // Read data
    // ==========================================================

    reg [31:0] control_value;
    reg [31:0] bank0_value;
    reg [31:0] bank1_value;

    always @* begin
        case (offset)
            6'd0:    control_value = ID_VALUE;
            6'd1:    control_value = {31'd0, enable};
            6'd2:    control_value = {30'd0, busy_apb, ready_apb};
            6'd3:    control_value = {30'd0, irq_status};
            6'd4:    control_value = {30'd0, irq_enable};
            6'd5:    control_value = {16'd0, frame_count};
            default: control_value = 32'd0;
        endcase
    end

    always @* begin
        case (offset)
            6'd0:    bank0_value = {8'd0, bank0_epsilon};
            6'd1:    bank0_value = {24'd0, bank0_gain};
            6'd2:    bank0_value = {20'd0, bank0_limit};
            6'd3:    bank0_value = {8'd0, bank0_plateau};
            6'd4:    bank0_value = {23'd0, bank0_width};
            6'd5:    bank0_value = {19'd0, bank0_height};
            6'd6:    bank0_value = {25'd0, bank0_count};
            default: bank0_value = 32'd0;
        endcase
    end

    always @* begin
        case (offset)
            6'd0:    bank1_value = {8'd0, bank1_epsilon};
            6'd1:    bank1_value = {24'd0, bank1_gain};
            6'd2:    bank1_value = {20'd0, bank1_limit};
            6'd3:    bank1_value = {8'd0, bank1_plateau};
            6'd4:    bank1_value = {23'd0, bank1_width};
            6'd5:    bank1_value = {19'd0, bank1_height};
            6'd6:    bank1_value = {25'd0, bank1_count};
            default: bank1_value = 32'd0;
        endcase
    end

    wire [31:0] read_value = control_page ? control_value :
                             bank0_page   ? bank0_value   :
                             bank1_page   ? bank1_value   :
                                            32'd0;

    // ==========================================================
    // Write data and legality
    // ==========================================================

    // No writable field reaches bits 31:24
    wire [23:0] strobe_mask = {{8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};
    wire [23:0] merged      = (apb_pwdata & strobe_mask) | (read_value[23:0] & ~strobe_mask);

    // Width 32 to 256 in steps of 4, height 16 to 4095 or 0, count 0 to 63
    wire width_legal  = (merged[1:0] == 2'd0) & (merged[8:0] >= 9'd32) & (merged[8:0] <= 9'd256);
    wire height_legal = (merged[12:0] == 13'd0) | ((merged[12:0] >= 13'd16) & (merged[12:0] <= 13'd4095));
    wire count_legal  = ~merged[6];

    wire illegal_value = (bank0_page | bank1_page) &
                         (((offset == 6'd4) & ~width_legal) |
                          ((offset == 6'd5) & ~height_legal) |
                          ((offset == 6'd6) & ~count_legal));

    wire transfer_error = ~(control_mapped | bank_mapped) | (apb_pwrite & (read_only | illegal_value));

    // ==========================================================
    // APB response
    // ==========================================================

    // Read data and error are taken in the setup phase and held through
    // the access phase. A transfer set up during reset ends in an error.
    always @(posedge apb_pclk) begin
        if (apb_rst)
            pslverr <= 1'b1;
        else
            pslverr <= setup & transfer_error;
    end

    always @(posedge apb_pclk) begin
        if (apb_rst)
            prdata <= 32'd0;
        else if (setup & ~apb_pwrite)
            prdata <= read_value;
    end

    assign apb_pready  = 1'b1;
    assign apb_pslverr = pslverr | apb_rst;
    assign apb_prdata  = prdata & {32{~apb_rst}};

    // ==========================================================
    // Register writes
    // ==========================================================

    wire write = access & apb_pwrite & ~pslverr;

    wire write_ctrl       = write & control_page & (offset == 6'd1);
    wire write_irq_status = write & control_page & (offset == 6'd3);
    wire write_irq_enable = write & control_page & (offset == 6'd4);

    wire [6:0] bank_select = 7'd1 << offset[2:0];
    wire [6:0] bank0_write = bank_select & {7{write & bank0_page}};
    wire [6:0] bank1_write = bank_select & {7{write & bank1_page}};

    always @(posedge apb_pclk) begin
        if (apb_rst)
            enable <= 1'b0;
        else if (write_ctrl)
            enable <= merged[0];
    end

    // Status and interrupt
    // An event in the cycle of a clear leaves its bit set.
    wire [1:0] status_clear = apb_pwdata[1:0] & {2{apb_pstrb[0] & write_irq_status}};
    wire [1:0] status_next  = (irq_status & ~status_clear) | event_apb;
    wire [1:0] enable_next  = write_irq_enable ? merged[1:0] : irq_enable;

    always @(posedge apb_pclk) begin
        if (apb_rst) begin
            irq_status <= 2'b00;
            irq_enable <= 2'b00;
            irq_line   <= 1'b0;
        end else begin
            irq_status <= status_next;
            irq_enable <= enable_next;
            irq_line   <= |(status_next & enable_next);
        end
    end

    assign irq = irq_line;

    always @(posedge apb_pclk) begin
        if (apb_rst)
            frame_count <= 16'd0;
        else if (event_apb[0])
            frame_count <= frame_count + 16'd1;
    end

    // Banks
    dde_reg_bank bank0 (
        .clk          (apb_pclk),
        .rst          (apb_rst),
        .write_select (bank0_write),
        .write_data   (merged),
        .epsilon      (bank0_epsilon),
        .gain         (bank0_gain),
        .limit        (bank0_limit),
        .plateau      (bank0_plateau),
        .width        (bank0_width),
        .height       (bank0_height),
        .count        (bank0_count)
    );

    dde_reg_bank bank1 (
        .clk          (apb_pclk),
        .rst          (apb_rst),
        .write_select (bank1_write),
        .write_data   (merged),
        .epsilon      (bank1_epsilon),
        .gain         (bank1_gain),
        .limit        (bank1_limit),
        .plateau      (bank1_plateau),
        .width        (bank1_width),
        .height       (bank1_height),
        .count        (bank1_count)
    );

    // ==========================================================
    // Crossings
    // ==========================================================

    wire apb_listening;
    wire core_linked;

    dde_domain_link link (
        .core_clk      (core_clk),
        .core_rst      (core_rst),
        .apb_pclk      (apb_pclk),
        .apb_rst       (apb_rst),
        .apb_listening (apb_listening),
        .core_linked   (core_linked)
    );

    dde_event_cross #(
        .WIDTH (2)
    ) events (
        .core_clk      (core_clk),
        .core_rst      (core_rst),
        .core_linked   (core_linked),
        .core_event    ({stream_error, frame_done}),
        .apb_pclk      (apb_pclk),
        .apb_rst       (apb_rst),
        .apb_listening (apb_listening),
        .apb_event     (event_apb)
    );

    // Levels
    dde_sync #(
        .WIDTH (2)
    ) status_sync (
        .clk (apb_pclk),
        .rst (apb_rst),
        .d   ({core_busy, core_ready}),
        .q   ({busy_apb, ready_apb})
    );

    dde_sync enable_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   (enable),
        .q   (ctrl_enable)
    );

    // Register copy
    wire [2*BANK_WIDTH-1:0] shadow;

    dde_copy_cross #(
        .WIDTH       (2 * BANK_WIDTH),
        .RESET_VALUE ({BANK_RESET, BANK_RESET})
    ) copy (
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .core_linked  (core_linked),
        .copy_request (copy_request),
        .copy_done    (copy_done),
        .shadow       (shadow),
        .apb_pclk     (apb_pclk),
        .apb_rst      (apb_rst),
        .banks        ({bank1_count, bank1_height, bank1_width, bank1_plateau, bank1_limit, bank1_gain, bank1_epsilon,
                        bank0_count, bank0_height, bank0_width, bank0_plateau, bank0_limit, bank0_gain, bank0_epsilon}),
        .scan_en      (scan_en)
    );

    assign {count_visible, height_visible, width_visible, plateau_visible, limit_visible, gain_visible, eps_visible} = shadow[BANK_WIDTH-1:0];
    assign {count_thermal, height_thermal, width_thermal, plateau_thermal, limit_thermal, gain_thermal, eps_thermal} = shadow[2*BANK_WIDTH-1:BANK_WIDTH];

endmodule
