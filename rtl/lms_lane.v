// One LMS MAC lane with its operand registers and gated accumulators.
module lms_lane #(
    parameter TAPS = 6
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    input  wire                 clear,          // lms_start

    // operands of the next cycle's MAC
    input  wire                 mac_next,
    input  wire signed [8:0]    error_next,
    input  wire signed [7:0]    sample_next,

    output wire [TAPS*28-1:0]   acc_out         // tap k at [28k+27:28k]
);

    // OPERAND REGISTERS
    reg                 mac_valid;
    reg signed [8:0]    error;
    reg signed [7:0]    sample;

    always @(posedge clk) begin
        if (rst) begin
            mac_valid <= 1'b0;
        end else begin
            mac_valid <= mac_next;
        end
    end

    always @(posedge clk) begin
        error  <= error_next;
        sample <= sample_next;
    end

    // PRODUCT REGISTER
    // The product is registered ahead of the accumulate, so the loop holds only the
    // 28-bit add. A restart drops the product of the old row.
    reg                 product_valid;
    reg signed [16:0]   product;

    always @(posedge clk) begin
        if (rst) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= mac_valid & ~clear;
        end
    end

    always @(posedge clk) begin
        product <= error * sample;
    end

    // ACCUMULATOR RING
    // The MACs of a block run back to back and visit taps 0 to TAPS-1 in turn, so the
    // ring turns one place per MAC and the adder always takes the head. This keeps
    // select muxes out of the loop. A block is a whole number of turns, so each
    // accumulator is back in its own place at the end.
    reg         [TAPS*28-1:0] ring;        // head at [27:0]
    wire signed [27:0]        head = ring[27:0];
    wire signed [27:0]        acc_sum = head + {{11{product[16]}}, product};

    // Only the accumulators sit on this gated clock. The branch is given a late clock
    // to widen the accumulate path, and any other register on it would share that skew.
    // The gate is also the accumulate enable, because the ring must move only on a MAC.
    wire gated_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (product_valid | clear | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (rst | clear) begin
            ring <= {TAPS*28{1'b0}};
        end else begin
            ring <= {acc_sum, ring[TAPS*28-1:28]};
        end
    end

    assign acc_out = ring;

endmodule
