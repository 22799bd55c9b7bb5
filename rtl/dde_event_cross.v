// ==============================================================
// dde_event_cross.v : core event pulses to APB events
// ==============================================================

module dde_event_cross #(
    parameter WIDTH = 2
) (
    input  wire             core_clk,
    input  wire             core_rst,
    input  wire             core_linked,
    input  wire [WIDTH-1:0] core_event,
    input  wire             apb_pclk,
    input  wire             apb_rst,
    input  wire             apb_listening,
    output wire [WIDTH-1:0] apb_event
);

    // ----------------------------------------------------------
    // Core side
    // ----------------------------------------------------------

    reg  [WIDTH-1:0] pending;
    reg  [WIDTH-1:0] toggle;
    wire [WIDTH-1:0] returned;

    wire [WIDTH-1:0] request   = core_event | pending;
    wire [WIDTH-1:0] in_flight = toggle ^ returned;
    wire [WIDTH-1:0] send      = request & ~in_flight & {WIDTH{core_linked}};

    // An event that meets one still in flight is merged into it. Events are
    // held only while the APB side is not listening.
    always @(posedge core_clk) begin
        if (core_rst) begin
            pending <= {WIDTH{1'b0}};
            toggle  <= {WIDTH{1'b0}};
        end else begin
            pending <= request & {WIDTH{~core_linked}};
            toggle  <= toggle ^ send;
        end
    end

    // ----------------------------------------------------------
    // APB side
    // ----------------------------------------------------------

    wire [WIDTH-1:0] toggle_apb;

    dde_sync #(
        .WIDTH (WIDTH)
    ) toggle_sync (
        .clk (apb_pclk),
        .rst (apb_rst),
        .d   (toggle),
        .q   (toggle_apb)
    );

    // The extra stage makes a toggle that a core reset clears arrive no
    // earlier than the core's reset state, so it is never taken as an event.
    reg [WIDTH-1:0] toggle_seen;
    reg [WIDTH-1:0] reference;

    always @(posedge apb_pclk) begin
        if (apb_rst) begin
            toggle_seen <= {WIDTH{1'b0}};
            reference   <= {WIDTH{1'b0}};
        end else begin
            toggle_seen <= toggle_apb;
            reference   <= toggle_seen;
        end
    end

    assign apb_event = (toggle_seen ^ reference) & {WIDTH{apb_listening}};

    // Level taken, back to the core
    dde_sync #(
        .WIDTH (WIDTH)
    ) return_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   (toggle_seen),
        .q   (returned)
    );

endmodule
