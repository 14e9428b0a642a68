// Sticky full-scale flag of STATUS bit 5, as release 1.5 specifies it.
module full_scale_flag (
    input  wire        clk,
    input  wire [31:0] dac_data,
    input  wire        pending,         // core_cmd: request taken this cycle
    input  wire [9:0]  req_addr,
    input  wire [31:0] req_wdata,
    input  wire [3:0]  req_wstrb,
    input  wire        is_status,
    input  wire [31:0] local_rdata,
    output reg         flag,
    output wire [31:0] read_data
);

    // SET
    // dac_data is 0 in every cycle without dac_valid, so no valid term is needed.
    reg full_scale;
    integer i;

    always @(*) begin
        full_scale = 1'b0;
        for (i = 0; i < 4; i = i + 1) begin
            if (dac_data[8*i +: 8] == 8'h7f || dac_data[8*i +: 8] == 8'h80) begin
                full_scale = 1'b1;
            end
        end
    end

    // CLEAR
    // A request that is not a set access is a CONTROL write, and byte 0 carries bit 4.
    wire clear = pending & ~req_addr[9] & req_wstrb[0] & req_wdata[4];

    // Set wins over a clear in the same cycle.
    always @(posedge clk) begin
        if (full_scale) begin
            flag <= 1'b1;
        end else if (clear) begin
            flag <= 1'b0;
        end
    end

    assign read_data = {local_rdata[31:6], local_rdata[5] | (is_status & flag), local_rdata[4:0]};

endmodule
