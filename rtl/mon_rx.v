// Monitor stream receiver and write side of the monitor FIFO, on mon_clk.
module mon_rx (
    input  wire         mon_clk,
    input  wire         mon_rst,           // mon domain reset, synchronized
    input  wire         core_rst,          // core domain reset (core_clk), crossed here by sync_2ff

    input  wire [25:0]  mon_data,
    input  wire         mon_valid,

    // FIFO toward loopback
    output wire [207:0] fifo_words,        // 8 entries of 26 bits, entry i at [26i+25:26i]
    output wire [3:0]   wr_ptr_gray,
    input  wire [3:0]   rd_ptr_gray,       // from the core side, crossed here by sync_2ff

    output wire         overflow           // high for one mon_clk cycle after a word is dropped on a full FIFO
);

    // CROSSINGS FROM THE CORE
    wire       core_rst_mon;
    wire [3:0] rd_gray_mon;

    sync_2ff u_core_rst_sync (
        .clk (mon_clk),
        .d   (core_rst),
        .q   (core_rst_mon)
    );

    sync_2ff #(.WIDTH(4)) u_rd_ptr_sync (
        .clk (mon_clk),
        .d   (rd_ptr_gray),
        .q   (rd_gray_mon)
    );

    // INPUT REGISTER
    reg [25:0] in_word;
    reg        in_valid;

    always @(posedge mon_clk) begin
        if (mon_rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= mon_valid;
        end
    end

    always @(posedge mon_clk) begin
        in_word <= mon_data;
    end

    // Clip -128 to -127 so that 0x80 only ever marks a loopback byte not yet written.
    wire [7:0]  sample  = (in_word[7:0] == 8'h80) ? 8'h81 : in_word[7:0];
    wire [25:0] clipped = {in_word[25:8], sample};

    // WRITE POINTER
    // The write side stays flushed until the core side has also left reset.
    reg  [3:0] wr_bin;
    reg  [3:0] wr_gray;
    reg        dropped;

    wire       flush   = mon_rst | core_rst_mon;
    wire       full    = (wr_gray == {~rd_gray_mon[3:2], rd_gray_mon[1:0]});
    wire       push    = in_valid & ~full & ~flush;
    wire [3:0] wr_next = wr_bin + {3'd0, push};

    always @(posedge mon_clk) begin
        if (flush) begin
            wr_bin  <= 4'd0;
            wr_gray <= 4'd0;
            dropped <= 1'b0;
        end else begin
            wr_bin  <= wr_next;
            wr_gray <= wr_next ^ {1'b0, wr_next[3:1]};
            dropped <= in_valid & full;
        end
    end

    // ENTRIES
    reg [25:0] entry [0:7];

    always @(posedge mon_clk) begin
        if (push) begin
            entry[wr_bin[2:0]] <= clipped;
        end
    end

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_word
            assign fifo_words[26*i +: 26] = entry[i];
        end
    endgenerate

    assign wr_ptr_gray = wr_gray;
    assign overflow    = dropped;

endmodule
