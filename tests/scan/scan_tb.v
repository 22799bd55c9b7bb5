// ==============================================================
// scan_tb.v : scan shift through every chain of a netlist
// ==============================================================

`timescale 1ns/1ps

module scan_tb;

    parameter CHAINS     = 16;
    parameter APB_CHAIN  = 15;
    parameter SHIFTS     = 1024;
    parameter WINDOW     = 128;
    parameter PERIOD     = 10.0;
    parameter APB_OFFSET = 3.0;

    reg               core_clk;
    reg               apb_pclk;
    reg  [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    // ==============================================================
    // Design
    // ==============================================================

    // Functional inputs are held at their idle level and the resets
    // released. Outputs other than scan_out are left open.
    tamworth_dde dut (
        .core_clk      (core_clk),
        .core_rst_n    (1'b1),
        .apb_pclk      (apb_pclk),
        .apb_presetn   (1'b1),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .s_axis_tdata  (64'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tuser  (2'd0),
        .s_axis_tready (),
        .m_axis_tdata  (),
        .m_axis_tvalid (),
        .m_axis_tlast  (),
        .m_axis_tuser  (),
        .m_axis_tready (1'b0),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (12'd0),
        .apb_pwdata    (32'd0),
        .apb_pstrb     (4'd0),
        .apb_pprot     (3'd0),
        .apb_prdata    (),
        .apb_pready    (),
        .apb_pslverr   (),
        .irq           ()
    );

    // ==============================================================
    // Clocks
    // ==============================================================

    // Both clocks run at the shift rate. apb_pclk keeps its own phase,
    // because the two clocks are asynchronous.
    initial begin
        core_clk = 1'b0;
        forever #(PERIOD / 2.0) core_clk = ~core_clk;
    end

    initial begin
        apb_pclk = 1'b0;
        #(APB_OFFSET);
        forever #(PERIOD / 2.0) apb_pclk = ~apb_pclk;
    end

    // ==============================================================
    // Patterns and expected lengths
    // ==============================================================

    reg [SHIFTS-1:0] applied  [0:CHAINS-1];
    reg [SHIFTS-1:0] observed [0:CHAINS-1];
    integer          expected [0:CHAINS-1];

    reg     [31:0] state;
    reg     [8*256-1:0] lengths_file;
    integer        file;
    integer        chain;
    integer        position;
    integer        index;
    integer        count;
    integer        longest;

    // One xorshift sequence per chain, from its own seed
    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            state = 32'h2545f491 ^ (chain * 32'h9e3779b9);
            for (position = 0; position < SHIFTS; position = position + 1) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                applied[chain][position] = state[0];
            end
        end
    end

    // Lines of "chain length", one per chain
    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            expected[chain] = -1;
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("ERROR no +lengths=FILE given");
            $display("SCAN FAIL");
            $finish;
        end
        file = $fopen(lengths_file, "r");
        if (file == 0) begin
            $display("ERROR cannot read %0s", lengths_file);
            $display("SCAN FAIL");
            $finish;
        end
        while ($fscanf(file, "%d %d\n", index, count) == 2) begin
            if (index >= 0 && index < CHAINS)
                expected[index] = count;
        end
        $fclose(file);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (expected[chain] < 1) begin
                $display("ERROR chain %0d has no expected length", chain);
                $display("SCAN FAIL");
                $finish;
            end
            if (expected[chain] > longest)
                longest = expected[chain];
        end
        if (longest > SHIFTS - 2 * WINDOW) begin
            $display("ERROR %0d shifts are too few for a chain of %0d", SHIFTS, longest);
            $display("SCAN FAIL");
            $finish;
        end
    end

    // ==============================================================
    // Shift
    // ==============================================================

    // Each domain samples scan_out and drives scan_in on its falling
    // edge, so a bit driven at falling edge n leaves a chain of L flops
    // at falling edge n + L.
    integer core_step;
    integer core_chain;
    integer apb_step;

    initial begin
        scan_in   = {CHAINS{1'b0}};
        core_step = 0;
        apb_step  = 0;
    end

    always @(negedge core_clk) begin
        if (core_step < SHIFTS) begin
            for (core_chain = 0; core_chain < CHAINS; core_chain = core_chain + 1) begin
                if (core_chain != APB_CHAIN) begin
                    observed[core_chain][core_step] = scan_out[core_chain];
                    scan_in[core_chain]             = applied[core_chain][core_step];
                end
            end
            core_step = core_step + 1;
        end
    end

    always @(negedge apb_pclk) begin
        if (apb_step < SHIFTS) begin
            observed[APB_CHAIN][apb_step] = scan_out[APB_CHAIN];
            scan_in[APB_CHAIN]            = applied[APB_CHAIN][apb_step];
            apb_step = apb_step + 1;
        end
    end

    // ==============================================================
    // Measure and compare
    // ==============================================================

    // The measured length is the smallest delay at which scan_out
    // repeats scan_in, directly or inverted, over every bit after it.
    // At least WINDOW bits are compared for any accepted length.
    reg [SHIFTS-1:0] window;
    reg [SHIFTS-1:0] aligned;
    integer          delay;
    integer          length;
    integer          inverted;
    integer          unknown;
    integer          failures;

    task measure;
        input  integer chain_index;
        output integer found_length;
        output integer found_inverted;
        begin
            found_length   = -1;
            found_inverted = 0;
            for (delay = 1; delay <= SHIFTS - WINDOW && found_length < 0; delay = delay + 1) begin
                window  = {SHIFTS{1'b1}} << delay;
                aligned = applied[chain_index] << delay;
                if (((observed[chain_index] ^ aligned) & window) === {SHIFTS{1'b0}}) begin
                    found_length   = delay;
                    found_inverted = 0;
                end else if (((observed[chain_index] ^ ~aligned) & window) === {SHIFTS{1'b0}}) begin
                    found_length   = delay;
                    found_inverted = 1;
                end
            end
        end
    endtask

    initial begin
        wait (core_step == SHIFTS && apb_step == SHIFTS);
        failures = 0;
        $display("chain  clock     flops  measured  scan_out  result");
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            measure(chain, length, inverted);
            unknown = 0;
            for (position = expected[chain]; position < SHIFTS; position = position + 1) begin
                if (observed[chain][position] !== 1'b0 && observed[chain][position] !== 1'b1)
                    unknown = unknown + 1;
            end
            if (length == expected[chain] && inverted == expected[chain] % 2) begin
                $display("%5d  %-8s  %5d  %8d  %-8s  PASS", chain,
                         chain == APB_CHAIN ? "apb_pclk" : "core_clk", expected[chain],
                         length, inverted ? "inverted" : "direct");
            end else begin
                failures = failures + 1;
                if (length < 0)
                    $display("%5d  %-8s  %5d  %8s  %-8s  FAIL (no delay up to %0d repeats scan_in, %0d unknown bits)",
                             chain, chain == APB_CHAIN ? "apb_pclk" : "core_clk", expected[chain],
                             "none", "--", SHIFTS - WINDOW, unknown);
                else
                    $display("%5d  %-8s  %5d  %8d  %-8s  FAIL (expected %0d flops, %0s)", chain,
                             chain == APB_CHAIN ? "apb_pclk" : "core_clk", expected[chain],
                             length, inverted ? "inverted" : "direct", expected[chain],
                             expected[chain] % 2 ? "inverted" : "direct");
            end
        end
        $display("%0d shifts a chain", SHIFTS);
        $display("scan: %0d passed, %0d failed", CHAINS - failures, failures);
        if (failures == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL");
        $finish;
    end

    // Watchdog
    initial begin
        #((SHIFTS + 16) * PERIOD * 2);
        $display("ERROR the shift did not finish");
        $display("SCAN FAIL");
        $finish;
    end

endmodule
