// Release 1.1's coef_store beside release 1.3's (power/coef_gate.patch), on the same inputs.
// Both start from the same state, as two copies of one chip would; the check is that they then
// hold the same state and drive the same ports in every step, for any inputs, scan_en and rst
// included. The set memory is cut at its read data: both copies read the same free word, and
// the memory's inputs (ce, we, addr, wdata) are compared instead, so that equal memory inputs in
// every cycle stand for equal memory contents.
module coef_gate (
    input  wire         rst,
    input  wire         scan_en,
    input  wire         set_read,
    input  wire         set_write,
    input  wire [5:0]   set_index,
    input  wire [2:0]   set_word,
    input  wire [31:0]  set_wdata,
    input  wire [3:0]   set_wstrb,
    input  wire         load_req,
    input  wire         store_req,
    input  wire [5:0]   load_set,
    input  wire [5:0]   store_set,
    input  wire [15:0]  load_count,
    input  wire         win_valid,
    input  wire [15:0]  window_count,
    input  wire [31:0]  gtot_data,
    input  wire         gtot_valid,
    input  wire [4:0]   step,
    input  wire [255:0] ram_rdata
);

    // One core clock edge every second step; the clock starts low, so every clock gate's latch
    // takes its enable in the first step.
    reg tick = 1'b0;

    always @($global_clock) begin
        tick <= ~tick;
    end

    wire clk = tick;

    wire         old_op_done;
    wire [31:0]  old_set_rdata;
    wire [383:0] old_working;
    wire [239:0] old_active;
    wire         old_load_pending;
    wire [1:0]   old_state;
    wire         old_op_read;
    wire         old_op_write;
    wire         old_ram_ce;
    wire         old_ram_we;
    wire [5:0]   old_ram_addr;
    wire [239:0] old_ram_wdata;
    wire [239:0] old_staging;
    wire [15:0]  old_load_at;
    wire         old_load_hit;
    wire         old_gtot_armed;
    wire         old_total_valid;
    wire         old_total_kill;
    wire [4:0]   old_total_index;
    wire [31:0]  old_total_word;
    wire         old_step_valid;
    wire         old_step_kill;
    wire [4:0]   old_step_index;
    wire [16:0]  old_clamped;
    wire [15:0]  old_current;
    wire         old_reload;
    wire [1247:0] old_all = {old_op_done, old_set_rdata, old_working, old_active, old_load_pending,
        old_state, old_op_read, old_op_write, old_ram_ce, old_ram_we, old_ram_addr, old_ram_wdata,
        old_staging, old_load_at, old_load_hit, old_gtot_armed, old_total_valid, old_total_kill,
        old_total_index, old_total_word, old_step_valid, old_step_kill, old_step_index, old_clamped,
        old_current, old_reload};

    wire         new_op_done;
    wire [31:0]  new_set_rdata;
    wire [383:0] new_working;
    wire [239:0] new_active;
    wire         new_load_pending;
    wire [1:0]   new_state;
    wire         new_op_read;
    wire         new_op_write;
    wire         new_ram_ce;
    wire         new_ram_we;
    wire [5:0]   new_ram_addr;
    wire [239:0] new_ram_wdata;
    wire [239:0] new_staging;
    wire [15:0]  new_load_at;
    wire         new_load_hit;
    wire         new_gtot_armed;
    wire         new_total_valid;
    wire         new_total_kill;
    wire [4:0]   new_total_index;
    wire [31:0]  new_total_word;
    wire         new_step_valid;
    wire         new_step_kill;
    wire [4:0]   new_step_index;
    wire [16:0]  new_clamped;
    wire [15:0]  new_current;
    wire         new_reload;
    wire [1247:0] new_all = {new_op_done, new_set_rdata, new_working, new_active, new_load_pending,
        new_state, new_op_read, new_op_write, new_ram_ce, new_ram_we, new_ram_addr, new_ram_wdata,
        new_staging, new_load_at, new_load_hit, new_gtot_armed, new_total_valid, new_total_kill,
        new_total_index, new_total_word, new_step_valid, new_step_kill, new_step_index, new_clamped,
        new_current, new_reload};

    coef_store u_old (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .set_read     (set_read),
        .set_write    (set_write),
        .set_index    (set_index),
        .set_word     (set_word),
        .set_wdata    (set_wdata),
        .set_wstrb    (set_wstrb),
        .load_req     (load_req),
        .store_req    (store_req),
        .load_set     (load_set),
        .store_set    (store_set),
        .load_count   (load_count),
        .op_done      (old_op_done),
        .set_rdata    (old_set_rdata),
        .win_valid    (win_valid),
        .window_count (window_count),
        .gtot_data    (gtot_data),
        .gtot_valid   (gtot_valid),
        .step         (step),
        .working      (old_working),
        .active       (old_active),
        .load_pending (old_load_pending),
        .ram_rdata    (ram_rdata),
        .state        (old_state),
        .op_read      (old_op_read),
        .op_write     (old_op_write),
        .ram_ce       (old_ram_ce),
        .ram_we       (old_ram_we),
        .ram_addr     (old_ram_addr),
        .ram_wdata    (old_ram_wdata),
        .staging      (old_staging),
        .load_at      (old_load_at),
        .load_hit     (old_load_hit),
        .gtot_armed   (old_gtot_armed),
        .total_valid  (old_total_valid),
        .total_kill   (old_total_kill),
        .total_index  (old_total_index),
        .total_word   (old_total_word),
        .step_valid   (old_step_valid),
        .step_kill    (old_step_kill),
        .step_index   (old_step_index),
        .clamped      (old_clamped),
        .current      (old_current),
        .reload       (old_reload)
    );

    coef_store_lp u_new (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .set_read     (set_read),
        .set_write    (set_write),
        .set_index    (set_index),
        .set_word     (set_word),
        .set_wdata    (set_wdata),
        .set_wstrb    (set_wstrb),
        .load_req     (load_req),
        .store_req    (store_req),
        .load_set     (load_set),
        .store_set    (store_set),
        .load_count   (load_count),
        .op_done      (new_op_done),
        .set_rdata    (new_set_rdata),
        .win_valid    (win_valid),
        .window_count (window_count),
        .gtot_data    (gtot_data),
        .gtot_valid   (gtot_valid),
        .step         (step),
        .working      (new_working),
        .active       (new_active),
        .load_pending (new_load_pending),
        .ram_rdata    (ram_rdata),
        .state        (new_state),
        .op_read      (new_op_read),
        .op_write     (new_op_write),
        .ram_ce       (new_ram_ce),
        .ram_we       (new_ram_we),
        .ram_addr     (new_ram_addr),
        .ram_wdata    (new_ram_wdata),
        .staging      (new_staging),
        .load_at      (new_load_at),
        .load_hit     (new_load_hit),
        .gtot_armed   (new_gtot_armed),
        .total_valid  (new_total_valid),
        .total_kill   (new_total_kill),
        .total_index  (new_total_index),
        .total_word   (new_total_word),
        .step_valid   (new_step_valid),
        .step_kill    (new_step_kill),
        .step_index   (new_step_index),
        .clamped      (new_clamped),
        .current      (new_current),
        .reload       (new_reload)
    );

    // Same state at the start; every port, register and memory input the same in every step.
    always @(*) begin
        if ($initstate) begin
            assume (old_all == new_all);
        end
        assert (old_all == new_all);
    end

    // Reached in the cover task: release 1.3's write data and staged set each take a new value
    // on a core clock edge, so each new gate has opened.
    reg         edge_seen = 1'b0;
    reg [239:0] wdata_before;
    reg [239:0] staging_before;

    always @(posedge clk) begin
        edge_seen      <= 1'b1;
        wdata_before   <= new_ram_wdata;
        staging_before <= new_staging;
    end

    always @(*) begin
        cover (edge_seen && new_ram_wdata != wdata_before);
        cover (edge_seen && new_staging != staging_before);
    end

endmodule

// Set memory, cut at its read data: the copies read the harness's ram_rdata instead.
module sram_64x256 (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   addr,
    input  wire [255:0] wdata,
    output wire [255:0] rdata
);

    assign rdata = 256'd0;

endmodule
