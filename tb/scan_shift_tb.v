// Shifts a pseudo-random pattern through every scan chain of the netlist in shift mode.
`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.vh"                // CHAINS, MAX_LENGTH, chain_length()

    localparam PERIOD = 10.0;                // 100 MHz tester clocks
    localparam EXTRA  = 128;                 // bits checked after the first one arrives

    reg        clock;
    reg  [7:0] scan_in;
    wire [7:0] scan_out;

    amxeq_slice dut (
        .core_clk        (clock),
        .cfg_clk         (clock),
        .mon_clk         (clock),
        .core_rst_n      (1'b1),
        .cfg_rst_n       (1'b1),
        .mon_rst_n       (1'b1),
        .scan_en         (1'b1),
        .test_mode       (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .win_data        (128'd0),
        .win_valid       (1'b0),
        .gtot_data       (32'd0),
        .gtot_valid      (1'b0),
        .chain_in_data   (32'd0),
        .chain_in_valid  (1'b0),
        .s_axi_awaddr    (12'd0),
        .s_axi_awvalid   (1'b0),
        .s_axi_wdata     (32'd0),
        .s_axi_wstrb     (4'd0),
        .s_axi_wvalid    (1'b0),
        .s_axi_bready    (1'b0),
        .s_axi_araddr    (12'd0),
        .s_axi_arvalid   (1'b0),
        .s_axi_rready    (1'b0),
        .mon_data        (26'd0),
        .mon_valid       (1'b0)
    );

    // PATTERN HISTORY
    reg     history [0:CHAINS-1][0:MAX_LENGTH+EXTRA];
    integer checked [0:CHAINS-1];
    integer wrong   [0:CHAINS-1];
    integer cycle;
    integer c;
    integer length;
    integer failures;
    reg     expected;

    initial begin
        clock   = 1'b0;
        scan_in = 8'd0;
        for (c = 0; c < CHAINS; c = c + 1) begin
            checked[c] = 0;
            wrong[c]   = 0;
        end

        // Each stage drives QN, so a chain of odd length delivers the pattern inverted.
        for (cycle = 0; cycle < MAX_LENGTH + EXTRA; cycle = cycle + 1) begin
            for (c = 0; c < CHAINS; c = c + 1) begin
                length = chain_length(c);
                if (cycle >= length && cycle < length + EXTRA) begin
                    expected = history[c][cycle - length] ^ length[0];
                    checked[c] = checked[c] + 1;
                    if (scan_out[c] !== expected) begin
                        wrong[c] = wrong[c] + 1;
                    end
                end
                history[c][cycle] = $random;
                scan_in[c] = history[c][cycle];
            end
            #(PERIOD / 2) clock = 1'b1;
            #(PERIOD / 2) clock = 1'b0;
        end

        failures = 0;
        for (c = 0; c < CHAINS; c = c + 1) begin
            $display("chain %0d: %0d stages, %0d bits checked, %0d wrong", c, chain_length(c), checked[c], wrong[c]);
            if (wrong[c] != 0 || checked[c] != EXTRA) begin
                failures = failures + 1;
            end
        end
        if (failures == 0) begin
            $display("PASS scan shift through %0d chains", CHAINS);
        end else begin
            $display("FAIL scan shift: %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end

endmodule
