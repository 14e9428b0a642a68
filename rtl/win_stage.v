// Window port register and window counter.
module win_stage (
    input  wire         clk,
    input  wire         rst,

    input  wire [127:0] win_data,
    input  wire         win_valid,

    output reg  [127:0] window,
    output reg          window_valid,
    output reg  [15:0]  window_num,         // number of the window in the register
    output reg  [15:0]  window_count        // number of the next window
);

    // PORT REGISTER
    always @(posedge clk) begin
        window <= win_data;
    end

    // WINDOW COUNTER
    always @(posedge clk) begin
        if (rst) begin
            window_valid <= 1'b0;
            window_num   <= 16'h0;
            window_count <= 16'h0;
        end else begin
            window_valid <= win_valid;
            if (win_valid) begin
                window_num   <= window_count;
                window_count <= window_count + 16'h1;
            end
        end
    end

endmodule
