// Configuration request path with coef_store carrying the original and the mutated set address.
module mutant21 (
    input  wire         core_rst_n,
    input  wire         cfg_rst_n,
    input  wire         test_mode,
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

    input  wire [2:0]   phase,
    input  wire         complete,
    input  wire         early_chain,
    input  wire         overflow,
    input  wire [15:0]  window_count,
    input  wire [13:0]  loopback_count,
    input  wire [15:0]  drop_count,
    input  wire [15:0]  block_cycles,

    input  wire         win_valid,
    input  wire [31:0]  gtot_data,
    input  wire         gtot_valid
);

    // CLOCKS
    // core_clk toggles on every formal step and cfg_clk on every second one, so every second
    // rising edge of core_clk is also a rising edge of cfg_clk.
    reg [1:0] tick = 2'd0;

    always @($global_clock) begin
        tick <= tick + 2'd1;
    end

    wire core_clk = tick[0];
    wire cfg_clk  = tick[0] ^ tick[1];

    // RESETS
    wire core_rst;
    wire cfg_rst;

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

    // CONFIGURATION
    wire [15:0]  load_count;
    wire [5:0]   load_set;
    wire [5:0]   store_set;
    wire [4:0]   step;
    wire         req;
    wire         req_write;
    wire [9:0]   req_addr;
    wire [31:0]  req_wdata;
    wire [3:0]   req_wstrb;
    wire         ack;
    wire [31:0]  set_rdata;
    wire         load_pending;
    wire [383:0] working;

    cfg_regs u_cfg (
        .clk            (cfg_clk),
        .rst            (cfg_rst),
        .core_rst       (core_rst),
        .scan_en        (scan_en),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (),
        .s_axi_bresp    (),
        .s_axi_bvalid   (),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (),
        .s_axi_rdata    (),
        .s_axi_rresp    (),
        .s_axi_rvalid   (),
        .s_axi_rready   (s_axi_rready),
        .capture_start  (),
        .accum_start    (),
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
        .overflow       (overflow),
        .window_count   (window_count),
        .loopback_count (loopback_count),
        .drop_count     (drop_count),
        .block_cycles   (block_cycles),
        .working        (working)
    );

    // CORE END OF THE REQUESTS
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
        .cmd_start (),
        .cmd_abort (),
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

    // COEFFICIENT STORE
    // op_write, ram_ce, ram_we, ram_addr and ram_addr_mutant are made ports by the proof script.
    wire       op_write;
    wire       ram_ce;
    wire       ram_we;
    wire [5:0] ram_addr;
    wire [5:0] ram_addr_mutant;

    coef_store u_coef (
        .clk             (core_clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .set_read        (set_read),
        .set_write       (set_write),
        .set_index       (set_index),
        .set_word        (set_word),
        .set_wdata       (set_wdata),
        .set_wstrb       (set_wstrb),
        .load_req        (load_req),
        .store_req       (store_req),
        .load_set        (load_set),
        .store_set       (store_set),
        .load_count      (load_count),
        .op_done         (op_done),
        .set_rdata       (set_rdata),
        .win_valid       (win_valid),
        .window_count    (window_count),
        .gtot_data       (gtot_data),
        .gtot_valid      (gtot_valid),
        .step            (step),
        .working         (working),
        .active          (),
        .load_pending    (load_pending),
        .op_write        (op_write),
        .ram_ce          (ram_ce),
        .ram_we          (ram_we),
        .ram_addr        (ram_addr),
        .ram_addr_mutant (ram_addr_mutant)
    );

    // RESET LENGTH
    // The interface allows no reset shorter than 40 ns. A reset port, once low, stays low here
    // for 8 steps (4 core cycles), so both domains see every reset. The run starts in reset.
    reg [3:0] core_low = 4'd0;
    reg [3:0] cfg_low  = 4'd0;

    always @($global_clock) begin
        core_low <= core_rst_n ? 4'd0 : (core_low == 4'd15 ? core_low : core_low + 4'd1);
        cfg_low  <= cfg_rst_n  ? 4'd0 : (cfg_low  == 4'd15 ? cfg_low  : cfg_low  + 4'd1);
    end

    reg [4:0] start = 5'd0;

    always @($global_clock) begin
        if (start != 5'd31) begin
            start <= start + 5'd1;
        end
    end

    // Functional mode: test_mode would drive the resets straight from the ports.
    always @(*) begin
        assume (!test_mode);
        if (start < 5'd16) begin
            assume (!core_rst_n && !cfg_rst_n);
        end
        if (core_low != 4'd0 && core_low < 4'd8) begin
            assume (!core_rst_n);
        end
        if (cfg_low != 4'd0 && cfg_low < 4'd8) begin
            assume (!cfg_rst_n);
        end
    end

    // PROPERTY
    // The macro reads its address only on a core_clk edge with ce high, and registers hold
    // their values between rising edges, so the two addresses are compared in every step
    // once both domains have been reset.
    reg core_reset_seen = 1'b0;
    reg cfg_reset_seen  = 1'b0;

    always @(posedge core_clk) begin
        if (core_rst) begin
            core_reset_seen <= 1'b1;
        end
    end

    always @(posedge cfg_clk) begin
        if (cfg_rst) begin
            cfg_reset_seen <= 1'b1;
        end
    end

    wire compared = core_reset_seen && cfg_reset_seen;

    always @(*) begin
        if (compared && ram_ce) begin
            assert (ram_addr_mutant == ram_addr);
        end
    end

    // Reached in the cover task: the write of a set write, and the mutant's address apart
    // from the original after an access, while the macro is idle.
    reg accessed = 1'b0;

    always @(posedge core_clk) begin
        if (compared && ram_ce) begin
            accessed <= 1'b1;
        end
    end

    always @(*) begin
        cover (compared && ram_ce && ram_we && op_write);
        cover (accessed && !ram_ce && ram_addr_mutant != ram_addr);
    end

endmodule

// Set memory with free read data. Neither address copy depends on it.
module sram_64x256 (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   addr,
    input  wire [255:0] wdata,
    output wire [255:0] rdata
);

    (* anyseq *) reg [255:0] data;

    assign rdata = data;

endmodule
