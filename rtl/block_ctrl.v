// Block phases: capture, loopback, accumulate, done.
module block_ctrl (
    input  wire        clk,
    input  wire        rst,

    // commands from the cfg request port, one-cycle pulses
    input  wire        cmd_start,
    input  wire        cmd_abort,
    input  wire [15:0] capture_start,      // sampled with cmd_start
    input  wire [15:0] accum_start,        // sampled with cmd_start

    // window register of win_stage
    input  wire        window_valid,
    input  wire [15:0] window_num,

    // LMS engine
    input  wire        lms_done,           // pulse after the last MAC
    output wire        lms_start,          // pulse, fixed delay after the accumulate-start window

    // capture writes of the window now in the window register
    output wire        cap_we,
    output wire [10:0] cap_row,

    output wire [2:0]  phase,              // 0 idle, 1 wait, 2 capture, 3 loopback, 4 accumulate, 5 done
    output wire [15:0] capture_base,       // capture_start latched at cmd_start
    output wire [15:0] block_cycles        // cycles from the accumulate-start window to the done phase
);

    localparam [2:0] IDLE       = 3'd0;
    localparam [2:0] WAIT       = 3'd1;
    localparam [2:0] CAPTURE    = 3'd2;
    localparam [2:0] LOOPBACK   = 3'd3;
    localparam [2:0] ACCUMULATE = 3'd4;
    localparam [2:0] DONE       = 3'd5;

    reg [2:0]  state;
    reg [15:0] capture_num;
    reg [15:0] accum_num;
    reg [10:0] row;
    reg [3:0]  launch;                     // accumulate-start window travelling to lms_start
    reg [15:0] cycles;

    // WINDOW MATCHES
    wire capture_hit = window_valid & (state == WAIT) & (window_num == capture_num);
    wire accum_hit   = window_valid & (state == LOOPBACK) & (window_num == accum_num);
    wire capture_we  = capture_hit | (window_valid & (state == CAPTURE));
    wire last_row    = capture_we & (row == 11'd2047);

    // A done pulse of an engine run left over from an aborted block can arrive before
    // the new lms_start takes effect, so it is ignored until the launch has gone out.
    wire finished = (state == ACCUMULATE) & lms_done & (launch == 4'd0);

    // PHASE
    always @(posedge clk) begin
        if (rst | cmd_abort) begin
            state <= IDLE;
        end else if (cmd_start) begin
            state <= WAIT;
        end else if (capture_hit) begin
            state <= CAPTURE;
        end else if (last_row) begin
            state <= LOOPBACK;
        end else if (accum_hit) begin
            state <= ACCUMULATE;
        end else if (finished) begin
            state <= DONE;
        end
    end

    // BLOCK NUMBERS
    always @(posedge clk) begin
        if (rst) begin
            capture_num <= 16'd0;
            accum_num   <= 16'd0;
        end else if (cmd_start) begin
            capture_num <= capture_start;
            accum_num   <= accum_start;
        end
    end

    // CAPTURE ROW
    always @(posedge clk) begin
        if (rst | cmd_start) begin
            row <= 11'd0;
        end else if (capture_we) begin
            row <= row + 11'd1;
        end
    end

    // LMS LAUNCH
    always @(posedge clk) begin
        if (rst | cmd_start | cmd_abort) begin
            launch <= 4'd0;
        end else begin
            launch <= {launch[2:0], accum_hit};
        end
    end

    // BLOCK CYCLES
    // Counted from the cycle in which the accumulate-start window is on win_data (accum_hit
    // sees it a cycle later, in the window register) to the first cycle of the done phase,
    // in which the chain adds the gradients: the finished cycle counts too.
    always @(posedge clk) begin
        if (rst | cmd_start) begin
            cycles <= 16'd0;
        end else if (accum_hit) begin
            cycles <= 16'd2;
        end else if (state == ACCUMULATE) begin
            cycles <= cycles + 16'd1;
        end
    end

    assign lms_start    = launch[3];
    assign cap_we       = capture_we;
    assign cap_row      = row;
    assign phase        = state;
    assign capture_base = capture_num;
    assign block_cycles = cycles;

endmodule
