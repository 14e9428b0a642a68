// One slice of the AMUX-DAC recombination corrector.
module amxeq_slice #(
    parameter TAPS = 6
) (
    // CLOCKS AND RESETS
    input  wire         core_clk,
    input  wire         cfg_clk,
    input  wire         mon_clk,
    input  wire         core_rst_n,
    input  wire         cfg_rst_n,
    input  wire         mon_rst_n,

    // TEST
    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,            // used once the chains are stitched
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out,

    // WINDOW, NORTH
    input  wire [127:0] win_data,
    input  wire         win_valid,

    // LANE GRADIENT TOTAL, NORTH
    input  wire [31:0]  gtot_data,
    input  wire         gtot_valid,

    // DAC SAMPLES, SOUTH
    output wire [31:0]  dac_data,
    output wire         dac_valid,

    // GRADIENT CHAIN, WEST IN AND EAST OUT
    input  wire [31:0]  chain_in_data,
    input  wire         chain_in_valid,
    output wire [31:0]  chain_out_data,
    output wire         chain_out_valid,

    // AXI4-LITE SLAVE, WEST
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  s_axi_awaddr,       // bits [1:0] are ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  s_axi_araddr,       // bits [1:0] are ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    // MONITOR STREAM, WEST
    input  wire [25:0]  mon_data,
    input  wire         mon_valid
);

    localparam NCOEF = 4 * TAPS;

    // RESET SYNCHRONIZERS
    wire core_rst;
    wire cfg_rst;
    wire mon_rst;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .rst       (core_rst)
    );

    reset_sync u_cfg_reset (
        .clk       (cfg_clk),
        .rst_n     (cfg_rst_n),
        .test_mode (test_mode),
        .rst       (cfg_rst)
    );

    reset_sync u_mon_reset (
        .clk       (mon_clk),
        .rst_n     (mon_rst_n),
        .test_mode (test_mode),
        .rst       (mon_rst)
    );

    // Chains are stitched after synthesis.
    assign scan_out = 8'h00;

    // CONFIGURATION
    wire [15:0]          capture_start;
    wire [15:0]          accum_start;
    wire [15:0]          load_count;
    wire [5:0]           load_set;
    wire [5:0]           store_set;
    wire [4:0]           step;
    wire                 req;
    wire                 req_write;
    wire [9:0]           req_addr;
    wire [31:0]          req_wdata;
    wire [3:0]           req_wstrb;
    wire                 ack;
    wire [31:0]          set_rdata;
    wire [2:0]           phase;
    wire                 load_pending;
    wire                 early_chain;
    wire                 overflow_flag;
    wire [15:0]          window_count;
    wire [13:0]          loopback_count;
    wire [15:0]          drop_count;
    wire [15:0]          block_cycles;
    wire [64*TAPS-1:0]   working;
    wire                 complete = (loopback_count == 14'd8192);

    cfg_regs #(
        .TAPS (TAPS)
    ) u_cfg (
        .clk            (cfg_clk),
        .rst            (cfg_rst),
        .core_rst       (core_rst),
        .scan_en        (scan_en),
        .s_axi_awaddr   (s_axi_awaddr[11:2]),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr[11:2]),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .capture_start  (capture_start),
        .accum_start    (accum_start),
        .load_count     (load_count),
        .load_set       (load_set),
        .store_set      (store_set),
        .step           (step),
        .req            (req),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .req_wstrb      (req_wstrb),
        .ack            (ack),
        .rsp_data       (set_rdata),
        .phase          (phase),
        .load_pending   (load_pending),
        .complete       (complete),
        .early_chain    (early_chain),
        .overflow       (overflow_flag),
        .window_count   (window_count),
        .loopback_count (loopback_count),
        .drop_count     (drop_count),
        .block_cycles   (block_cycles),
        .working        (working)
    );

    // CORE END OF THE REQUESTS
    wire        cmd_start;
    wire        cmd_abort;
    wire        set_read;
    wire        set_write;
    wire        load_req;
    wire        store_req;
    wire [5:0]  set_index;
    wire [2:0]  set_word;
    wire [31:0] set_wdata;
    wire [3:0]  set_wstrb;
    wire        op_done;

    core_cmd u_cmd (
        .clk       (core_clk),
        .rst       (core_rst),
        .cfg_rst   (cfg_rst),
        .req       (req),
        .req_write (req_write),
        .req_addr  (req_addr),
        .req_wdata (req_wdata),
        .req_wstrb (req_wstrb),
        .ack       (ack),
        .cmd_start (cmd_start),
        .cmd_abort (cmd_abort),
        .set_read  (set_read),
        .set_write (set_write),
        .load_req  (load_req),
        .store_req (store_req),
        .set_index (set_index),
        .set_word  (set_word),
        .set_wdata (set_wdata),
        .set_wstrb (set_wstrb),
        .op_done   (op_done)
    );

    // WINDOW STAGE
    wire [127:0] window;
    wire         window_valid;
    wire [15:0]  window_num;

    win_stage u_win (
        .clk          (core_clk),
        .rst          (core_rst),
        .win_data     (win_data),
        .win_valid    (win_valid),
        .window       (window),
        .window_valid (window_valid),
        .window_num   (window_num),
        .window_count (window_count)
    );

    // COEFFICIENTS
    wire [40*TAPS-1:0] active;

    coef_store #(
        .TAPS (TAPS)
    ) u_coef (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .set_read     (set_read),
        .set_write    (set_write),
        .set_index    (set_index),
        .set_word     (set_word),
        .set_wdata    (set_wdata),
        .set_wstrb    (set_wstrb),
        .load_req     (load_req),
        .store_req    (store_req),
        .load_set     (load_set),
        .store_set    (store_set),
        .load_count   (load_count),
        .op_done      (op_done),
        .set_rdata    (set_rdata),
        .win_valid    (win_valid),
        .window_count (window_count),
        .gtot_data    (gtot_data),
        .gtot_valid   (gtot_valid),
        .step         (step),
        .working      (working),
        .active       (active),
        .load_pending (load_pending)
    );

    // FIR
    mimo_fir #(
        .TAPS (TAPS)
    ) u_fir (
        .clk          (core_clk),
        .rst          (core_rst),
        .window       (window[127:104-16*TAPS]),
        .window_valid (window_valid),
        .coef         (active),
        .dac_data     (dac_data),
        .dac_valid    (dac_valid)
    );

    // BLOCK CONTROL
    wire        lms_start;
    wire        lms_done;
    wire        cap_we;
    wire [10:0] cap_row;
    wire [15:0] capture_base;

    block_ctrl u_block (
        .clk           (core_clk),
        .rst           (core_rst),
        .cmd_start     (cmd_start),
        .cmd_abort     (cmd_abort),
        .capture_start (capture_start),
        .accum_start   (accum_start),
        .window_valid  (window_valid),
        .window_num    (window_num),
        .lms_done      (lms_done),
        .lms_start     (lms_start),
        .cap_we        (cap_we),
        .cap_row       (cap_row),
        .phase         (phase),
        .capture_base  (capture_base),
        .block_cycles  (block_cycles)
    );

    // CAPTURE BANKS
    wire          lms_rd_en;
    wire [10:0]   lms_rd_row;
    wire [1023:0] cap_rdata;

    capture u_capture (
        .clk        (core_clk),
        .rst        (core_rst),
        .scan_en    (scan_en),
        .cap_we     (cap_we),
        .cap_row    (cap_row),
        .window     (window),
        .lms_rd_en  (lms_rd_en),
        .lms_rd_row (lms_rd_row),
        .bank_rdata (cap_rdata)
    );

    // MONITOR RECEIVER
    wire [207:0] fifo_words;
    wire [3:0]   wr_ptr_gray;
    wire [3:0]   rd_ptr_gray;
    wire         mon_overflow;

    mon_rx u_mon (
        .mon_clk     (mon_clk),
        .mon_rst     (mon_rst),
        .core_rst    (core_rst),
        .mon_data    (mon_data),
        .mon_valid   (mon_valid),
        .fifo_words  (fifo_words),
        .wr_ptr_gray (wr_ptr_gray),
        .rd_ptr_gray (rd_ptr_gray),
        .overflow    (mon_overflow)
    );

    // LOOPBACK BANKS
    wire [255:0] lb_rdata;

    loopback u_loopback (
        .clk            (core_clk),
        .rst            (core_rst),
        .mon_rst        (mon_rst),
        .scan_en        (scan_en),
        .fifo_words     (fifo_words),
        .wr_ptr_gray    (wr_ptr_gray),
        .rd_ptr_gray    (rd_ptr_gray),
        .phase          (phase),
        .capture_base   (capture_base),
        .clear_counts   (cmd_start),
        .cap_we         (cap_we),
        .cap_row        (cap_row),
        .lms_rd_en      (lms_rd_en),
        .lms_rd_row     (lms_rd_row),
        .bank_rdata     (lb_rdata),
        .loopback_count (loopback_count),
        .drop_count     (drop_count),
        .mon_overflow   (mon_overflow),
        .overflow_flag  (overflow_flag)
    );

    // LMS ENGINE
    wire [28*NCOEF-1:0] gradients;

    lms_engine #(
        .TAPS (TAPS)
    ) u_lms (
        .clk        (core_clk),
        .rst        (core_rst),
        .scan_en    (scan_en),
        .lms_start  (lms_start),
        .lms_rd_en  (lms_rd_en),
        .lms_rd_row (lms_rd_row),
        .cap_rdata  (cap_rdata),
        .lb_rdata   (lb_rdata),
        .lms_done   (lms_done),
        .gradients  (gradients)
    );

    // GRADIENT CHAIN
    grad_chain #(
        .TAPS (TAPS)
    ) u_chain (
        .clk             (core_clk),
        .rst             (core_rst),
        .chain_in_data   (chain_in_data),
        .chain_in_valid  (chain_in_valid),
        .chain_out_data  (chain_out_data),
        .chain_out_valid (chain_out_valid),
        .gradients       (gradients),
        .phase           (phase),
        .clear_early     (cmd_start),
        .early_chain     (early_chain)
    );

endmodule
