// Gradient chain stage: adds this slice's gradient to the passing word.
module grad_chain #(
    parameter TAPS = 6
) (
    input  wire                 clk,
    input  wire                 rst,

    input  wire [31:0]          chain_in_data,
    input  wire                 chain_in_valid,
    output reg  [31:0]          chain_out_data,
    output reg                  chain_out_valid,

    input  wire [112*TAPS-1:0]  gradients,      // accumulator f at [28f+27:28f]
    input  wire [2:0]           phase,
    input  wire                 clear_early,    // START
    output reg                  early_chain
);

    localparam NCOEF      = 4 * TAPS;
    localparam PHASE_DONE = 3'd5;

    // WORD INDEX
    // After reset the index is unknown until a cycle without valid, so words only pass.
    reg        armed;
    reg        in_valid;
    reg  [4:0] in_index;                        // saturates at NCOEF
    wire [4:0] next_index = in_valid ? (in_index == NCOEF[4:0] ? in_index : in_index + 5'd1) : 5'd0;
    wire       next_used  = armed & (next_index < NCOEF[4:0]);

    always @(posedge clk) begin
        if (rst) begin
            armed    <= 1'b0;
            in_valid <= 1'b0;
            in_index <= 5'd0;
        end else begin
            armed    <= armed | ~chain_in_valid;
            in_valid <= chain_in_valid;
            in_index <= next_index;
        end
    end

    // GRADIENT SELECT
    // The gradient word is chosen in the input-register cycle, so the adder stage holds only the add.
    wire [26:0] halved   = gradients[28*next_index + 1 +: 27];
    reg  [31:0] in_data;
    reg  [31:0] addend;

    always @(posedge clk) begin
        in_data <= chain_in_data;
        if (chain_in_valid & next_used & (phase == PHASE_DONE)) begin
            addend <= {{5{halved[26]}}, halved};
        end else begin
            addend <= 32'h0;
        end
    end

    // ADDER AND OUTPUT REGISTER
    always @(posedge clk) begin
        if (rst) begin
            chain_out_data  <= 32'h0;
            chain_out_valid <= 1'b0;
        end else begin
            chain_out_data  <= in_data + addend;
            chain_out_valid <= in_valid;
        end
    end

    // EARLY WORD FLAG
    always @(posedge clk) begin
        if (rst) begin
            early_chain <= 1'b0;
        end else if (chain_in_valid & next_used & (phase != PHASE_DONE)) begin
            early_chain <= 1'b1;
        end else if (clear_early) begin
            early_chain <= 1'b0;
        end
    end

endmodule
