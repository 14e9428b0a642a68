// Release 1.3's cfg_regs and core_cmd beside the copies with the kept tap nets, on the same inputs.
// Each pair starts from a common state and must then drive the same ports in every step. The
// two pairs share no signal, so any inputs, resets and scan_en included, reach each pair.
module spare_taps (
    // cfg_regs
    input  wire         cfg_rst,
    input  wire         core_rst,
    input  wire         scan_en,
    input  wire [11:2]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    input  wire         s_axi_bready,
    input  wire [11:2]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    input  wire         s_axi_rready,
    input  wire         ack,
    input  wire [31:0]  rsp_data,
    input  wire [2:0]   phase,
    input  wire         load_pending,
    input  wire         complete,
    input  wire         early_chain,
    input  wire         overflow,
    input  wire [15:0]  window_count,
    input  wire [13:0]  loopback_count,
    input  wire [15:0]  drop_count,
    input  wire [15:0]  block_cycles,
    input  wire [383:0] working,

    // core_cmd
    input  wire         cmd_rst,
    input  wire         cmd_cfg_rst,
    input  wire         req,
    input  wire         req_write,
    input  wire [9:0]   req_addr,
    input  wire [31:0]  req_wdata,
    input  wire [3:0]   req_wstrb,
    input  wire         op_done
);

    // One clock edge every second step; the clock starts low, so the register file's clock gate
    // takes its enable from the common state in the first step.
    reg tick = 1'b0;

    always @($global_clock) begin
        tick <= ~tick;
    end

    wire clk = tick;

    // CFG_REGS
    wire        old_awready, old_wready, old_bvalid, old_arready, old_rvalid;
    wire [1:0]  old_bresp, old_rresp;
    wire [31:0] old_rdata;
    wire [15:0] old_capture_start, old_accum_start, old_load_count;
    wire [5:0]  old_load_set, old_store_set;
    wire [4:0]  old_step;
    wire        old_req, old_req_write;
    wire [9:0]  old_req_addr;
    wire [31:0] old_req_wdata;
    wire [3:0]  old_req_wstrb;
    wire [2:0]  old_state;
    wire [156:0] old_cfg = {old_awready, old_wready, old_bvalid, old_arready, old_rvalid, old_bresp,
        old_rresp, old_rdata, old_capture_start, old_accum_start, old_load_count, old_load_set,
        old_store_set, old_step, old_req, old_req_write, old_req_addr, old_req_wdata, old_req_wstrb,
        old_state};

    wire        new_awready, new_wready, new_bvalid, new_arready, new_rvalid;
    wire [1:0]  new_bresp, new_rresp;
    wire [31:0] new_rdata;
    wire [15:0] new_capture_start, new_accum_start, new_load_count;
    wire [5:0]  new_load_set, new_store_set;
    wire [4:0]  new_step;
    wire        new_req, new_req_write;
    wire [9:0]  new_req_addr;
    wire [31:0] new_req_wdata;
    wire [3:0]  new_req_wstrb;
    wire [2:0]  new_state;
    wire [156:0] new_cfg = {new_awready, new_wready, new_bvalid, new_arready, new_rvalid, new_bresp,
        new_rresp, new_rdata, new_capture_start, new_accum_start, new_load_count, new_load_set,
        new_store_set, new_step, new_req, new_req_write, new_req_addr, new_req_wdata, new_req_wstrb,
        new_state};

    cfg_regs u_cfg_old (
        .clk            (clk),
        .rst            (cfg_rst),
        .core_rst       (core_rst),
        .scan_en        (scan_en),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (old_awready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (old_wready),
        .s_axi_bresp    (old_bresp),
        .s_axi_bvalid   (old_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (old_arready),
        .s_axi_rdata    (old_rdata),
        .s_axi_rresp    (old_rresp),
        .s_axi_rvalid   (old_rvalid),
        .s_axi_rready   (s_axi_rready),
        .capture_start  (old_capture_start),
        .accum_start    (old_accum_start),
        .load_count     (old_load_count),
        .load_set       (old_load_set),
        .store_set      (old_store_set),
        .step           (old_step),
        .req            (old_req),
        .req_write      (old_req_write),
        .req_addr       (old_req_addr),
        .req_wdata      (old_req_wdata),
        .req_wstrb      (old_req_wstrb),
        .ack            (ack),
        .rsp_data       (rsp_data),
        .phase          (phase),
        .load_pending   (load_pending),
        .complete       (complete),
        .early_chain    (early_chain),
        .overflow       (overflow),
        .window_count   (window_count),
        .loopback_count (loopback_count),
        .drop_count     (drop_count),
        .block_cycles   (block_cycles),
        .working        (working),
        .state          (old_state)
    );

    cfg_regs_taps u_cfg_new (
        .clk            (clk),
        .rst            (cfg_rst),
        .core_rst       (core_rst),
        .scan_en        (scan_en),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (new_awready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (new_wready),
        .s_axi_bresp    (new_bresp),
        .s_axi_bvalid   (new_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (new_arready),
        .s_axi_rdata    (new_rdata),
        .s_axi_rresp    (new_rresp),
        .s_axi_rvalid   (new_rvalid),
        .s_axi_rready   (s_axi_rready),
        .capture_start  (new_capture_start),
        .accum_start    (new_accum_start),
        .load_count     (new_load_count),
        .load_set       (new_load_set),
        .store_set      (new_store_set),
        .step           (new_step),
        .req            (new_req),
        .req_write      (new_req_write),
        .req_addr       (new_req_addr),
        .req_wdata      (new_req_wdata),
        .req_wstrb      (new_req_wstrb),
        .ack            (ack),
        .rsp_data       (rsp_data),
        .phase          (phase),
        .load_pending   (load_pending),
        .complete       (complete),
        .early_chain    (early_chain),
        .overflow       (overflow),
        .window_count   (window_count),
        .loopback_count (loopback_count),
        .drop_count     (drop_count),
        .block_cycles   (block_cycles),
        .working        (working),
        .state          (new_state)
    );

    // CORE_CMD
    wire        old_ack, old_cmd_start, old_cmd_abort, old_set_read, old_set_write, old_load_req;
    wire        old_store_req, old_busy;
    wire [5:0]  old_set_index;
    wire [2:0]  old_set_word;
    wire [31:0] old_set_wdata;
    wire [3:0]  old_set_wstrb;
    wire [52:0] old_cmd = {old_ack, old_cmd_start, old_cmd_abort, old_set_read, old_set_write,
        old_load_req, old_store_req, old_set_index, old_set_word, old_set_wdata, old_set_wstrb,
        old_busy};

    wire        new_ack, new_cmd_start, new_cmd_abort, new_set_read, new_set_write, new_load_req;
    wire        new_store_req, new_busy;
    wire [5:0]  new_set_index;
    wire [2:0]  new_set_word;
    wire [31:0] new_set_wdata;
    wire [3:0]  new_set_wstrb;
    wire [52:0] new_cmd = {new_ack, new_cmd_start, new_cmd_abort, new_set_read, new_set_write,
        new_load_req, new_store_req, new_set_index, new_set_word, new_set_wdata, new_set_wstrb,
        new_busy};

    core_cmd u_cmd_old (
        .clk       (clk),
        .rst       (cmd_rst),
        .cfg_rst   (cmd_cfg_rst),
        .req       (req),
        .req_write (req_write),
        .req_addr  (req_addr),
        .req_wdata (req_wdata),
        .req_wstrb (req_wstrb),
        .ack       (old_ack),
        .cmd_start (old_cmd_start),
        .cmd_abort (old_cmd_abort),
        .set_read  (old_set_read),
        .set_write (old_set_write),
        .load_req  (old_load_req),
        .store_req (old_store_req),
        .set_index (old_set_index),
        .set_word  (old_set_word),
        .set_wdata (old_set_wdata),
        .set_wstrb (old_set_wstrb),
        .op_done   (op_done),
        .busy      (old_busy)
    );

    core_cmd_taps u_cmd_new (
        .clk       (clk),
        .rst       (cmd_rst),
        .cfg_rst   (cmd_cfg_rst),
        .req       (req),
        .req_write (req_write),
        .req_addr  (req_addr),
        .req_wdata (req_wdata),
        .req_wstrb (req_wstrb),
        .ack       (new_ack),
        .cmd_start (new_cmd_start),
        .cmd_abort (new_cmd_abort),
        .set_read  (new_set_read),
        .set_write (new_set_write),
        .load_req  (new_load_req),
        .store_req (new_store_req),
        .set_index (new_set_index),
        .set_word  (new_set_word),
        .set_wdata (new_set_wdata),
        .set_wstrb (new_set_wstrb),
        .op_done   (op_done),
        .busy      (new_busy)
    );

    // Same state at the start; every port and register the same in every step.
    always @(*) begin
        if ($initstate) begin
            assume (old_cfg == new_cfg);
            assume (old_cmd == new_cmd);
        end
        assert (old_cfg == new_cfg);
        assert (old_cmd == new_cmd);
    end

endmodule
