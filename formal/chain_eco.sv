// Released gradient chain stage beside the patched one, both driven by the same inputs.
module chain_eco #(
    parameter TAPS = 6
) (
    input  wire                 clk,
    input  wire                 rst,

    input  wire [31:0]          chain_in_data,
    input  wire                 chain_in_valid,
    input  wire [112*TAPS-1:0]  gradients,
    input  wire [2:0]           phase,
    input  wire                 clear_early
);

    // RELEASED
    // The proof script sets TAPS in both copies and makes armed, in_valid, in_index, in_data and
    // addend ports. Instances with a parameter of their own would be derived again without them.
    wire [31:0] released_out_data;
    wire        released_out_valid;
    wire        released_early;
    wire        released_armed;
    wire        released_in_valid;
    wire [4:0]  released_in_index;
    wire [31:0] released_in_data;
    wire [31:0] released_addend;

    grad_chain u_released (
        .clk             (clk),
        .rst             (rst),
        .chain_in_data   (chain_in_data),
        .chain_in_valid  (chain_in_valid),
        .chain_out_data  (released_out_data),
        .chain_out_valid (released_out_valid),
        .gradients       (gradients),
        .phase           (phase),
        .clear_early     (clear_early),
        .early_chain     (released_early),
        .armed           (released_armed),
        .in_valid        (released_in_valid),
        .in_index        (released_in_index),
        .in_data         (released_in_data),
        .addend          (released_addend)
    );

    // PATCHED
    wire [31:0] patched_out_data;
    wire        patched_out_valid;
    wire        patched_early;
    wire        patched_armed;
    wire        patched_in_valid;
    wire [4:0]  patched_in_index;
    wire [31:0] patched_in_data;
    wire [31:0] patched_addend;

    grad_chain_eco u_patched (
        .clk             (clk),
        .rst             (rst),
        .chain_in_data   (chain_in_data),
        .chain_in_valid  (chain_in_valid),
        .chain_out_data  (patched_out_data),
        .chain_out_valid (patched_out_valid),
        .gradients       (gradients),
        .phase           (phase),
        .clear_early     (clear_early),
        .early_chain     (patched_early),
        .armed           (patched_armed),
        .in_valid        (patched_in_valid),
        .in_index        (patched_in_index),
        .in_data         (patched_in_data),
        .addend          (patched_addend)
    );

    // RESET
    // The run starts with two cycles of reset. With SHORT_RESET a later reset may last a single
    // cycle; otherwise a reset, once asserted, stays asserted for a second cycle.
    reg [1:0] start     = 2'd0;                 // cycles since the run began, up to 3
    reg       rst_last  = 1'b0;
    reg       rst_prior = 1'b0;

    always @(posedge clk) begin
        if (start != 2'd3) begin
            start <= start + 2'd1;
        end
        rst_last  <= rst;
        rst_prior <= rst_last;
    end

    wire reset_began = rst_last && !rst_prior;  // last cycle was the first of a reset

    always @(*) begin
        if (start < 2'd2) begin
            assume (rst);
        end
`ifndef SHORT_RESET
        if (reset_began) begin
            assume (rst);
        end
`endif
    end

    // PORTS
    always @(*) begin
        if (start != 2'd0) begin
            port_data:  assert (patched_out_data == released_out_data);
            port_valid: assert (patched_out_valid == released_out_valid);
            port_early: assert (patched_early == released_early);
        end
    end

    // INVARIANTS
    // The released addend equals the patched one gated by the registered valid, except just after
    // the first cycle of a reset. The released copy can load a gradient in that cycle, because
    // armed is still set, but the second reset cycle clears the output register before that
    // addend is used.
    always @(*) begin
        if (start != 2'd0) begin
            same_armed:    assert (patched_armed == released_armed);
            same_in_valid: assert (patched_in_valid == released_in_valid);
            same_in_index: assert (patched_in_index == released_in_index);
            same_in_data:  assert (patched_in_data == released_in_data);
            if (rst_last) begin
                reset_disarms: assert (!released_armed && !released_in_valid);
            end
            if (!reset_began) begin
                gated_addend: assert (released_addend == (released_in_valid ? patched_addend : 32'h0));
            end
        end
    end

endmodule
