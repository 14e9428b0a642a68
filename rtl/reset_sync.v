// Reset synchronizer, active-high synchronous reset out.
module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_n;
        stage2 <= stage1;
    end

    // In test mode the port drives the reset directly, so that scan capture controls it.
    assign rst = test_mode ? ~rst_n : ~stage2;

endmodule
