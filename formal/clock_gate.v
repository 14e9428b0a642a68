// Clock gate of the library: enable latched while the clock is low.
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg open;

    always @(*) begin
        if (!clk) begin
            open = enable | test_enable;
        end
    end

    assign gated_clk = clk & open;

endmodule
