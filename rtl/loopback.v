// Loopback banks: FIFO read side and byte read-merge-write into eight 256x32 macros.
module loopback (
    input  wire         clk,
    input  wire         rst,
    input  wire         mon_rst,           // mon domain reset (mon_clk), crossed here by sync_2ff
    input  wire         scan_en,

    // FIFO from mon_rx
    input  wire [207:0] fifo_words,
    input  wire [3:0]   wr_ptr_gray,       // crossed here by sync_2ff
    output wire [3:0]   rd_ptr_gray,

    // phase and row base from block_ctrl
    input  wire [2:0]   phase,
    input  wire [15:0]  capture_base,
    input  wire         clear_counts,      // pulse with cmd_start

    // capture marks each loopback byte of the row with 0x80
    input  wire         cap_we,
    input  wire [10:0]  cap_row,

    // LMS read
    input  wire         lms_rd_en,
    input  wire [10:0]  lms_rd_row,
    output wire [255:0] bank_rdata,        // bank b at [32b+31:32b], valid two cycles after lms_rd_en

    output wire [13:0]  loopback_count,    // bytes written for the first time in this block
    output wire [15:0]  drop_count,        // monitor words read and dropped, saturating

    input  wire         mon_overflow,      // mon_clk pulse from mon_rx, crossed here by sync_2ff
    output wire         overflow_flag      // sticky, cleared by clear_counts
);

    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] CHECK = 3'd1;
    localparam [2:0] READ  = 3'd2;
    localparam [2:0] WAIT  = 3'd3;
    localparam [2:0] MERGE = 3'd4;

    // CROSSINGS FROM THE MONITOR DOMAIN
    wire [3:0] wr_gray_core;
    wire       mon_rst_core;
    wire       overflow_core;

    sync_2ff #(.WIDTH(4)) u_wr_ptr_sync (
        .clk (clk),
        .d   (wr_ptr_gray),
        .q   (wr_gray_core)
    );

    sync_2ff u_mon_rst_sync (
        .clk (clk),
        .d   (mon_rst),
        .q   (mon_rst_core)
    );

    sync_2ff u_overflow_sync (
        .clk (clk),
        .d   (mon_overflow),
        .q   (overflow_core)
    );

    // READ POINTER
    // The read side stays flushed until the monitor side has also left reset.
    reg  [2:0] state;
    reg  [3:0] rd_bin;
    reg  [3:0] rd_gray;

    wire       flush   = rst | mon_rst_core;
    wire       empty   = (rd_gray == wr_gray_core);
    wire       pop     = (state == IDLE) & ~empty & ~flush & ~clear_counts;
    wire [3:0] rd_next = rd_bin + {3'd0, pop};

    always @(posedge clk) begin
        if (flush) begin
            rd_bin  <= 4'd0;
            rd_gray <= 4'd0;
        end else begin
            rd_bin  <= rd_next;
            rd_gray <= rd_next ^ {1'b0, rd_next[3:1]};
        end
    end

    // WORD REGISTER
    // The phase is taken when the word leaves the FIFO, so a word read in the last
    // loopback cycle still finishes its write before the LMS reads start.
    reg [25:0] word;
    reg        in_loopback;

    always @(posedge clk) begin
        if (pop) begin
            word        <= fifo_words[26*rd_bin[2:0] +: 26];
            in_loopback <= (phase == 3'd3);
        end
    end

    wire [15:0] offset = word[23:8] - capture_base;
    wire        accept = in_loopback & (offset[15:11] == 5'd0);

    // READ-MERGE-WRITE SEQUENCE
    always @(posedge clk) begin
        if (rst | clear_counts) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:    state <= pop ? CHECK : IDLE;
                CHECK:   state <= accept ? READ : IDLE;
                READ:    state <= WAIT;
                WAIT:    state <= MERGE;
                default: state <= IDLE;
            endcase
        end
    end

    reg [10:0] row;
    reg [1:0]  position;
    reg [7:0]  sample;
    reg [7:0]  row_bank;                   // one-hot bank of row

    always @(posedge clk) begin
        if (state == CHECK) begin
            row      <= offset[10:0];
            position <= word[25:24];
            sample   <= word[7:0];
            row_bank <= 8'd1 << offset[10:8];
        end
    end

    // MERGE
    reg  [31:0] old_word;
    reg  [7:0]  old_byte;
    wire [31:0] new_word;
    wire [3:0]  byte_select = 4'd1 << position;
    integer     n;

    always @* begin
        old_word = 32'd0;
        for (n = 0; n < 8; n = n + 1) begin
            old_word = old_word | (bank_rdata[32*n +: 32] & {32{row_bank[n]}});
        end
    end

    always @* begin
        case (position)
            2'd0:    old_byte = old_word[7:0];
            2'd1:    old_byte = old_word[15:8];
            2'd2:    old_byte = old_word[23:16];
            default: old_byte = old_word[31:24];
        endcase
    end

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_merge
            assign new_word[8*i +: 8] = byte_select[i] ? sample : old_word[8*i +: 8];
        end
    endgenerate

    wire old_marked = (old_byte == 8'h80);

    // BANK INTERFACE
    // Capture marks win over the read-merge-write, which wins over LMS reads. The three
    // belong to different phases and meet only when a block is restarted mid-run.
    wire        rmw      = (state == READ) | (state == MERGE);
    wire        access   = cap_we | rmw | lms_rd_en;
    wire [10:0] bank_row = cap_we ? cap_row : (rmw ? row : lms_rd_row);
    wire        gated_clk;
    reg  [7:0]  bank_ce;
    reg         bank_we;
    reg  [7:0]  bank_addr;
    reg  [31:0] bank_wdata;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (access | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            bank_ce <= 8'd0;
            bank_we <= 1'b0;
        end else begin
            bank_ce <= {8{access}} & (8'd1 << bank_row[10:8]);
            bank_we <= cap_we | (state == MERGE);
        end
    end

    always @(posedge gated_clk) begin
        bank_addr  <= bank_row[7:0];
        bank_wdata <= cap_we ? 32'h80808080 : new_word;
    end

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            sram_256x32 u_bank (
                .clk   (clk),
                .ce    (bank_ce[b]),
                .we    (bank_we),
                .addr  (bank_addr),
                .wdata (bank_wdata),
                .rdata (bank_rdata[32*b +: 32])
            );
        end
    endgenerate

    // COUNTS AND FLAG
    reg        fresh;
    reg [13:0] written;
    reg [15:0] drops;
    reg        dropped;                    // word of the last check was dropped
    reg        overflow_seen;

    always @(posedge clk) begin
        if (rst | clear_counts) begin
            fresh         <= 1'b0;
            written       <= 14'd0;
            drops         <= 16'd0;
            dropped       <= 1'b0;
            overflow_seen <= 1'b0;
        end else begin
            fresh         <= (state == MERGE) & old_marked;
            written       <= written + {13'd0, fresh};
            overflow_seen <= overflow_seen | overflow_core;
            dropped       <= (state == CHECK) & ~accept;
            if (dropped & ~(&drops)) begin
                drops <= drops + 16'd1;
            end
        end
    end

    assign rd_ptr_gray    = rd_gray;
    assign loopback_count = written;
    assign drop_count     = drops;
    assign overflow_flag  = overflow_seen;

endmodule
