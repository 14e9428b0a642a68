// Core end of the configuration request handshake.
module core_cmd (
    input  wire         clk,
    input  wire         rst,
    input  wire         cfg_rst,            // cfg_clk domain, same clock family

    // request from cfg_regs, payload held while the request is open
    input  wire         req,
    input  wire         req_write,
    input  wire [9:0]   req_addr,
    input  wire [31:0]  req_wdata,
    input  wire [3:0]   req_wstrb,
    output reg          ack,

    // block commands, one-cycle pulses
    output reg          cmd_start,
    output reg          cmd_abort,

    // coefficient store
    output reg          set_read,
    output reg          set_write,
    output reg          load_req,
    output reg          store_req,
    output wire [5:0]   set_index,
    output wire [2:0]   set_word,
    output wire [31:0]  set_wdata,
    output wire [3:0]   set_wstrb,
    input  wire         op_done
);

    // CONTROL DECODE
    // Only the first of ABORT, START, STORE, LOAD is performed.
    wire [3:0] bits     = req_wdata[3:0] & {4{req_wstrb[0]}};
    wire       do_abort = bits[1];
    wire       do_start = bits[0] & ~bits[1];
    wire       do_store = bits[3] & ~bits[1] & ~bits[0];
    wire       do_load  = bits[2] & ~bits[3] & ~bits[1] & ~bits[0];
    wire       is_set   = req_addr[9];

    assign set_index = req_addr[8:3];
    assign set_word  = req_addr[2:0];
    assign set_wdata = req_wdata;
    assign set_wstrb = req_wstrb;

    // REQUEST SERVICE
    // The ack toggle is held clear while either domain is in reset, like the req toggle.
    reg  busy;
    wire hold    = rst | cfg_rst;
    wire pending = (req != ack) & ~busy;

    always @(posedge clk) begin
        if (hold) begin
            ack       <= 1'b0;
            busy      <= 1'b0;
            cmd_start <= 1'b0;
            cmd_abort <= 1'b0;
            set_read  <= 1'b0;
            set_write <= 1'b0;
            load_req  <= 1'b0;
            store_req <= 1'b0;
        end else begin
            cmd_start <= 1'b0;
            cmd_abort <= 1'b0;
            set_read  <= 1'b0;
            set_write <= 1'b0;
            load_req  <= 1'b0;
            store_req <= 1'b0;
            if (pending) begin
                if (is_set) begin
                    busy      <= 1'b1;
                    set_read  <= ~req_write;
                    set_write <= req_write;
                end else if (do_store | do_load) begin
                    busy      <= 1'b1;
                    store_req <= do_store;
                    load_req  <= do_load;
                end else begin
                    ack       <= ~ack;
                    cmd_start <= do_start;
                    cmd_abort <= do_abort;
                end
            end else if (busy & op_done) begin
                ack  <= ~ack;
                busy <= 1'b0;
            end
        end
    end

endmodule
