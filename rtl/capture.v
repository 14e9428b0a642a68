// Capture banks: eight 256x128 macros written by window, read by row.
module capture (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    // capture write
    input  wire          cap_we,
    input  wire [10:0]   cap_row,          // bank cap_row[10:8], address cap_row[7:0]
    input  wire [127:0]  window,

    // LMS read
    input  wire          lms_rd_en,
    input  wire [10:0]   lms_rd_row,
    output wire [1023:0] bank_rdata        // bank b at [128b+127:128b], valid two cycles after lms_rd_en
);

    // BANK SELECT
    // A capture write takes the interface over an LMS read. The two belong to different
    // phases and meet only when a block is restarted while the engine still runs.
    wire [10:0] row = cap_we ? cap_row : lms_rd_row;
    wire        access = cap_we | lms_rd_en;

    // BANK CONTROL AT THE MACRO PINS
    reg [7:0] bank_ce;
    reg [1:0] bank_we;                     // one per channel of four banks

    always @(posedge clk) begin
        if (rst) begin
            bank_ce <= 8'd0;
            bank_we <= 2'd0;
        end else begin
            bank_ce <= {8{access}} & (8'd1 << row[10:8]);
            bank_we <= {2{cap_we}} & (2'd1 << row[10]);
        end
    end

    // CHANNELS
    // Each channel of four banks has its own address and data registers next to its
    // macros, behind a gate that opens only for an access to that channel.
    genvar h;
    genvar b;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_channel
            wire        gated_clk;
            reg  [7:0]  addr;
            reg  [127:0] wdata;

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((access & (row[10] == h)) | rst),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                addr  <= row[7:0];
                wdata <= window;
            end

            for (b = 0; b < 4; b = b + 1) begin : g_bank
                sram_256x128 u_bank (
                    .clk   (clk),
                    .ce    (bank_ce[4*h+b]),
                    .we    (bank_we[h]),
                    .addr  (addr),
                    .wdata (wdata),
                    .rdata (bank_rdata[128*(4*h+b) +: 128])
                );
            end
        end
    endgenerate

endmodule
