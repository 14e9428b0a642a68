// Patch netlist against the flag's description, in functional mode from equal flag states.
module full_scale_equiv (
    input wire        clk,
    input wire [31:0] dac_data,
    input wire        pending,
    input wire [9:0]  req_addr,
    input wire [31:0] req_wdata,
    input wire [3:0]  req_wstrb,
    input wire        is_status,
    input wire [31:0] local_rdata,
    input wire        scan_in
);

    wire        model_flag;
    wire [31:0] model_read_data;

    full_scale_flag u_model (
        .clk         (clk),
        .dac_data    (dac_data),
        .pending     (pending),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .req_wstrb   (req_wstrb),
        .is_status   (is_status),
        .local_rdata (local_rdata),
        .flag        (model_flag),
        .read_data   (model_read_data)
    );

    // Register taps are QN pins and carry the complement.
    wire [31:0] dac_n = ~dac_data;
    wire        patch_rdata5;

    full_scale_patch u_patch (
        .\dac_data[0]$_SDFF_PP0_/QN  (dac_n[0]),  .\dac_data[1]$_SDFF_PP0_/QN  (dac_n[1]),
        .\dac_data[2]$_SDFF_PP0_/QN  (dac_n[2]),  .\dac_data[3]$_SDFF_PP0_/QN  (dac_n[3]),
        .\dac_data[4]$_SDFF_PP0_/QN  (dac_n[4]),  .\dac_data[5]$_SDFF_PP0_/QN  (dac_n[5]),
        .\dac_data[6]$_SDFF_PP0_/QN  (dac_n[6]),  .\dac_data[7]$_SDFF_PP0_/QN  (dac_n[7]),
        .\dac_data[8]$_SDFF_PP0_/QN  (dac_n[8]),  .\dac_data[9]$_SDFF_PP0_/QN  (dac_n[9]),
        .\dac_data[10]$_SDFF_PP0_/QN (dac_n[10]), .\dac_data[11]$_SDFF_PP0_/QN (dac_n[11]),
        .\dac_data[12]$_SDFF_PP0_/QN (dac_n[12]), .\dac_data[13]$_SDFF_PP0_/QN (dac_n[13]),
        .\dac_data[14]$_SDFF_PP0_/QN (dac_n[14]), .\dac_data[15]$_SDFF_PP0_/QN (dac_n[15]),
        .\dac_data[16]$_SDFF_PP0_/QN (dac_n[16]), .\dac_data[17]$_SDFF_PP0_/QN (dac_n[17]),
        .\dac_data[18]$_SDFF_PP0_/QN (dac_n[18]), .\dac_data[19]$_SDFF_PP0_/QN (dac_n[19]),
        .\dac_data[20]$_SDFF_PP0_/QN (dac_n[20]), .\dac_data[21]$_SDFF_PP0_/QN (dac_n[21]),
        .\dac_data[22]$_SDFF_PP0_/QN (dac_n[22]), .\dac_data[23]$_SDFF_PP0_/QN (dac_n[23]),
        .\dac_data[24]$_SDFF_PP0_/QN (dac_n[24]), .\dac_data[25]$_SDFF_PP0_/QN (dac_n[25]),
        .\dac_data[26]$_SDFF_PP0_/QN (dac_n[26]), .\dac_data[27]$_SDFF_PP0_/QN (dac_n[27]),
        .\dac_data[28]$_SDFF_PP0_/QN (dac_n[28]), .\dac_data[29]$_SDFF_PP0_/QN (dac_n[29]),
        .\dac_data[30]$_SDFF_PP0_/QN (dac_n[30]), .\dac_data[31]$_SDFF_PP0_/QN (dac_n[31]),
        .\u_cmd.pending              (pending),
        .\u_cfg.is_set$_DFFE_PP_/QN  (~req_addr[9]),
        .\req_wdata[4]$_DFFE_PP_/QN  (~req_wdata[4]),
        .\req_wstrb[0]$_DFFE_PP_/QN  (~req_wstrb[0]),
        .\u_cfg.is_status            (is_status),
        .\u_cfg.local_rdata[5]       (local_rdata[5]),
        .core_clk                    (clk),
        .scan_en                     (1'b0),
        .scan_in                     (scan_in),
        .status_rdata5               (patch_rdata5)
    );

    // The patch has no flag port: the proof script ties this to the flattened u_patch.flag.
    wire patch_flag;

    // EQUAL START
    reg first = 1'b1;
    always @(posedge clk) first <= 1'b0;
    always @(*) if (first) assume (patch_flag == model_flag);

    // CHECKS
    always @(*) begin
        assert (patch_flag == model_flag);
        assert (patch_rdata5 == model_read_data[5]);
    end

endmodule
