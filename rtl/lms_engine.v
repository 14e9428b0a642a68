// Block LMS gradients: four MAC lanes over the captured block.
module lms_engine #(
    parameter TAPS = 6
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                scan_en,

    input  wire                lms_start,      // pulse: clear accumulators, start at row 0

    // bank reads
    output wire                lms_rd_en,
    output wire [10:0]         lms_rd_row,
    input  wire [1023:0]       cap_rdata,
    input  wire [255:0]        lb_rdata,

    output wire                lms_done,       // pulse after the last MAC of row 2047
    output wire [4*TAPS*28-1:0] gradients      // accumulator f at [28f+27:28f], f = sub-filter * TAPS + tap
);

    localparam SLOTS = 2 * TAPS;               // cycles a row

    // ROW READS
    // Row r+1 is requested at slot SLOTS-4 of row r, so it lands in x exactly as row r
    // hands over its last sample: request, macro pins, macro read, then x.
    reg              rd_en;
    reg  [10:0]      rd_row;
    reg              rd_left;                  // rows still to request
    reg  [SLOTS-1:0] slot;                     // one-hot position in the row, zero when idle

    wire issue = slot[SLOTS-4] & rd_left;

    always @(posedge clk) begin
        if (rst) begin
            rd_en   <= 1'b0;
            rd_row  <= 11'd0;
            rd_left <= 1'b0;
        end else if (lms_start) begin
            rd_en   <= 1'b1;
            rd_row  <= 11'd0;
            rd_left <= 1'b1;
        end else begin
            rd_en <= issue;
            if (issue) begin
                rd_row  <= rd_row + 11'd1;
                rd_left <= (rd_row != 11'd2046);
            end
        end
    end

    // READ PIPELINE
    reg       pin_stage;
    reg       load_row;
    reg       final_row;
    reg [7:0] bank_pin;
    reg [7:0] bank_sel;                        // one-hot bank of the data now on the macro outputs

    always @(posedge clk) begin
        if (rst | lms_start) begin
            pin_stage <= 1'b0;
            load_row  <= 1'b0;
            final_row <= 1'b0;
        end else begin
            pin_stage <= rd_en;
            load_row  <= pin_stage;
            if (load_row) begin
                final_row <= ~rd_left;
            end
        end
    end

    always @(posedge clk) begin
        bank_pin <= 8'd1 << rd_row[10:8];
        bank_sel <= bank_pin;
    end

    // ROW REGISTERS
    reg  [127:0] x;
    reg  [31:0]  y;
    reg  [127:0] cap_word;
    reg  [31:0]  lb_word;
    wire         row_clk;
    integer      b;

    always @* begin
        cap_word = 128'd0;
        lb_word  = 32'd0;
        for (b = 0; b < 8; b = b + 1) begin
            cap_word = cap_word | (cap_rdata[128*b +: 128] & {128{bank_sel[b]}});
            lb_word  = lb_word | (lb_rdata[32*b +: 32] & {32{bank_sel[b]}});
        end
    end

    clock_gate u_row_gate (
        .clk         (clk),
        .enable      (load_row | rst),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always @(posedge row_clk) begin
        x <= cap_word;
        y <= lb_word;
    end

    // SLOT AND DONE
    reg last_mac;
    reg last_product;
    reg done;

    always @(posedge clk) begin
        if (rst | lms_start) begin
            slot     <= {SLOTS{1'b0}};
            last_mac     <= 1'b0;
            last_product <= 1'b0;
            done         <= 1'b0;
        end else begin
            slot         <= load_row ? {{(SLOTS-1){1'b0}}, 1'b1} : {slot[SLOTS-2:0], 1'b0};
            last_mac     <= final_row & slot[SLOTS-1];
            last_product <= last_mac;
            done         <= last_product;
        end
    end

    // ERRORS
    // The first MAC of a row needs its error in the same cycle as the error register
    // loads, so slot 0 takes the error straight from the subtractors.
    reg  [35:0] error;
    wire [35:0] error_now;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_error
            wire signed [8:0] target   = {x[8*(12+j)+7], x[8*(12+j) +: 8]};
            wire signed [8:0] observed = {y[8*j+7], y[8*j +: 8]};
            assign error_now[9*j +: 9] = target - observed;
        end
    endgenerate

    always @(posedge clk) begin
        if (slot[0]) begin
            error <= error_now;
        end
    end

    wire       second_half = |slot[SLOTS-1:TAPS];
    wire [8:0] error_even  = slot[0] ? error_now[8:0]  : (second_half ? error[26:18] : error[8:0]);
    wire [8:0] error_odd   = slot[0] ? error_now[17:9] : (second_half ? error[35:27] : error[17:9]);

    // LANES
    // Lane g, slot m = half*TAPS + k: accumulator k takes e[j] times s[base + j - 2k],
    // with j = 2*half for the even lanes (0, 1) and 2*half+1 for the odd ones (2, 3),
    // and base 12 for ee and oo, 11 for eo and oe.

    // A restart must not let the old row's last operands into the cleared accumulators.
    wire mac_next = (|slot) & ~lms_start;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_lane
            localparam ODD  = (g >= 2) ? 1 : 0;
            localparam BASE = (g == 0 || g == 3) ? 12 : 11;

            reg [7:0] sample_next;
            integer   s;

            always @* begin
                sample_next = 8'd0;
                for (s = 0; s < SLOTS; s = s + 1) begin
                    sample_next = sample_next
                                | (x[8*(BASE + 2*(s/TAPS) + ODD - 2*(s%TAPS)) +: 8] & {8{slot[s]}});
                end
            end

            lms_lane #(
                .TAPS (TAPS)
            ) u_lane (
                .clk         (clk),
                .rst         (rst),
                .scan_en     (scan_en),
                .clear       (lms_start),
                .mac_next    (mac_next),
                .error_next  (ODD ? error_odd : error_even),
                .sample_next (sample_next),
                .acc_out     (gradients[g*TAPS*28 +: TAPS*28])
            );
        end
    endgenerate

    assign lms_rd_en  = rd_en;
    assign lms_rd_row = rd_row;
    assign lms_done   = done;

endmodule
