// AXI4-Lite slave and register file on cfg_clk, with requests to the core domain.
module cfg_regs #(
    parameter TAPS = 6
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 core_rst,       // core_clk domain, same clock family
    input  wire                 scan_en,

    // AXI4-LITE SLAVE
    input  wire [11:2]          s_axi_awaddr,   // bits [1:0] are ignored
    input  wire                 s_axi_awvalid,
    output wire                 s_axi_awready,
    input  wire [31:0]          s_axi_wdata,
    input  wire [3:0]           s_axi_wstrb,
    input  wire                 s_axi_wvalid,
    output wire                 s_axi_wready,
    output reg  [1:0]           s_axi_bresp,
    output reg                  s_axi_bvalid,
    input  wire                 s_axi_bready,
    input  wire [11:2]          s_axi_araddr,
    input  wire                 s_axi_arvalid,
    output wire                 s_axi_arready,
    output reg  [31:0]          s_axi_rdata,
    output reg  [1:0]           s_axi_rresp,
    output reg                  s_axi_rvalid,
    input  wire                 s_axi_rready,

    // REGISTER FILE
    output reg  [15:0]          capture_start,
    output reg  [15:0]          accum_start,
    output reg  [15:0]          load_count,
    output reg  [5:0]           load_set,
    output reg  [5:0]           store_set,
    output reg  [4:0]           step,

    // REQUEST TO THE CORE DOMAIN
    output reg                  req,            // toggles once per request
    output reg                  req_write,
    output reg  [9:0]           req_addr,       // address bits [11:2]
    output reg  [31:0]          req_wdata,
    output reg  [3:0]           req_wstrb,
    input  wire                 ack,            // equals req when served
    input  wire [31:0]          rsp_data,

    // CORE STATUS
    input  wire [2:0]           phase,
    input  wire                 load_pending,
    input  wire                 complete,
    input  wire                 early_chain,
    input  wire                 overflow,
    input  wire [15:0]          window_count,
    input  wire [13:0]          loopback_count,
    input  wire [15:0]          drop_count,
    input  wire [15:0]          block_cycles,
    input  wire [64*TAPS-1:0]   working
);

    localparam NCOEF = 4 * TAPS;

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] ACCEPT = 3'd1;
    localparam [2:0] EXEC   = 3'd2;
    localparam [2:0] WAIT   = 3'd3;
    localparam [2:0] RESP   = 3'd4;

    // Register indices, address bits [10:2]
    localparam [8:0] A_ID            = 9'h000;
    localparam [8:0] A_CONTROL       = 9'h001;
    localparam [8:0] A_STATUS        = 9'h002;
    localparam [8:0] A_CAPTURE_START = 9'h003;
    localparam [8:0] A_ACCUM_START   = 9'h004;
    localparam [8:0] A_LOAD_COUNT    = 9'h005;
    localparam [8:0] A_SET_SELECT    = 9'h006;
    localparam [8:0] A_STEP          = 9'h007;
    localparam [8:0] A_WINDOW_COUNT  = 9'h008;
    localparam [8:0] A_LOOPBACK      = 9'h009;
    localparam [8:0] A_DROP_COUNT    = 9'h00a;
    localparam [8:0] A_BLOCK_CYCLES  = 9'h00b;

    // ADDRESS DECODE
    wire [8:0] index        = req_addr[8:0];
    wire       is_set       = req_addr[9];
    wire       is_working   = ~is_set & (index[8:5] == 4'b0010) & (index[4:0] < NCOEF[4:0]);
    wire       is_control   = ~is_set & (index == A_CONTROL);
    wire       is_rw        = ~is_set & ((index == A_CAPTURE_START) | (index == A_ACCUM_START) |
                                         (index == A_LOAD_COUNT) | (index == A_SET_SELECT) |
                                         (index == A_STEP));
    wire       is_ro        = ~is_set & ((index == A_ID) | (index == A_STATUS) |
                                         (index == A_WINDOW_COUNT) | (index == A_LOOPBACK) |
                                         (index == A_DROP_COUNT) | (index == A_BLOCK_CYCLES) | is_working);
    wire       mapped       = is_set | is_control | is_rw | is_ro;
    wire       to_core      = is_set | (is_control & req_write);

    // READ MUX
    // Status words come straight from core_clk registers. The two clocks are one synchronous
    // pair with aligned edges, so these are ordinary paths of one core_clk period.
    reg  [31:0] local_rdata;

    always @(*) begin
        local_rdata = 32'h0;
        if (is_working) begin
            local_rdata = {16'h0, working[16*index[4:0] +: 16]};
        end else begin
            case (index)
                A_ID:            local_rdata = {24'h414d58, 4'h1, TAPS[3:0]};
                A_STATUS:        local_rdata = {22'h0, overflow, early_chain, 3'b0, complete, load_pending, phase};
                A_CAPTURE_START: local_rdata = {16'h0, capture_start};
                A_ACCUM_START:   local_rdata = {16'h0, accum_start};
                A_LOAD_COUNT:    local_rdata = {16'h0, load_count};
                A_SET_SELECT:    local_rdata = {18'h0, store_set, 2'b0, load_set};
                A_STEP:          local_rdata = {27'h0, step};
                A_WINDOW_COUNT:  local_rdata = {16'h0, window_count};
                A_LOOPBACK:      local_rdata = {18'h0, loopback_count};
                A_DROP_COUNT:    local_rdata = {16'h0, drop_count};
                A_BLOCK_CYCLES:  local_rdata = {16'h0, block_cycles};
                default:         local_rdata = 32'h0;
            endcase
        end
    end

    // ACCESS SEQUENCE
    // The ready outputs are registers, so a core reset that starts while a ready is high
    // can still let that one access in. It then ends with SLVERR if it needs the core.
    reg [2:0] state;
    reg       aw_ready;
    reg       ar_ready;

    assign s_axi_awready = aw_ready;
    assign s_axi_wready  = aw_ready;
    assign s_axi_arready = ar_ready;

    // A transfer takes place only at the edge at which its valids are still 1 with the readies.
    // A master reset while the readies are high drops them, and the access is then not taken.
    wire handshake = req_write ? (s_axi_awvalid & s_axi_wvalid) : s_axi_arvalid;

    always @(posedge clk) begin
        if (rst) begin
            state        <= IDLE;
            aw_ready     <= 1'b0;
            ar_ready     <= 1'b0;
            req_write    <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp  <= OKAY;
            s_axi_rvalid <= 1'b0;
            s_axi_rresp  <= OKAY;
            s_axi_rdata  <= 32'h0;
        end else begin
            case (state)
                IDLE: begin
                    if (~core_rst & s_axi_arvalid) begin
                        state     <= ACCEPT;
                        ar_ready  <= 1'b1;
                        req_write <= 1'b0;
                    end else if (~core_rst & s_axi_awvalid & s_axi_wvalid) begin
                        state     <= ACCEPT;
                        aw_ready  <= 1'b1;
                        req_write <= 1'b1;
                    end
                end
                ACCEPT: begin
                    state    <= handshake ? EXEC : IDLE;
                    aw_ready <= 1'b0;
                    ar_ready <= 1'b0;
                end
                EXEC: begin
                    if (to_core & ~core_rst) begin
                        state <= WAIT;
                    end else begin
                        state <= RESP;
                        if (req_write) begin
                            s_axi_bvalid <= 1'b1;
                            s_axi_bresp  <= (mapped & ~to_core) ? OKAY : SLVERR;
                        end else begin
                            s_axi_rvalid <= 1'b1;
                            s_axi_rresp  <= (mapped & ~to_core) ? OKAY : SLVERR;
                            s_axi_rdata  <= (mapped & ~to_core) ? local_rdata : 32'h0;
                        end
                    end
                end
                WAIT: begin
                    if (core_rst | (ack == req)) begin
                        state <= RESP;
                        if (req_write) begin
                            s_axi_bvalid <= 1'b1;
                            s_axi_bresp  <= core_rst ? SLVERR : OKAY;
                        end else begin
                            s_axi_rvalid <= 1'b1;
                            s_axi_rresp  <= core_rst ? SLVERR : OKAY;
                            s_axi_rdata  <= core_rst ? 32'h0 : rsp_data;
                        end
                    end
                end
                default: begin
                    if ((s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready)) begin
                        state        <= IDLE;
                        s_axi_bvalid <= 1'b0;
                        s_axi_rvalid <= 1'b0;
                    end
                end
            endcase
        end
    end

    // ACCESS PAYLOAD
    // Held from the handshake until the next access, so the core may read it at any time
    // while its request is open.
    always @(posedge clk) begin
        if ((state == ACCEPT) & handshake) begin
            req_addr  <= req_write ? s_axi_awaddr : s_axi_araddr;
            req_wdata <= s_axi_wdata;
            req_wstrb <= s_axi_wstrb;
        end
    end

    // REQUEST TOGGLE
    // Held clear while either domain is in reset, so a one-sided reset never makes or repeats a request.
    always @(posedge clk) begin
        if (rst | core_rst) begin
            req <= 1'b0;
        end else if ((state == EXEC) & to_core) begin
            req <= ~req;
        end
    end

    // REGISTER FILE
    wire file_clk;
    wire file_write = (state == EXEC) & req_write & is_rw;

    clock_gate u_file_gate (
        .clk         (clk),
        .enable      (rst | file_write),
        .test_enable (scan_en),
        .gated_clk   (file_clk)
    );

    always @(posedge file_clk) begin
        if (rst) begin
            capture_start <= 16'h0;
            accum_start   <= 16'h0;
            load_count    <= 16'h0;
            load_set      <= 6'h0;
            store_set     <= 6'h0;
            step          <= 5'h0;
        end else if (file_write) begin
            case (index)
                A_CAPTURE_START: begin
                    if (req_wstrb[0]) capture_start[7:0]  <= req_wdata[7:0];
                    if (req_wstrb[1]) capture_start[15:8] <= req_wdata[15:8];
                end
                A_ACCUM_START: begin
                    if (req_wstrb[0]) accum_start[7:0]  <= req_wdata[7:0];
                    if (req_wstrb[1]) accum_start[15:8] <= req_wdata[15:8];
                end
                A_LOAD_COUNT: begin
                    if (req_wstrb[0]) load_count[7:0]  <= req_wdata[7:0];
                    if (req_wstrb[1]) load_count[15:8] <= req_wdata[15:8];
                end
                A_SET_SELECT: begin
                    if (req_wstrb[0]) load_set  <= req_wdata[5:0];
                    if (req_wstrb[1]) store_set <= req_wdata[13:8];
                end
                default: begin
                    if (req_wstrb[0]) step <= req_wdata[4:0];
                end
            endcase
        end
    end

endmodule
