// Two-by-two MIMO FIR producing four DAC samples per window.
module mimo_fir #(
    parameter TAPS = 6
) (
    input  wire                 clk,
    input  wire                 rst,

    input  wire [16*TAPS+23:0]  window,         // samples 13-2*TAPS to 15, the ones the taps reach
    input  wire                 window_valid,
    input  wire [40*TAPS-1:0]   coef,           // active c[f] at [10f+9:10f]

    output reg  [31:0]          dac_data,
    output reg                  dac_valid
);

    localparam LOW    = 13 - 2 * TAPS;          // lowest sample used
    localparam NPROD  = 2 * TAPS;               // products per output
    localparam NGROUP = (NPROD + 3) / 4;        // first-level sums per output
    localparam PW     = 18;                     // product width
    localparam GW     = 20;                     // group sum width
    localparam SW     = 22;                     // final sum width

    genvar j;
    genvar k;
    genvar g;
    genvar i;

    // PRODUCTS
    // Product m of output j: m = 2k is the same-stream term, m = 2k+1 the cross-stream term.
    wire [4*NPROD*PW-1:0] product;
    reg                   valid_product;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_out
            for (k = 0; k < TAPS; k = k + 1) begin : g_tap
                localparam SAME  = ((j % 2) == 0) ? 0 : 3;
                localparam CROSS = ((j % 2) == 0) ? 1 : 2;
                localparam NEAR  = 12 + j - 2 * k - LOW;
                localparam FAR   = 11 + j - 2 * k - LOW;

                wire signed [7:0] sample_near = window[8*NEAR +: 8];
                wire signed [7:0] sample_far  = window[8*FAR +: 8];
                wire signed [9:0] coef_same   = coef[10*(SAME*TAPS + k) +: 10];
                wire signed [9:0] coef_cross  = coef[10*(CROSS*TAPS + k) +: 10];

                reg signed [PW-1:0] product_same;
                reg signed [PW-1:0] product_cross;

                always @(posedge clk) begin
                    product_same  <= coef_same * sample_near;
                    product_cross <= coef_cross * sample_far;
                end

                assign product[PW*(j*NPROD + 2*k) +: PW]     = product_same;
                assign product[PW*(j*NPROD + 2*k + 1) +: PW] = product_cross;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            valid_product <= 1'b0;
        end else begin
            valid_product <= window_valid;
        end
    end

    // FIRST ADDER LEVELS
    // Each group adds up to four products as a balanced pair of pairs, missing products are zero.
    wire [4*NGROUP*GW-1:0] group_sum;
    reg                    valid_group;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_group_out
            for (g = 0; g < NGROUP; g = g + 1) begin : g_group
                wire signed [GW-1:0] term [0:3];

                for (i = 0; i < 4; i = i + 1) begin : g_term
                    if (4*g + i < NPROD) begin : g_used
                        wire [PW-1:0] p = product[PW*(j*NPROD + 4*g + i) +: PW];
                        assign term[i] = {{(GW-PW){p[PW-1]}}, p};
                    end else begin : g_unused
                        assign term[i] = {GW{1'b0}};
                    end
                end

                wire signed [GW-1:0] pair_low  = term[0] + term[1];
                wire signed [GW-1:0] pair_high = term[2] + term[3];
                reg  signed [GW-1:0] sum;

                always @(posedge clk) begin
                    sum <= pair_low + pair_high;
                end

                assign group_sum[GW*(j*NGROUP + g) +: GW] = sum;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            valid_group <= 1'b0;
        end else begin
            valid_group <= valid_product;
        end
    end

    // FINAL SUM AND ROUNDING
    wire [4*SW-1:0] total;
    reg             valid_total;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_total
            wire signed [SW-1:0] part [0:3];

            for (g = 0; g < 4; g = g + 1) begin : g_part
                if (g < NGROUP) begin : g_used
                    wire [GW-1:0] s = group_sum[GW*(j*NGROUP + g) +: GW];
                    assign part[g] = {{(SW-GW){s[GW-1]}}, s};
                end else begin : g_unused
                    assign part[g] = {SW{1'b0}};
                end
            end

            wire signed [SW-1:0] pair_low  = part[0] + part[1];
            wire signed [SW-1:0] pair_high = part[2] + part[3];
            reg  signed [SW-1:0] sum;

            always @(posedge clk) begin
                sum <= pair_low + pair_high + 22'sd128;
            end

            assign total[SW*j +: SW] = sum;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            valid_total <= 1'b0;
        end else begin
            valid_total <= valid_group;
        end
    end

    // SATURATION AND TRANSIT
    wire [31:0] saturated;
    reg  [31:0] transit;
    reg         valid_transit;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_sat
            wire signed [SW-1:0] sum    = total[SW*j +: SW];
            wire signed [SW-1:0] scaled = sum >>> 8;
            wire                 high   = (scaled > 127);
            wire                 low    = (scaled < -128);

            assign saturated[8*j +: 8] = high ? 8'h7f : (low ? 8'h80 : scaled[7:0]);
        end
    endgenerate

    // Data is forced to 0 here so that dac_data is 0 in every cycle without dac_valid.
    always @(posedge clk) begin
        if (rst) begin
            transit       <= 32'h0;
            valid_transit <= 1'b0;
        end else begin
            transit       <= valid_total ? saturated : 32'h0;
            valid_transit <= valid_total;
        end
    end

    // OUTPUT REGISTER
    always @(posedge clk) begin
        if (rst) begin
            dac_data  <= 32'h0;
            dac_valid <= 1'b0;
        end else begin
            dac_data  <= transit;
            dac_valid <= valid_transit;
        end
    end

endmodule
