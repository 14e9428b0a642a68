// Deliberate test bug: byte 3's ones detect takes bit 7 without its inverter, so the proof in eco/full_scale must fail.
// STATUS full-scale flag of release 1.5 as a metal-only patch on release 1.4's spare cells.
module full_scale_patch (
    \dac_data[0]$_SDFF_PP0_/QN ,
    \dac_data[1]$_SDFF_PP0_/QN ,
    \dac_data[2]$_SDFF_PP0_/QN ,
    \dac_data[3]$_SDFF_PP0_/QN ,
    \dac_data[4]$_SDFF_PP0_/QN ,
    \dac_data[5]$_SDFF_PP0_/QN ,
    \dac_data[6]$_SDFF_PP0_/QN ,
    \dac_data[7]$_SDFF_PP0_/QN ,
    \dac_data[8]$_SDFF_PP0_/QN ,
    \dac_data[9]$_SDFF_PP0_/QN ,
    \dac_data[10]$_SDFF_PP0_/QN ,
    \dac_data[11]$_SDFF_PP0_/QN ,
    \dac_data[12]$_SDFF_PP0_/QN ,
    \dac_data[13]$_SDFF_PP0_/QN ,
    \dac_data[14]$_SDFF_PP0_/QN ,
    \dac_data[15]$_SDFF_PP0_/QN ,
    \dac_data[16]$_SDFF_PP0_/QN ,
    \dac_data[17]$_SDFF_PP0_/QN ,
    \dac_data[18]$_SDFF_PP0_/QN ,
    \dac_data[19]$_SDFF_PP0_/QN ,
    \dac_data[20]$_SDFF_PP0_/QN ,
    \dac_data[21]$_SDFF_PP0_/QN ,
    \dac_data[22]$_SDFF_PP0_/QN ,
    \dac_data[23]$_SDFF_PP0_/QN ,
    \dac_data[24]$_SDFF_PP0_/QN ,
    \dac_data[25]$_SDFF_PP0_/QN ,
    \dac_data[26]$_SDFF_PP0_/QN ,
    \dac_data[27]$_SDFF_PP0_/QN ,
    \dac_data[28]$_SDFF_PP0_/QN ,
    \dac_data[29]$_SDFF_PP0_/QN ,
    \dac_data[30]$_SDFF_PP0_/QN ,
    \dac_data[31]$_SDFF_PP0_/QN ,
    \u_cmd.pending ,
    \u_cfg.is_set$_DFFE_PP_/QN ,
    \req_wdata[4]$_DFFE_PP_/QN ,
    \req_wstrb[0]$_DFFE_PP_/QN ,
    \u_cfg.is_status ,
    \u_cfg.local_rdata[5] ,
    core_clk,
    scan_en,
    scan_in,
    status_rdata5
);

    // TAPS
    // Every register of the slice is a scan flop with QN only, so register taps are inverted.
    input  \dac_data[0]$_SDFF_PP0_/QN ;
    input  \dac_data[1]$_SDFF_PP0_/QN ;
    input  \dac_data[2]$_SDFF_PP0_/QN ;
    input  \dac_data[3]$_SDFF_PP0_/QN ;
    input  \dac_data[4]$_SDFF_PP0_/QN ;
    input  \dac_data[5]$_SDFF_PP0_/QN ;
    input  \dac_data[6]$_SDFF_PP0_/QN ;
    input  \dac_data[7]$_SDFF_PP0_/QN ;
    input  \dac_data[8]$_SDFF_PP0_/QN ;
    input  \dac_data[9]$_SDFF_PP0_/QN ;
    input  \dac_data[10]$_SDFF_PP0_/QN ;
    input  \dac_data[11]$_SDFF_PP0_/QN ;
    input  \dac_data[12]$_SDFF_PP0_/QN ;
    input  \dac_data[13]$_SDFF_PP0_/QN ;
    input  \dac_data[14]$_SDFF_PP0_/QN ;
    input  \dac_data[15]$_SDFF_PP0_/QN ;
    input  \dac_data[16]$_SDFF_PP0_/QN ;
    input  \dac_data[17]$_SDFF_PP0_/QN ;
    input  \dac_data[18]$_SDFF_PP0_/QN ;
    input  \dac_data[19]$_SDFF_PP0_/QN ;
    input  \dac_data[20]$_SDFF_PP0_/QN ;
    input  \dac_data[21]$_SDFF_PP0_/QN ;
    input  \dac_data[22]$_SDFF_PP0_/QN ;
    input  \dac_data[23]$_SDFF_PP0_/QN ;
    input  \dac_data[24]$_SDFF_PP0_/QN ;
    input  \dac_data[25]$_SDFF_PP0_/QN ;
    input  \dac_data[26]$_SDFF_PP0_/QN ;
    input  \dac_data[27]$_SDFF_PP0_/QN ;
    input  \dac_data[28]$_SDFF_PP0_/QN ;
    input  \dac_data[29]$_SDFF_PP0_/QN ;
    input  \dac_data[30]$_SDFF_PP0_/QN ;
    input  \dac_data[31]$_SDFF_PP0_/QN ;
    input  \u_cmd.pending ;                // core_clk: a request is taken this cycle
    input  \u_cfg.is_set$_DFFE_PP_/QN ;    // ~req_addr[9]
    input  \req_wdata[4]$_DFFE_PP_/QN ;    // ~req_wdata[4]
    input  \req_wstrb[0]$_DFFE_PP_/QN ;    // ~req_wstrb[0]
    input  \u_cfg.is_status ;              // STATUS address decode
    input  \u_cfg.local_rdata[5] ;

    // FLAG REGISTER PINS
    // The spare flop keeps the clock, scan enable and scan input that the base gives it.
    input  core_clk;
    input  scan_en;
    input  scan_in;

    // READ DATA
    (* cut = "u_cfg.local_rdata[5]" *)
    output status_rdata5;                 // takes over every load of local_rdata[5]

    wire [31:0] dac_n;
    assign dac_n[0] = \dac_data[0]$_SDFF_PP0_/QN ;
    assign dac_n[1] = \dac_data[1]$_SDFF_PP0_/QN ;
    assign dac_n[2] = \dac_data[2]$_SDFF_PP0_/QN ;
    assign dac_n[3] = \dac_data[3]$_SDFF_PP0_/QN ;
    assign dac_n[4] = \dac_data[4]$_SDFF_PP0_/QN ;
    assign dac_n[5] = \dac_data[5]$_SDFF_PP0_/QN ;
    assign dac_n[6] = \dac_data[6]$_SDFF_PP0_/QN ;
    assign dac_n[7] = \dac_data[7]$_SDFF_PP0_/QN ;
    assign dac_n[8] = \dac_data[8]$_SDFF_PP0_/QN ;
    assign dac_n[9] = \dac_data[9]$_SDFF_PP0_/QN ;
    assign dac_n[10] = \dac_data[10]$_SDFF_PP0_/QN ;
    assign dac_n[11] = \dac_data[11]$_SDFF_PP0_/QN ;
    assign dac_n[12] = \dac_data[12]$_SDFF_PP0_/QN ;
    assign dac_n[13] = \dac_data[13]$_SDFF_PP0_/QN ;
    assign dac_n[14] = \dac_data[14]$_SDFF_PP0_/QN ;
    assign dac_n[15] = \dac_data[15]$_SDFF_PP0_/QN ;
    assign dac_n[16] = \dac_data[16]$_SDFF_PP0_/QN ;
    assign dac_n[17] = \dac_data[17]$_SDFF_PP0_/QN ;
    assign dac_n[18] = \dac_data[18]$_SDFF_PP0_/QN ;
    assign dac_n[19] = \dac_data[19]$_SDFF_PP0_/QN ;
    assign dac_n[20] = \dac_data[20]$_SDFF_PP0_/QN ;
    assign dac_n[21] = \dac_data[21]$_SDFF_PP0_/QN ;
    assign dac_n[22] = \dac_data[22]$_SDFF_PP0_/QN ;
    assign dac_n[23] = \dac_data[23]$_SDFF_PP0_/QN ;
    assign dac_n[24] = \dac_data[24]$_SDFF_PP0_/QN ;
    assign dac_n[25] = \dac_data[25]$_SDFF_PP0_/QN ;
    assign dac_n[26] = \dac_data[26]$_SDFF_PP0_/QN ;
    assign dac_n[27] = \dac_data[27]$_SDFF_PP0_/QN ;
    assign dac_n[28] = \dac_data[28]$_SDFF_PP0_/QN ;
    assign dac_n[29] = \dac_data[29]$_SDFF_PP0_/QN ;
    assign dac_n[30] = \dac_data[30]$_SDFF_PP0_/QN ;
    assign dac_n[31] = \dac_data[31]$_SDFF_PP0_/QN ;

    // FULL-SCALE DETECT
    // A byte is at full scale when it is 0x7F or 0x80, and that pair is the same on the inverted taps:
    // bits 6 to 0 all ones with bit 7 clear, or all zeros with bit 7 set.

    // byte 0
    wire    b0_sign_n, b0_ones01_n, b0_ones23_n, b0_ones45_n, b0_ones67_n, b0_ones_lo, b0_ones_hi;
    wire    b0_zeros01, b0_zeros23, b0_zeros45, b0_zeros67, b0_zeros_lo_n, b0_zeros_hi_n, b0_zeros;
    INVx1   g_b0_sign      (.A(dac_n[7]), .Y(b0_sign_n));
    NAND2x1 g_b0_ones01    (.A(dac_n[0]), .B(dac_n[1]), .Y(b0_ones01_n));
    NAND2x1 g_b0_ones23    (.A(dac_n[2]), .B(dac_n[3]), .Y(b0_ones23_n));
    NAND2x1 g_b0_ones45    (.A(dac_n[4]), .B(dac_n[5]), .Y(b0_ones45_n));
    NAND2x1 g_b0_ones67    (.A(dac_n[6]), .B(b0_sign_n), .Y(b0_ones67_n));
    NOR2x1  g_b0_ones_lo   (.A(b0_ones01_n), .B(b0_ones23_n), .Y(b0_ones_lo));
    NOR2x1  g_b0_ones_hi   (.A(b0_ones45_n), .B(b0_ones67_n), .Y(b0_ones_hi));
    NOR2x1  g_b0_zeros01   (.A(dac_n[0]), .B(dac_n[1]), .Y(b0_zeros01));
    NOR2x1  g_b0_zeros23   (.A(dac_n[2]), .B(dac_n[3]), .Y(b0_zeros23));
    NOR2x1  g_b0_zeros45   (.A(dac_n[4]), .B(dac_n[5]), .Y(b0_zeros45));
    NOR2x1  g_b0_zeros67   (.A(dac_n[6]), .B(b0_sign_n), .Y(b0_zeros67));
    NAND2x1 g_b0_zeros_lo  (.A(b0_zeros01), .B(b0_zeros23), .Y(b0_zeros_lo_n));
    NAND2x1 g_b0_zeros_hi  (.A(b0_zeros45), .B(b0_zeros67), .Y(b0_zeros_hi_n));
    NOR2x1  g_b0_zeros     (.A(b0_zeros_lo_n), .B(b0_zeros_hi_n), .Y(b0_zeros));

    // byte 1
    wire    b1_sign_n, b1_ones01_n, b1_ones23_n, b1_ones45_n, b1_ones67_n, b1_ones_lo, b1_ones_hi;
    wire    b1_zeros01, b1_zeros23, b1_zeros45, b1_zeros67, b1_zeros_lo_n, b1_zeros_hi_n, b1_zeros;
    INVx1   g_b1_sign      (.A(dac_n[15]), .Y(b1_sign_n));
    NAND2x1 g_b1_ones01    (.A(dac_n[8]), .B(dac_n[9]), .Y(b1_ones01_n));
    NAND2x1 g_b1_ones23    (.A(dac_n[10]), .B(dac_n[11]), .Y(b1_ones23_n));
    NAND2x1 g_b1_ones45    (.A(dac_n[12]), .B(dac_n[13]), .Y(b1_ones45_n));
    NAND2x1 g_b1_ones67    (.A(dac_n[14]), .B(b1_sign_n), .Y(b1_ones67_n));
    NOR2x1  g_b1_ones_lo   (.A(b1_ones01_n), .B(b1_ones23_n), .Y(b1_ones_lo));
    NOR2x1  g_b1_ones_hi   (.A(b1_ones45_n), .B(b1_ones67_n), .Y(b1_ones_hi));
    NOR2x1  g_b1_zeros01   (.A(dac_n[8]), .B(dac_n[9]), .Y(b1_zeros01));
    NOR2x1  g_b1_zeros23   (.A(dac_n[10]), .B(dac_n[11]), .Y(b1_zeros23));
    NOR2x1  g_b1_zeros45   (.A(dac_n[12]), .B(dac_n[13]), .Y(b1_zeros45));
    NOR2x1  g_b1_zeros67   (.A(dac_n[14]), .B(b1_sign_n), .Y(b1_zeros67));
    NAND2x1 g_b1_zeros_lo  (.A(b1_zeros01), .B(b1_zeros23), .Y(b1_zeros_lo_n));
    NAND2x1 g_b1_zeros_hi  (.A(b1_zeros45), .B(b1_zeros67), .Y(b1_zeros_hi_n));
    NOR2x1  g_b1_zeros     (.A(b1_zeros_lo_n), .B(b1_zeros_hi_n), .Y(b1_zeros));

    // byte 2
    wire    b2_sign_n, b2_ones01_n, b2_ones23_n, b2_ones45_n, b2_ones67_n, b2_ones_lo, b2_ones_hi;
    wire    b2_zeros01, b2_zeros23, b2_zeros45, b2_zeros67, b2_zeros_lo_n, b2_zeros_hi_n, b2_zeros;
    INVx1   g_b2_sign      (.A(dac_n[23]), .Y(b2_sign_n));
    NAND2x1 g_b2_ones01    (.A(dac_n[16]), .B(dac_n[17]), .Y(b2_ones01_n));
    NAND2x1 g_b2_ones23    (.A(dac_n[18]), .B(dac_n[19]), .Y(b2_ones23_n));
    NAND2x1 g_b2_ones45    (.A(dac_n[20]), .B(dac_n[21]), .Y(b2_ones45_n));
    NAND2x1 g_b2_ones67    (.A(dac_n[22]), .B(b2_sign_n), .Y(b2_ones67_n));
    NOR2x1  g_b2_ones_lo   (.A(b2_ones01_n), .B(b2_ones23_n), .Y(b2_ones_lo));
    NOR2x1  g_b2_ones_hi   (.A(b2_ones45_n), .B(b2_ones67_n), .Y(b2_ones_hi));
    NOR2x1  g_b2_zeros01   (.A(dac_n[16]), .B(dac_n[17]), .Y(b2_zeros01));
    NOR2x1  g_b2_zeros23   (.A(dac_n[18]), .B(dac_n[19]), .Y(b2_zeros23));
    NOR2x1  g_b2_zeros45   (.A(dac_n[20]), .B(dac_n[21]), .Y(b2_zeros45));
    NOR2x1  g_b2_zeros67   (.A(dac_n[22]), .B(b2_sign_n), .Y(b2_zeros67));
    NAND2x1 g_b2_zeros_lo  (.A(b2_zeros01), .B(b2_zeros23), .Y(b2_zeros_lo_n));
    NAND2x1 g_b2_zeros_hi  (.A(b2_zeros45), .B(b2_zeros67), .Y(b2_zeros_hi_n));
    NOR2x1  g_b2_zeros     (.A(b2_zeros_lo_n), .B(b2_zeros_hi_n), .Y(b2_zeros));

    // byte 3
    wire    b3_sign_n, b3_ones01_n, b3_ones23_n, b3_ones45_n, b3_ones67_n, b3_ones_lo, b3_ones_hi;
    wire    b3_zeros01, b3_zeros23, b3_zeros45, b3_zeros67, b3_zeros_lo_n, b3_zeros_hi_n, b3_zeros;
    INVx1   g_b3_sign      (.A(dac_n[31]), .Y(b3_sign_n));
    NAND2x1 g_b3_ones01    (.A(dac_n[24]), .B(dac_n[25]), .Y(b3_ones01_n));
    NAND2x1 g_b3_ones23    (.A(dac_n[26]), .B(dac_n[27]), .Y(b3_ones23_n));
    NAND2x1 g_b3_ones45    (.A(dac_n[28]), .B(dac_n[29]), .Y(b3_ones45_n));
    NAND2x1 g_b3_ones67    (.A(dac_n[30]), .B(dac_n[31]), .Y(b3_ones67_n));
    NOR2x1  g_b3_ones_lo   (.A(b3_ones01_n), .B(b3_ones23_n), .Y(b3_ones_lo));
    NOR2x1  g_b3_ones_hi   (.A(b3_ones45_n), .B(b3_ones67_n), .Y(b3_ones_hi));
    NOR2x1  g_b3_zeros01   (.A(dac_n[24]), .B(dac_n[25]), .Y(b3_zeros01));
    NOR2x1  g_b3_zeros23   (.A(dac_n[26]), .B(dac_n[27]), .Y(b3_zeros23));
    NOR2x1  g_b3_zeros45   (.A(dac_n[28]), .B(dac_n[29]), .Y(b3_zeros45));
    NOR2x1  g_b3_zeros67   (.A(dac_n[30]), .B(b3_sign_n), .Y(b3_zeros67));
    NAND2x1 g_b3_zeros_lo  (.A(b3_zeros01), .B(b3_zeros23), .Y(b3_zeros_lo_n));
    NAND2x1 g_b3_zeros_hi  (.A(b3_zeros45), .B(b3_zeros67), .Y(b3_zeros_hi_n));
    NOR2x1  g_b3_zeros     (.A(b3_zeros_lo_n), .B(b3_zeros_hi_n), .Y(b3_zeros));

    // ANY BYTE
    wire    ones_01, ones_23, no_ones, no_zeros_01, no_zeros_23;
    AO22x1  g_ones_01      (.A1(b0_ones_lo), .A2(b0_ones_hi), .B1(b1_ones_lo), .B2(b1_ones_hi), .Y(ones_01));
    AO22x1  g_ones_23      (.A1(b2_ones_lo), .A2(b2_ones_hi), .B1(b3_ones_lo), .B2(b3_ones_hi), .Y(ones_23));
    NOR2x1  g_no_ones      (.A(ones_01), .B(ones_23), .Y(no_ones));
    NOR2x1  g_no_zeros_01  (.A(b0_zeros), .B(b1_zeros), .Y(no_zeros_01));
    NOR2x1  g_no_zeros_23  (.A(b2_zeros), .B(b3_zeros), .Y(no_zeros_23));

    // CLEAR
    // pending without req_addr[9] is an accepted CONTROL write. The AO22 with both B inputs left on
    // the cluster's low tie serves as an AND2.
    wire    control_write, clear_bits, clear_n, keep_n;
    AO22x1  g_control_write (.A1(\u_cmd.pending ), .A2(\u_cfg.is_set$_DFFE_PP_/QN ), .B1(1'b0), .B2(1'b0), .Y(control_write));
    NOR2x1  g_clear_bits   (.A(\req_wdata[4]$_DFFE_PP_/QN ), .B(\req_wstrb[0]$_DFFE_PP_/QN ), .Y(clear_bits));
    NAND2x1 g_clear        (.A(control_write), .B(clear_bits), .Y(clear_n));
    NAND2x1 g_keep         (.A(flag), .B(clear_n), .Y(keep_n));

    // FLAG REGISTER
    // The register stores the complement of the flag, so QN is the flag. A full-scale byte sets it
    // even in the cycle of a clear.
    wire    next_lo, next_hi, flag_next_n, flag;
    NAND2x1 g_next_lo      (.A(no_ones), .B(no_zeros_01), .Y(next_lo));
    NAND2x1 g_next_hi      (.A(no_zeros_23), .B(keep_n), .Y(next_hi));
    NOR2x1  g_next_n       (.A(next_lo), .B(next_hi), .Y(flag_next_n));
    SDFHx1  flag_reg       (.CLK(core_clk), .SE(scan_en), .SI(scan_in), .D(flag_next_n), .QN(flag));

    // STATUS BIT 5
    AO22x1  g_status_bit   (.A1(\u_cfg.is_status ), .A2(flag), .B1(\u_cfg.local_rdata[5] ), .B2(1'b1), .Y(status_rdata5));

endmodule
