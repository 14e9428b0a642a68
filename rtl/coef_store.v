// Coefficient-set memory, working coefficients and the active copy for the FIR.
module coef_store #(
    parameter TAPS = 6
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,

    // set accesses, one at a time, payload held until op_done
    input  wire                 set_read,       // pulse
    input  wire                 set_write,      // pulse
    input  wire [5:0]           set_index,
    input  wire [2:0]           set_word,
    input  wire [31:0]          set_wdata,
    input  wire [3:0]           set_wstrb,
    input  wire                 load_req,       // pulse
    input  wire                 store_req,      // pulse
    input  wire [5:0]           load_set,
    input  wire [5:0]           store_set,
    input  wire [15:0]          load_count,
    output reg                  op_done,        // pulse
    output reg  [31:0]          set_rdata,

    // window on the port and its number
    input  wire                 win_valid,
    input  wire [15:0]          window_count,

    // lane total
    input  wire [31:0]          gtot_data,
    input  wire                 gtot_valid,
    input  wire [4:0]           step,

    output wire [64*TAPS-1:0]   working,        // w[f] at [16f+15:16f]
    output reg  [40*TAPS-1:0]   active,         // c[f] at [10f+9:10f]
    output reg                  load_pending
);

    localparam NCOEF = 4 * TAPS;
    localparam FW    = 40 * TAPS;               // used bits of a set row
    localparam NBYTE = 5 * TAPS;

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] READ  = 2'd1;
    localparam [1:0] DATA  = 2'd2;
    localparam [1:0] WRITE = 2'd3;

    genvar f;
    genvar b;

    // WORKING FIELDS
    wire [FW-1:0] fields;

    generate
        for (f = 0; f < NCOEF; f = f + 1) begin : g_field
            assign fields[10*f +: 10] = working[16*f + 6 +: 10];
        end
    endgenerate

    // SET MEMORY
    reg  [1:0]    state;
    reg           op_read;
    reg           op_write;
    reg           ram_ce;
    reg           ram_we;
    reg  [5:0]    ram_addr;
    reg  [FW-1:0] ram_wdata;
    wire [255:0]  ram_rdata;

    sram_64x256 u_sets (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata ({{(256-FW){1'b0}}, ram_wdata}),
        .rdata (ram_rdata)
    );

    // Bits above the last field are random in a fresh macro, so reads mask them.
    wire [255:0] row_mask = {{(256-FW){1'b0}}, {FW{1'b1}}};
    wire [255:0] row_read = ram_rdata & row_mask;
    wire [FW-1:0] merged;

    generate
        for (b = 0; b < NBYTE; b = b + 1) begin : g_merge
            wire hit = ({29'd0, set_word} == b / 4) & set_wstrb[b % 4];

            assign merged[8*b +: 8] = hit ? set_wdata[8*(b % 4) +: 8] : ram_rdata[8*b +: 8];
        end
    endgenerate

    // SET ACCESS SEQUENCE
    reg  [FW-1:0] staging;
    reg  [15:0]   load_at;
    wire          stage_load = (state == DATA) & ~op_read & ~op_write;

    always @(posedge clk) begin
        if (rst) begin
            state    <= IDLE;
            op_read  <= 1'b0;
            op_write <= 1'b0;
            ram_ce   <= 1'b0;
            ram_we   <= 1'b0;
            op_done  <= 1'b0;
        end else begin
            op_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (set_read | set_write | load_req) begin
                        state    <= READ;
                        op_read  <= set_read;
                        op_write <= set_write;
                        ram_ce   <= 1'b1;
                        ram_we   <= 1'b0;
                    end else if (store_req) begin
                        state    <= WRITE;
                        ram_ce   <= 1'b1;
                        ram_we   <= 1'b1;
                    end
                end
                READ: begin
                    state  <= DATA;
                    ram_ce <= 1'b0;
                end
                DATA: begin
                    if (op_write) begin
                        state  <= WRITE;
                        ram_ce <= 1'b1;
                        ram_we <= 1'b1;
                    end else begin
                        state   <= IDLE;
                        op_done <= 1'b1;
                    end
                end
                default: begin
                    state   <= IDLE;
                    ram_ce  <= 1'b0;
                    ram_we  <= 1'b0;
                    op_done <= 1'b1;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == IDLE) begin
            ram_addr <= load_req ? load_set : (store_req ? store_set : set_index);
        end
        if ((state == IDLE) & store_req) begin
            ram_wdata <= fields;
        end else if ((state == DATA) & op_write) begin
            ram_wdata <= merged;
        end
        if ((state == DATA) & op_read) begin
            set_rdata <= row_read[32*set_word +: 32];
        end
        if (stage_load) begin
            staging <= ram_rdata[FW-1:0];
            load_at <= load_count;
        end
    end

    // ARMED LOAD
    // The count is compared with the window on the port, so that window enters the
    // window register as the active copy changes and is the first computed with the new set.
    // win_valid arrives late, so load_hit holds the compare a cycle ahead and the port
    // only meets one gate on its way to the coefficient registers.
    reg         load_hit;                       // load_pending and window_count == load_at
    wire        load_apply = load_hit & win_valid & ~rst;
    wire [15:0] at_next    = stage_load ? load_count : load_at;
    wire        hit_stay   = (stage_load | load_pending) & (window_count == at_next);
    wire        hit_step   = (stage_load | (load_pending & ~load_hit)) & (window_count + 16'd1 == at_next);

    always @(posedge clk) begin
        if (rst) begin
            load_pending <= 1'b0;
            load_hit     <= 1'b0;
        end else begin
            load_hit <= win_valid ? hit_step : hit_stay;
            if (stage_load) begin
                load_pending <= 1'b1;
            end else if (load_apply) begin
                load_pending <= 1'b0;
            end
        end
    end

    // LANE TOTAL PORT REGISTER
    // After reset the word index is unknown until a cycle without valid, so words are dropped.
    reg        gtot_armed;
    reg        total_valid;
    reg        total_kill;
    reg  [4:0] total_index;                     // saturates at NCOEF
    reg  [31:0] total_word;
    wire       total_accept = gtot_valid & gtot_armed;
    wire [4:0] next_index   = ~total_valid ? 5'd0 :
                              (total_index == NCOEF[4:0]) ? total_index : total_index + 5'd1;

    // A load kills every word still in this pipeline and the rest of its sequence, and
    // the reload with them. Words that passed the port before the load would have been
    // overwritten by it anyway, so the result is as if the load won at the port.
    always @(posedge clk) begin
        if (rst) begin
            gtot_armed  <= 1'b0;
            total_valid <= 1'b0;
            total_kill  <= 1'b0;
            total_index <= 5'd0;
        end else begin
            gtot_armed  <= gtot_armed | ~gtot_valid;
            total_valid <= total_accept;
            total_kill  <= total_accept & (load_apply | (total_valid & total_kill));
            total_index <= next_index;
        end
    end

    always @(posedge clk) begin
        total_word <= gtot_data;
    end

    // SHIFT AND CLAMP
    // The shifted total is clamped to 17 bits. Any value beyond that saturates the
    // 16-bit result anyway, so the outcome equals the full-width sum.
    wire signed [31:0] total_signed = total_word;
    wire signed [31:0] shifted      = total_signed >>> step;
    wire               above        = ~shifted[31] & (|shifted[30:16]);
    wire               below        = shifted[31] & ~(&shifted[30:16]);
    reg                step_valid;
    reg                step_kill;
    reg         [4:0]  step_index;
    reg         [16:0] clamped;
    reg         [15:0] current;

    always @(posedge clk) begin
        if (rst) begin
            step_valid <= 1'b0;
            step_kill  <= 1'b0;
        end else begin
            step_valid <= total_valid;
            step_kill  <= total_kill | load_apply;
        end
    end

    // The coefficient is read here, a cycle early. The only word that can write in the
    // same cycle is the one ahead of it in the sequence, which has another index.
    always @(posedge clk) begin
        step_index <= total_index;
        clamped    <= above ? 17'h0ffff : (below ? 17'h10000 : shifted[16:0]);
        current    <= working[16*total_index +: 16];
    end

    // ADD AND SATURATE
    wire signed [17:0] sum        = {{2{current[15]}}, current} + {clamped[16], clamped};
    wire               high       = ~sum[17] & (sum[16] | sum[15]);
    wire               low        = sum[17] & ~(sum[16] & sum[15]);
    wire        [15:0] updated    = high ? 16'h7fff : (low ? 16'h8000 : sum[15:0]);
    wire               word_valid = step_valid & ~step_kill & (step_index < NCOEF[4:0]);
    reg                reload;

    always @(posedge clk) begin
        if (rst) begin
            reload <= 1'b0;
        end else begin
            reload <= word_valid & ~load_apply & (step_index == NCOEF[4:0] - 5'd1);
        end
    end

    // WORKING COEFFICIENTS
    // Each coefficient has its own gate, so the late load_apply only meets the gate
    // enables and a final 2:1 select, and no hold mux is needed.
    generate
        for (f = 0; f < NCOEF; f = f + 1) begin : g_working
            wire       word_hit = word_valid & (step_index == f);
            wire       working_clk;
            reg [15:0] value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (rst | load_apply | word_hit),
                .test_enable (scan_en),
                .gated_clk   (working_clk)
            );

            always @(posedge working_clk) begin
                if (rst) begin
                    value <= 16'h0;
                end else if (load_apply) begin
                    value <= {staging[10*f +: 10], 6'b0};
                end else begin
                    value <= updated;
                end
            end

            assign working[16*f +: 16] = value;
        end
    endgenerate

    // ACTIVE COPY
    // A load on the reload edge wins and the reload is dropped.
    wire active_clk;

    clock_gate u_active_gate (
        .clk         (clk),
        .enable      (rst | load_apply | reload),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always @(posedge active_clk) begin
        if (rst) begin
            active <= {FW{1'b0}};
        end else if (load_apply) begin
            active <= staging;
        end else if (reload) begin
            active <= fields;
        end
    end

endmodule
