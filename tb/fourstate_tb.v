`timescale 1ns/1ps

module fourstate_tb;

    reg core_clk = 1'b0;
    reg cfg_clk = 1'b0;
    reg mon_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg cfg_rst_n = 1'b0;
    reg mon_rst_n = 1'b0;

    wire [7:0] scan_out;
    wire [31:0] dac_data;
    wire dac_valid;
    wire [31:0] chain_out_data;
    wire chain_out_valid;
    wire s_axi_awready;
    wire s_axi_wready;
    wire [1:0] s_axi_bresp;
    wire s_axi_bvalid;
    wire s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;
    wire s_axi_rvalid;

    integer cycle = 0;
    integer unknown = 0;

    // CLOCKS
    always #0.457 core_clk = ~core_clk;

    always @(posedge core_clk) begin
        cfg_clk <= 1'b1;
        if (cfg_clk) cfg_clk <= 1'b0;
    end

    initial begin
        #2.1;
        forever #3.2 mon_clk = ~mon_clk;
    end

    amxeq_slice dut (
        .core_clk        (core_clk),
        .cfg_clk         (cfg_clk),
        .mon_clk         (mon_clk),
        .core_rst_n      (core_rst_n),
        .cfg_rst_n       (cfg_rst_n),
        .mon_rst_n       (mon_rst_n),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (8'h00),
        .scan_out        (scan_out),
        .win_data        (128'h0),
        .win_valid       (1'b0),
        .gtot_data       (32'h0),
        .gtot_valid      (1'b0),
        .dac_data        (dac_data),
        .dac_valid       (dac_valid),
        .chain_in_data   (32'h0),
        .chain_in_valid  (1'b0),
        .chain_out_data  (chain_out_data),
        .chain_out_valid (chain_out_valid),
        .s_axi_awaddr    (12'h0),
        .s_axi_awvalid   (1'b0),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (32'h0),
        .s_axi_wstrb     (4'h0),
        .s_axi_wvalid    (1'b0),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (1'b0),
        .s_axi_araddr    (12'h0),
        .s_axi_arvalid   (1'b0),
        .s_axi_arready   (s_axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (1'b0),
        .mon_data        (26'h0),
        .mon_valid       (1'b0)
    );

    task check;
        input [255:0] name;
        input value;
        begin
            if (value !== 1'b0 && value !== 1'b1) begin
                if (unknown < 40) $display("unknown after reset: %0s is %b at cycle %0d", name, value, cycle);
                unknown = unknown + 1;
            end
        end
    endtask

    task check_all;
        integer i;
        begin
            check("dac_valid", dac_valid);
            check("chain_out_valid", chain_out_valid);
            check("s_axi_awready", s_axi_awready);
            check("s_axi_wready", s_axi_wready);
            check("s_axi_bvalid", s_axi_bvalid);
            check("s_axi_bresp[0]", s_axi_bresp[0]);
            check("s_axi_bresp[1]", s_axi_bresp[1]);
            check("s_axi_arready", s_axi_arready);
            check("s_axi_rvalid", s_axi_rvalid);
            check("s_axi_rresp[0]", s_axi_rresp[0]);
            check("s_axi_rresp[1]", s_axi_rresp[1]);
            for (i = 0; i < 8; i = i + 1) check("scan_out", scan_out[i]);
        end
    endtask

    // RESETS, THEN CHECKS IN AND AFTER RESET
    initial begin
        #60;
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        mon_rst_n = 1'b1;
        #200;
        if (unknown == 0) begin
            $display("FOURSTATE PASS");
        end else begin
            $display("FOURSTATE FAIL: %0d unknown control output samples", unknown);
        end
        $finish;
    end

    always @(posedge core_clk) begin
        cycle = cycle + 1;
        if ($realtime > 40.0) check_all;
    end

endmodule
