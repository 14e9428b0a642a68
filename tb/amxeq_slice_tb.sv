`timescale 1ns/1ps

module amxeq_slice_tb;

    localparam int NCOEF_MAX = 24;
    localparam int ROWS = 2048;
    localparam int LB_BYTES = 4 * ROWS;
    localparam int FILL_LIMIT = 40;          // accepted LMS pipeline fill beyond 2,048 x 2*taps
    localparam int RING = 64;
    localparam int AXI_TIMEOUT = 4000;
    localparam int LOOPBACK_MAX = 65536 - ROWS;   // windows from the end of capture to ACCUM_START
    localparam int GAP_SLACK = 1000;         // windows for receiver latency and register reads in the workload
    localparam realtime DRIVE = 0.1ns;       // inputs change after the edge to stay clear of gated clocks
    localparam real EDGE_GUARD = 0.05;       // ns kept clear of an edge that a synchronizer samples

    // REGISTER ADDRESSES
    localparam logic [11:0] A_ID = 12'h000;
    localparam logic [11:0] A_CONTROL = 12'h004;
    localparam logic [11:0] A_STATUS = 12'h008;
    localparam logic [11:0] A_CAPTURE = 12'h00C;
    localparam logic [11:0] A_ACCUM = 12'h010;
    localparam logic [11:0] A_LOADCNT = 12'h014;
    localparam logic [11:0] A_SETSEL = 12'h018;
    localparam logic [11:0] A_STEP = 12'h01C;
    localparam logic [11:0] A_WINCNT = 12'h020;
    localparam logic [11:0] A_LBCNT = 12'h024;
    localparam logic [11:0] A_DROP = 12'h028;
    localparam logic [11:0] A_BLOCK = 12'h02C;
    localparam logic [11:0] A_WORKING = 12'h100;
    localparam logic [11:0] A_SET = 12'h800;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam logic [31:0] C_START = 32'h1;
    localparam logic [31:0] C_ABORT = 32'h2;
    localparam logic [31:0] C_LOAD = 32'h4;
    localparam logic [31:0] C_STORE = 32'h8;
    localparam logic [31:0] BYTES = 32'h8C4A2E17;    // four different bytes

    // block phases as STATUS.PHASE reads them
    localparam int P_IDLE = 0;
    localparam int P_WAIT = 1;
    localparam int P_CAPTURE = 2;
    localparam int P_LOOPBACK = 3;
    localparam int P_ACCUM = 4;
    localparam int P_DONE = 5;

    // core domain state of a cycle, seen from the ports
    localparam int S_RUN = 0;
    localparam int S_RESET = 1;
    localparam int S_AMBIG = 2;

    // expectation kinds
    localparam int K_NONE = 0;
    localparam int K_VALID = 1;
    localparam int K_MAYBE = 2;

    // monitor word tags
    localparam int T_GAP = 0;
    localparam int T_LB = 1;      // sent in the loopback phase
    localparam int T_OUT = 2;     // sent outside the loopback phase, dropped
    localparam int T_LOST = 3;    // lost in a reset
    localparam int T_DUP = 4;     // may be lost, repeats a written byte
    localparam int T_EDGE = 5;    // sent at the ends of the loopback phase, may arrive after it

    // CLOCKS
    logic core_clk = 1'b0;
    logic cfg_clk = 1'b0;
    logic mon_clk = 1'b0;
    real core_half = 0.457;
    real mon_half = 3.2;
    real core_period = 0.914;                // ns, functional clocks
    real mon_period = 6.4;
    int reset_min = 44;                      // core cycles in 40 ns
    bit limit_runs = 1'b0;
    bit shift_clocks = 1'b0;                 // all three clocks at 10 ns for scan shift
    bit scan_phase = 1'b0;                   // outputs are not judged from scan shift until the resets act
    real core_edge_time = 0.0;
    real mon_edge_time = 0.0;

    // Delays round to whole picoseconds, so the half period is rounded here and every count derived
    // from the period sees the clock as it runs (914 ps for 914.286 ps, 854 ps for 853.333 ps).
    // The faster grade leaves only about 2,048 windows of the loopback phase beside the 8,192 samples,
    // so its runs also check the loopback limit.
    initial begin : core_clock
        real period;
        int period_ps;
        period = 0.9142857;
        if ($value$plusargs("period_ns=%f", period)) ;
        period_ps = 2 * int'(period * 500.0);
        core_half = real'(period_ps) / 2000.0;
        core_period = real'(period_ps) / 1000.0;
        reset_min = (40000 + period_ps - 1) / period_ps;
        limit_runs = period_ps < 900;
        #1.0;
        forever begin
            core_clk = 1'b1;
            cfg_clk = shift_clocks | ~cfg_clk;
            #(core_half);
            core_clk = 1'b0;
            if (shift_clocks) cfg_clk = 1'b0;
            #(core_half);
        end
    end

    initial begin : monitor_clock
        #2.37;
        forever begin
            mon_clk = 1'b1;
            #(mon_half);
            mon_clk = 1'b0;
            #(mon_half);
        end
    end

    // DUT PORTS
    logic core_rst_n = 1'b0;
    logic cfg_rst_n = 1'b0;
    logic mon_rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [7:0] scan_in = 8'h00;
    wire [7:0] scan_out;

    logic [127:0] win_data = '0;
    logic win_valid = 1'b0;
    logic [31:0] gtot_data = '0;
    logic gtot_valid = 1'b0;
    wire [31:0] dac_data;
    wire dac_valid;
    logic [31:0] chain_in_data = '0;
    logic chain_in_valid = 1'b0;
    wire [31:0] chain_out_data;
    wire chain_out_valid;

    logic [11:0] s_axi_awaddr = '0;
    logic s_axi_awvalid = 1'b0;
    wire s_axi_awready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0] s_axi_wstrb = '0;
    logic s_axi_wvalid = 1'b0;
    wire s_axi_wready;
    wire [1:0] s_axi_bresp;
    wire s_axi_bvalid;
    logic s_axi_bready = 1'b0;
    logic [11:0] s_axi_araddr = '0;
    logic s_axi_arvalid = 1'b0;
    wire s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;
    wire s_axi_rvalid;
    logic s_axi_rready = 1'b0;

    logic [25:0] mon_data = '0;
    logic mon_valid = 1'b0;

    amxeq_slice dut (
        .core_clk        (core_clk),
        .cfg_clk         (cfg_clk),
        .mon_clk         (mon_clk),
        .core_rst_n      (core_rst_n),
        .cfg_rst_n       (cfg_rst_n),
        .mon_rst_n       (mon_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .win_data        (win_data),
        .win_valid       (win_valid),
        .gtot_data       (gtot_data),
        .gtot_valid      (gtot_valid),
        .dac_data        (dac_data),
        .dac_valid       (dac_valid),
        .chain_in_data   (chain_in_data),
        .chain_in_valid  (chain_in_valid),
        .chain_out_data  (chain_out_data),
        .chain_out_valid (chain_out_valid),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .mon_data        (mon_data),
        .mon_valid       (mon_valid)
    );

    // RANDOM NUMBERS
    // A private generator keeps every run repeatable from +seed alone.
    longint unsigned rng_state = 64'h9E3779B97F4A7C15;

    function automatic logic [31:0] rand32();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 7);
        rng_state = rng_state ^ (rng_state << 17);
        return rng_state[63:32];
    endfunction

    function automatic int rand_range(int low, int high);
        return low + int'(rand32() % (high - low + 1));
    endfunction

    function automatic logic [127:0] rand128();
        return {rand32(), rand32(), rand32(), rand32()};
    endfunction

    // ERROR REPORTING
    string test_name = "workload";
    int errors = 0;
    bit finished = 1'b0;
    longint cycle = 0;

    task automatic finish_bench();
        if (!finished) begin
            finished = 1'b1;
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("%0d errors", errors);
                $display("BENCH FAIL");
            end
            $finish;
        end
    endtask

    function automatic void fail(string message);
        errors++;
        if (errors <= 30) begin
            $display("ERROR %0.3f ns cycle %0d %s: %s", $realtime, cycle, test_name, message);
        end
    endfunction

    always @(posedge core_clk) begin
        if (errors >= 30 && !finished) begin
            finish_bench();
        end
    end

    // REFERENCE FUNCTIONS
    function automatic int sample_of(logic [127:0] window, int i);
        return int'($signed(window[8 * i +: 8]));
    endfunction

    function automatic int field_of(logic [255:0] row, int f);
        return int'($signed(row[10 * f +: 10]));
    endfunction

    function automatic int saturate(longint value, int low, int high);
        if (value < low) return low;
        if (value > high) return high;
        return int'(value);
    endfunction

    function automatic logic [31:0] fir_word(logic [127:0] window, logic [255:0] active);
        logic [31:0] word;
        int own_filter;
        int cross_filter;
        longint acc;
        for (int j = 0; j < 4; j++) begin
            own_filter = (j % 2 == 0) ? 0 : 3;
            cross_filter = (j % 2 == 0) ? 1 : 2;
            acc = 0;
            for (int k = 0; k < taps; k++) begin
                acc += field_of(active, own_filter * taps + k) * sample_of(window, 12 + j - 2 * k);
                acc += field_of(active, cross_filter * taps + k) * sample_of(window, 11 + j - 2 * k);
            end
            word[8 * j +: 8] = 8'(saturate((acc + 128) >>> 8, -128, 127));
        end
        return word;
    endfunction

    function automatic logic [255:0] row_mask();
        logic [255:0] mask;
        mask = '0;
        for (int b = 0; b < 40 * taps; b++) mask[b] = 1'b1;
        return mask;
    endfunction

    function automatic logic [255:0] merge_word(logic [255:0] row, int word, logic [31:0] data, logic [3:0] strb);
        for (int b = 0; b < 4; b++) begin
            if (strb[b]) row[32 * word + 8 * b +: 8] = data[8 * b +: 8];
        end
        return row & row_mask();
    endfunction

    function automatic logic [7:0] clip(logic [7:0] sample);
        return (sample == 8'h80) ? 8'h81 : sample;
    endfunction

    function automatic logic [25:0] mon_word(int position, int number, logic [7:0] sample);
        return {2'(position), 16'(number), sample};
    endfunction

    // VECTOR FILES
    logic [255:0] fir_sets [0:5];
    logic [127:0] fir_windows [0:63];
    logic [31:0] fir_dac [0:383];
    logic [39:0] merge_writes [0:34];
    logic [31:0] merge_row [0:7];
    logic [31:0] merge_dac [0:63];
    logic [255:0] wl_sets [0:3];
    logic [127:0] wl_windows [0:ROWS-1];
    logic [31:0] wl_dac [0:ROWS-1];
    logic [27:0] wl_mon [0:8447];
    logic [31:0] wl_counts [0:6];
    logic [31:0] wl_grad [0:NCOEF_MAX-1];
    logic [63:0] wl_chain [0:NCOEF_MAX-1];
    logic [31:0] wl_gtot [0:NCOEF_MAX-1];
    logic [15:0] wl_working [0:NCOEF_MAX-1];
    logic [31:0] wl_store [0:7];
    logic [127:0] ext_windows [0:ROWS-1];
    logic [31:0] ext_grad [0:NCOEF_MAX-1];
    logic [63:0] ext_chain [0:NCOEF_MAX-1];

    initial begin
        $readmemh("tests/cases/fir_windows.hex", fir_windows);
        $readmemh("tests/cases/wl_windows.hex", wl_windows);
        $readmemh("tests/cases/ext_windows.hex", ext_windows);
    end

    // The DUT runs with its default TAPS, which ID tells, so the files of that TAPS are read after reset.
    int taps = 5;
    int ncoef = 20;
    int row_cycles = ROWS * 10;

    function automatic string case_file(string name);
        return $sformatf("tests/cases/%s_t%0d.hex", name, taps);
    endfunction

    task automatic learn_taps(input logic [31:0] id);
        if (id[31:4] !== 28'h414D581 || id[3:0] < 3 || id[3:0] > 6) begin
            fail($sformatf("ID reads %h", id));
            finish_bench();
        end
        taps = int'(id[3:0]);
        ncoef = 4 * taps;
        row_cycles = ROWS * 2 * taps;
        $readmemh(case_file("fir_sets"), fir_sets);
        $readmemh(case_file("fir_dac"), fir_dac);
        $readmemh(case_file("merge_writes"), merge_writes);
        $readmemh(case_file("merge_row"), merge_row);
        $readmemh(case_file("merge_dac"), merge_dac);
        $readmemh(case_file("wl_sets"), wl_sets);
        $readmemh(case_file("wl_dac"), wl_dac);
        $readmemh(case_file("wl_counts"), wl_counts);
        $readmemh(case_file("wl_mon"), wl_mon, 0, int'(wl_counts[1]) - 1);
        $readmemh(case_file("wl_grad"), wl_grad, 0, ncoef - 1);
        $readmemh(case_file("wl_chain"), wl_chain, 0, ncoef - 1);
        $readmemh(case_file("wl_gtot"), wl_gtot, 0, ncoef - 1);
        $readmemh(case_file("wl_working"), wl_working, 0, ncoef - 1);
        $readmemh(case_file("wl_store"), wl_store);
        $readmemh(case_file("ext_grad"), ext_grad, 0, ncoef - 1);
        $readmemh(case_file("ext_chain"), ext_chain, 0, ncoef - 1);
    endtask

    // MODEL STATE
    // coefficients
    logic [255:0] active = '0;           // 10-bit fields
    int working [NCOEF_MAX];
    logic [255:0] reload_next = '0;
    bit reload_pending = 1'b0;
    longint reload_at = 0;
    bit load_armed = 1'b0;
    logic [15:0] load_at = '0;
    logic [255:0] load_row = '0;
    int set_tag = 0;

    // configuration registers and coefficient sets
    logic [15:0] reg_capture = '0;
    logic [15:0] reg_accum = '0;
    logic [15:0] reg_loadcnt = '0;
    logic [11:0] reg_setsel = '0;
    logic [4:0] reg_step = '0;
    logic [255:0] set_mem [64];
    bit set_known [64];

    // windows and block
    logic [15:0] win_count = '0;
    int blk = P_IDLE;
    logic [15:0] cap_start = '0;
    logic [15:0] acc_start = '0;
    int cap_row = 0;
    longint cap_end_cycle = 0;
    real cap_end_time = 0.0;
    longint acc_cycle = 0;
    logic [127:0] cap_win [ROWS];
    logic [7:0] lb_byte [LB_BYTES];          // row * 4 + position
    int lb_count = 0;
    int drop_count = 0;
    int drop_slack = 0;                  // words that may or may not have been counted
    int late_words = 0;                  // loopback words that leave the FIFO after the phase
    bit exp_early = 1'b0;
    bit early_unknown = 1'b0;
    bit exp_overflow = 1'b0;
    int grad [NCOEF_MAX];
    int done_state = 0;                  // 0 before done, 1 done, 2 either

    // window source
    bit win_enable = 1'b0;
    int win_gap_pct = 0;
    bit win_once = 1'b0;
    logic [15:0] pause_num = '0;
    int pause_left = 0;
    logic [127:0] plan_win [0:65535];
    bit plan_has [0:65535];
    logic [31:0] plan_dac [0:65535];
    bit plan_dac_has [0:65535];

    // chain and lane total
    logic [32:0] chain_q [$];
    logic [32:0] gtot_q [$];
    int chain_index = 0;
    bit chain_blocked = 1'b1;
    int gtot_index = 0;
    bit gtot_blocked = 1'b1;
    bit gtot_load_hit = 1'b0;
    longint chain_first_added = -1;
    longint chain_last_passed = -1;
    longint chain_from = 0;              // chain_q waits until this cycle
    longint done_from = -1;              // cycle in which the model enters the done phase

    // expectations, ring indexed by cycle
    int dac_kind [RING];
    logic [31:0] dac_a [RING];
    int chain_kind [RING];
    logic [31:0] chain_a [RING];
    logic [31:0] chain_b [RING];
    bit chain_either [RING];
    bit chain_switched = 1'b0;

    // chain words counted at the output as added or passed
    bit tally_on = 1'b0;
    bit chain_tally [RING];
    logic [31:0] chain_sent [RING];
    int tally_added = 0;
    int tally_passed = 0;

    // resets, in core cycles
    bit [2:0] rst_hold = 3'b111;         // {mon, cfg, core}, 1 holds the port low
    bit [2:0] pulse_mask = 3'b000;
    int pulse_left = 0;
    bit [2:0] port_low = 3'b111;
    longint core_fall = 0;
    longint core_rise = -1;
    longint cfg_fall = 0;
    longint cfg_rise = -1;
    longint mon_fall = 0;
    longint mon_rise = -1;

    // measurements
    bit measure = 1'b0;
    longint lat_q [$];
    int lat_tag_q [$];
    int lat_max = 0;
    int lat_sets = 0;
    int lat_last_tag = -1;
    longint chain_lat_q [$];
    int chain_lat_max = 0;
    bit spc_on = 1'b0;
    longint spc_cycles = 0;
    longint spc_valid = 0;
    int block_cycles = 0;

    initial begin
        for (int i = 0; i < RING; i++) begin
            dac_kind[i] = K_NONE;
            dac_a[i] = '0;
            chain_kind[i] = K_NONE;
            chain_a[i] = '0;
            chain_b[i] = '0;
            chain_either[i] = 1'b0;
            chain_tally[i] = 1'b0;
        end
        for (int f = 0; f < ncoef; f++) begin
            working[f] = 0;
            grad[f] = 0;
        end
        for (int s = 0; s < 64; s++) begin
            set_mem[s] = '0;
            set_known[s] = 1'b0;
        end
        for (int n = 0; n < 65536; n++) begin
            plan_has[n] = 1'b0;
            plan_dac_has[n] = 1'b0;
            plan_win[n] = '0;
            plan_dac[n] = '0;
        end
        for (int r = 0; r < ROWS; r++) begin
            cap_win[r] = '0;
            for (int j = 0; j < 4; j++) lb_byte[4 * r + j] = 8'h80;
        end
    end

    // In test mode the core leaves reset at the first edge after the port rises.
    function automatic int core_state(longint c);
        if (port_low[0] && c >= core_fall) return S_RESET;
        if (test_mode) return S_RUN;
        if (c < core_rise + 2) return S_RESET;
        if (c < core_rise + 4) return S_AMBIG;
        return S_RUN;
    endfunction

    function automatic logic [255:0] active_of_working();
        logic [255:0] row;
        row = '0;
        for (int f = 0; f < ncoef; f++) row[10 * f +: 10] = 10'(working[f] >>> 6);
        return row;
    endfunction

    function automatic void clear_block_model();
        lb_count = 0;
        drop_count = 0;
        drop_slack = 0;
        late_words = 0;
        exp_early = 1'b0;
        early_unknown = 1'b0;
        exp_overflow = 1'b0;
        done_state = 0;
        for (int r = 0; r < ROWS; r++) begin
            for (int j = 0; j < 4; j++) lb_byte[4 * r + j] = 8'h80;
        end
    endfunction

    function automatic void model_core_reset();
        win_count = '0;
        active = '0;
        for (int f = 0; f < ncoef; f++) begin
            working[f] = 0;
            grad[f] = 0;
        end
        reload_pending = 1'b0;
        load_armed = 1'b0;
        set_tag++;
        blk = P_IDLE;
        clear_block_model();
        chain_index = 0;
        chain_blocked = 1'b1;
        gtot_index = 0;
        gtot_blocked = 1'b1;
        gtot_load_hit = 1'b0;
        pause_left = 0;
        lat_q.delete();
        lat_tag_q.delete();
        chain_lat_q.delete();
        // the window of the previous cycle is flushed by the reset
        dac_kind[(cycle + 5) % RING] = K_NONE;
    endfunction

    function automatic void model_cfg_reset();
        reg_capture = '0;
        reg_accum = '0;
        reg_loadcnt = '0;
        reg_setsel = '0;
        reg_step = '0;
    endfunction

    function automatic void compute_grads();
        longint acc [NCOEF_MAX];
        int s [16];
        int e [4];
        for (int f = 0; f < ncoef; f++) acc[f] = 0;
        for (int r = 0; r < ROWS; r++) begin
            for (int i = 0; i < 16; i++) s[i] = sample_of(cap_win[r], i);
            for (int j = 0; j < 4; j++) e[j] = s[12 + j] - int'($signed(lb_byte[4 * r + j]));
            for (int k = 0; k < taps; k++) begin
                for (int j = 0; j < 4; j += 2) begin
                    acc[0 * taps + k] += e[j] * s[12 + j - 2 * k];
                    acc[1 * taps + k] += e[j] * s[11 + j - 2 * k];
                end
                for (int j = 1; j < 4; j += 2) begin
                    acc[2 * taps + k] += e[j] * s[11 + j - 2 * k];
                    acc[3 * taps + k] += e[j] * s[12 + j - 2 * k];
                end
            end
        end
        for (int f = 0; f < ncoef; f++) grad[f] = int'($signed(acc[f][27:0]));
    endfunction

    // CORE DRIVER AND CHECKER
    task automatic check_core_outputs();
        int slot;
        bit masked;
        bit core_sure;
        bit cfg_sure;
        int release_edges;
        slot = int'(cycle % RING);
        masked = (cycle >= core_fall && cycle <= core_fall + 4) || scan_phase;

        // test mode resets the core at the first edge after the port falls
        if (test_mode && !scan_phase && port_low[0] && cycle > core_fall) begin
            if (dac_valid !== 1'b0 || dac_data !== 32'h0) fail("DAC output one edge into a test-mode core reset");
            if (chain_out_valid !== 1'b0) fail("chain_out_valid one edge into a test-mode core reset");
        end

        if (!masked) begin
            case (dac_kind[slot])
                K_NONE: begin
                    if (dac_valid !== 1'b0) fail("dac_valid without a window");
                    else if (dac_data !== 32'h0) fail($sformatf("dac_data %h while dac_valid is 0", dac_data));
                end
                K_VALID, K_MAYBE: begin
                    if (dac_valid === 1'b1) begin
                        if (dac_data !== dac_a[slot]) begin
                            fail($sformatf("dac_data %h, expected %h", dac_data, dac_a[slot]));
                        end
                    end else if (dac_kind[slot] == K_VALID) begin
                        fail("dac_valid missing 6 cycles after a window");
                    end else if (dac_data !== 32'h0) begin
                        fail($sformatf("dac_data %h while dac_valid is 0", dac_data));
                    end
                end
                default: ;
            endcase

            case (chain_kind[slot])
                K_NONE: begin
                    if (chain_out_valid !== 1'b0) fail("chain_out_valid without a chain word");
                end
                K_VALID, K_MAYBE: begin
                    if (chain_out_valid === 1'b1) begin
                        if (chain_either[slot] && chain_a[slot] != chain_b[slot]) begin
                            if (chain_out_data === chain_b[slot]) begin
                                if (!chain_switched) chain_first_added = cycle - 2;
                                chain_switched = 1'b1;
                            end else if (chain_out_data === chain_a[slot]) begin
                                if (chain_switched) fail("chain word passed unchanged after the done phase began");
                                else chain_last_passed = cycle - 2;
                            end else begin
                                fail($sformatf("chain_out_data %h, expected %h or %h",
                                               chain_out_data, chain_a[slot], chain_b[slot]));
                            end
                        end else if (chain_out_data !== chain_a[slot]) begin
                            fail($sformatf("chain_out_data %h, expected %h", chain_out_data, chain_a[slot]));
                        end
                    end else if (chain_kind[slot] == K_VALID) begin
                        fail("chain_out_valid missing 2 cycles after a chain word");
                    end
                end
                default: ;
            endcase
            if (chain_tally[slot] && chain_out_valid === 1'b1) begin
                if (chain_out_data === chain_sent[slot]) tally_passed++;
                else tally_added++;
            end
        end

        // latency figures
        if (measure && dac_valid === 1'b1 && lat_q.size() > 0) begin
            longint sent;
            int tag;
            sent = lat_q.pop_front();
            tag = lat_tag_q.pop_front();
            if (int'(cycle - sent) > lat_max) lat_max = int'(cycle - sent);
            if (tag != lat_last_tag) begin
                lat_sets++;
                lat_last_tag = tag;
            end
        end
        if (measure && chain_out_valid === 1'b1 && chain_lat_q.size() > 0) begin
            longint sent;
            sent = chain_lat_q.pop_front();
            if (int'(cycle - sent) > chain_lat_max) chain_lat_max = int'(cycle - sent);
        end
        if (spc_on) begin
            spc_cycles++;
            if (dac_valid === 1'b1) spc_valid++;
        end

        // AXI ready outputs while a side is surely in reset
        release_edges = test_mode ? 0 : 1;
        core_sure = (port_low[0] && cycle >= core_fall + 6)
                    || (!port_low[0] && cycle <= core_rise + release_edges && cycle >= core_fall + 6);
        cfg_sure = (port_low[1] && cycle >= cfg_fall + 8)
                   || (!port_low[1] && cycle <= cfg_rise + release_edges && cycle >= cfg_fall + 8);
        if (scan_phase) begin
            core_sure = 1'b0;
            cfg_sure = 1'b0;
        end
        if ((core_sure || cfg_sure) && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
            fail("AXI ready raised while a domain is in reset");
        end
        if (cfg_sure && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
            fail("AXI response valid during cfg reset");
        end
    endtask

    task automatic apply_resets();
        bit [2:0] low;
        low = rst_hold;
        if (pulse_left > 0) begin
            low = low | pulse_mask;
            pulse_left--;
        end

        if (low[0] && !port_low[0]) begin
            core_fall = cycle;
            model_core_reset();
        end
        if (!low[0] && port_low[0]) core_rise = cycle;
        if (low[1] && !port_low[1]) begin
            cfg_fall = cycle;
            model_cfg_reset();
        end
        if (!low[1] && port_low[1]) cfg_rise = cycle;
        if (low[2] && !port_low[2]) mon_fall = cycle;
        if (!low[2] && port_low[2]) mon_rise = cycle;
        port_low = low;

        core_rst_n <= #(DRIVE) !low[0];
        cfg_rst_n <= #(DRIVE) !low[1];
        mon_rst_n <= #(DRIVE) !low[2];
    endtask

    function automatic void apply_load(bit gtot_now);
        if (reload_pending) fail("testbench: set load between a lane total and its reload");
        if (gtot_index > 0 || gtot_now) begin
            if (gtot_index < 2 || gtot_index > ncoef - 3) fail("testbench: set load at the edge of a lane-total sequence");
            gtot_load_hit = 1'b1;
        end
        for (int f = 0; f < ncoef; f++) working[f] = field_of(load_row, f) * 64;
        active = load_row & row_mask();
        load_armed = 1'b0;
        set_tag++;
    endfunction

    task automatic drive_windows(bit gtot_now);
        bit send;
        int state;
        int slot;
        logic [127:0] data;
        logic [15:0] number;

        state = core_state(cycle);
        send = 1'b0;
        if (win_enable) begin
            send = (win_gap_pct == 0) || (rand_range(0, 99) >= win_gap_pct);
        end
        if (state == S_RUN && send && pause_left > 0 && win_count == pause_num) begin
            send = 1'b0;
            pause_left--;
        end
        if (state == S_AMBIG) send = 1'b0;
        if (win_once) begin
            send = 1'b1;
            win_once = 1'b0;
        end

        number = win_count;
        data = (plan_has[number] && state == S_RUN) ? plan_win[number] : rand128();
        slot = int'((cycle + 6) % RING);
        dac_kind[slot] = K_NONE;
        win_valid <= #(DRIVE) send;
        win_data <= #(DRIVE) send ? data : rand128();

        if (send && state == S_RUN) begin
            if (load_armed && number == load_at) apply_load(gtot_now);
            if (reload_pending && cycle >= reload_at) begin
                reload_pending = 1'b0;
                active = reload_next;
                set_tag++;
            end
            dac_kind[slot] = K_VALID;
            dac_a[slot] = fir_word(data, active);
            if (plan_dac_has[number] && plan_dac[number] !== dac_a[slot]) begin
                fail($sformatf("testbench: FIR function %h disagrees with vector file %h for window %0d",
                               dac_a[slot], plan_dac[number], number));
            end
            plan_has[number] = 1'b0;
            plan_dac_has[number] = 1'b0;
            if (measure) begin
                lat_q.push_back(cycle);
                lat_tag_q.push_back(set_tag);
            end

            case (blk)
                P_WAIT: begin
                    if (number == cap_start) begin
                        blk = P_CAPTURE;
                        cap_row = 0;
                    end
                end
                P_LOOPBACK: begin
                    if (number == acc_start) begin
                        blk = P_ACCUM;
                        acc_cycle = cycle;
                    end
                end
                default: ;
            endcase
            if (blk == P_CAPTURE) begin
                cap_win[cap_row] = data;
                cap_row++;
                if (cap_row == ROWS) begin
                    blk = P_LOOPBACK;
                    cap_end_cycle = cycle;
                    cap_end_time = core_edge_time;
                end
            end
            win_count = number + 16'd1;
        end
    endtask

    task automatic drive_chain();
        bit send;
        int state;
        int slot;
        logic [31:0] data;
        logic [32:0] entry;

        if (done_from >= 0 && cycle >= done_from) begin
            blk = P_DONE;
            done_state = 1;
            done_from = -1;
        end

        state = core_state(cycle);
        send = 1'b0;
        data = rand32();
        if (chain_q.size() > 0 && cycle >= chain_from) begin
            entry = chain_q.pop_front();
            send = entry[32];
            if (send) data = entry[31:0];
        end
        chain_in_valid <= #(DRIVE) send;
        chain_in_data <= #(DRIVE) data;

        slot = int'((cycle + 2) % RING);
        chain_kind[slot] = K_NONE;
        chain_either[slot] = 1'b0;
        chain_tally[slot] = send && tally_on;
        chain_sent[slot] = data;
        if (state == S_RESET) begin
            chain_index = 0;
        end else if (!send) begin
            if (state == S_RUN) begin
                chain_index = 0;
                chain_blocked = 1'b0;
            end
        end else begin
            chain_kind[slot] = (state == S_RUN) ? K_VALID : K_MAYBE;
            chain_a[slot] = data;
            chain_b[slot] = data;
            if (!chain_blocked && chain_index < ncoef && done_state != 0) begin
                logic [31:0] sum;
                sum = data + 32'(grad[chain_index] >>> 1);
                if (done_state == 1) begin
                    chain_a[slot] = sum;
                end else begin
                    chain_b[slot] = sum;
                    chain_either[slot] = 1'b1;
                end
            end
            // only a word that would have been added sets EARLY_CHAIN
            if (!chain_blocked && chain_index < ncoef && done_state == 0) begin
                if (blk >= P_WAIT && blk <= P_ACCUM) exp_early = 1'b1;
                if (blk == P_IDLE) early_unknown = 1'b1;
            end
            if (measure) chain_lat_q.push_back(cycle);
            if (chain_index < 1000) chain_index++;
        end
    endtask

    function automatic bit gtot_peek();
        logic [32:0] head;
        if (gtot_q.size() == 0) return 1'b0;
        head = gtot_q[0];
        return head[32];
    endfunction

    task automatic drive_gtot();
        bit send;
        int state;
        logic [31:0] data;
        logic [32:0] entry;

        state = core_state(cycle);
        send = 1'b0;
        data = rand32();
        if (gtot_q.size() > 0) begin
            entry = gtot_q.pop_front();
            send = entry[32];
            if (send) data = entry[31:0];
        end
        gtot_valid <= #(DRIVE) send;
        gtot_data <= #(DRIVE) data;

        if (state == S_RESET) begin
            gtot_index = 0;
        end else if (!send) begin
            if (state == S_RUN) begin
                gtot_index = 0;
                gtot_blocked = 1'b0;
                gtot_load_hit = 1'b0;
            end
        end else if (state == S_AMBIG) begin
            if (!gtot_blocked) fail("testbench: lane-total word in an unclear cycle after reset");
        end else begin
            if (!gtot_blocked && !gtot_load_hit) begin
                if (gtot_index < ncoef) begin
                    longint sum;
                    sum = longint'(working[gtot_index]) + (longint'($signed(data)) >>> reg_step);
                    working[gtot_index] = saturate(sum, -32768, 32767);
                end
                if (gtot_index == ncoef - 1) begin
                    // the window 3 cycles after the last word is the first with the new set
                    if (reload_pending) fail("testbench: lane totals too close together");
                    reload_next = active_of_working();
                    reload_pending = 1'b1;
                    reload_at = cycle + 3;
                end
            end
            if (gtot_index < 1000) gtot_index++;
        end
    endtask

    always @(posedge core_clk) begin
        bit gtot_now;
        check_core_outputs();
        cycle = cycle + 1;
        core_edge_time = $realtime;
        apply_resets();
        gtot_now = gtot_peek();
        drive_windows(gtot_now);
        drive_chain();
        drive_gtot();
    end

    // MONITOR STREAM DRIVER
    logic [28:0] mon_q [$];                 // {tag[2:0], word[25:0]}
    bit mon_fill = 1'b0;                    // random words outside the loopback phase
    logic [15:0] fill_base = '0;            // fill words carry rows of the block starting here

    // A word near a core or mon reset may be lost in the FIFO flush or get through.
    localparam int W_OK = 0;
    localparam int W_LOST = 1;
    localparam int W_MAYBE = 2;

    // mon_clk cycles in core cycles, to the nearest
    function automatic int mon_cycles(int count);
        return int'(real'(count) * mon_period / core_period);
    endfunction

    function automatic int mon_word_state();
        if (port_low[0]) return W_LOST;
        if (test_mode && port_low[2]) return W_LOST;
        if (test_mode && mon_rise >= 0 && cycle - mon_rise <= mon_cycles(5)) return W_MAYBE;
        if (core_rise >= 0 && cycle - core_rise <= mon_cycles(4)) return W_MAYBE;
        if (port_low[2]) return (cycle - mon_fall <= mon_cycles(3)) ? W_MAYBE : W_LOST;
        if (mon_rise >= 0 && cycle - mon_rise <= mon_cycles(2)) return W_LOST;
        if (mon_rise >= 0 && cycle - mon_rise <= mon_cycles(5)) return W_MAYBE;
        return W_OK;
    endfunction

    // Time of the core edge after which the window `ahead` windows from now is sent, if one is sent every cycle
    function automatic real window_sent(int ahead);
        return core_edge_time + real'(1 + ahead) * core_period;
    endfunction

    function automatic bit windows_steady();
        return win_enable && win_gap_pct == 0 && pause_left == 0 && core_state(cycle) == S_RUN;
    endfunction

    function automatic real capture_end_time();
        return (blk == P_CAPTURE) ? window_sent(ROWS - cap_row - 1) : cap_end_time;
    endfunction

    // A word driven now enters the FIFO at the second mon_clk edge and leaves it two or three core
    // edges after the first core edge that follows. The phase seen there changes two core edges after
    // the window that ends capture or loopback is sent. A word that may leave the FIFO in either phase
    // stops the bench, since its count cannot be predicted.
    localparam int A_IN = 0;
    localparam int A_LATE = 1;

    function automatic int lb_arrival(int tag);
        real written;
        real closes;
        written = $realtime + 2.0 * mon_period;
        if (tag == T_LB) begin
            if (blk != P_LOOPBACK || cycle < cap_end_cycle + 20) begin
                fail("testbench: loopback word outside the loopback phase");
                return A_IN;
            end
        end else if (blk == P_ACCUM) begin
            return A_LATE;
        end else if (!(blk == P_LOOPBACK || (blk == P_CAPTURE && windows_steady()))) begin
            fail("testbench: loopback word outside the loopback phase");
            return A_IN;
        end else if (written < capture_end_time() + EDGE_GUARD) begin
            fail("testbench: loopback word may leave the FIFO before the loopback phase");
        end
        closes = window_sent(int'(16'(acc_start - win_count)));
        if (closes - written > core_period + EDGE_GUARD) return A_IN;
        if (tag == T_EDGE && windows_steady() && closes - written < -EDGE_GUARD) return A_LATE;
        fail("testbench: loopback word may leave the FIFO after the loopback phase");
        return A_IN;
    endfunction

    function automatic void count_drop(int state);
        if (state == W_MAYBE) drop_slack++;
        else if (drop_count < 65535) drop_count++;
    endfunction

    function automatic void mon_model(int tag, logic [25:0] word);
        int row;
        int position;
        int state;
        position = int'(word[25:24]);
        row = int'(16'(word[23:8] - cap_start));
        state = mon_word_state();
        if (tag == T_LOST && state != W_LOST) fail("testbench: word meant to be lost can get through");
        if (state == W_LOST) return;
        case (tag)
            T_LB, T_EDGE: begin
                if (lb_arrival(tag) == A_LATE) begin
                    late_words++;
                    count_drop(state);
                end else if (row < ROWS) begin
                    if (state == W_MAYBE) fail("testbench: loopback word near a reset");
                    if (lb_byte[4 * row + position] == 8'h80) lb_count++;
                    lb_byte[4 * row + position] = clip(word[7:0]);
                end else begin
                    count_drop(state);
                end
            end
            T_OUT: begin
                if (blk == P_LOOPBACK) fail("testbench: dropped word sent in the loopback phase");
                count_drop(state);
            end
            default: ;
        endcase
    endfunction

    always @(posedge mon_clk) begin
        logic [28:0] entry;
        int tag;
        logic [25:0] word;
        mon_edge_time = $realtime;
        tag = T_GAP;
        word = 26'(rand32());
        if (mon_q.size() > 0) begin
            entry = mon_q.pop_front();
            tag = int'(entry[28:26]);
            if (tag != T_GAP) word = entry[25:0];
        end else if (mon_fill) begin
            tag = T_OUT;
            word[23:8] = fill_base + 16'(rand_range(0, ROWS - 1));
        end
        mon_valid <= #(DRIVE) (tag != T_GAP);
        mon_data <= #(DRIVE) word;
        if (tag != T_GAP) begin
            mon_model(tag, word);
        end
    end

    function automatic void mon_push(int tag, logic [25:0] word);
        mon_q.push_back({3'(tag), word});
    endfunction

    function automatic void mon_gap(int count);
        for (int i = 0; i < count; i++) mon_q.push_back('0);
    endfunction

    // AXI MASTER
    int bp_max = 0;                          // largest random hold of bready and rready
    longint aw_done_cycle = 0;
    longint ar_done_cycle = 0;

    function automatic bit axi_abort();
        return port_low[1];
    endfunction

    task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             output logic [1:0] resp, output bit done);
        int waited;
        int hold;
        done = 1'b0;
        resp = 2'b11;
        @(posedge cfg_clk);
        s_axi_awaddr <= #(DRIVE) addr;
        s_axi_awvalid <= #(DRIVE) 1'b1;
        s_axi_wdata <= #(DRIVE) data;
        s_axi_wstrb <= #(DRIVE) strb;
        s_axi_wvalid <= #(DRIVE) 1'b1;
        waited = 0;
        forever begin
            @(posedge cfg_clk);
            if (axi_abort()) begin
                s_axi_awvalid <= #(DRIVE) 1'b0;
                s_axi_wvalid <= #(DRIVE) 1'b0;
                return;
            end
            if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) break;
            waited++;
            if (waited > AXI_TIMEOUT) begin
                fail($sformatf("AXI write to %h never accepted", addr));
                s_axi_awvalid <= #(DRIVE) 1'b0;
                s_axi_wvalid <= #(DRIVE) 1'b0;
                return;
            end
        end
        aw_done_cycle = cycle;
        s_axi_awvalid <= #(DRIVE) 1'b0;
        s_axi_wvalid <= #(DRIVE) 1'b0;
        s_axi_awaddr <= #(DRIVE) 12'(rand32());
        s_axi_wdata <= #(DRIVE) rand32();
        hold = (bp_max > 0) ? rand_range(0, bp_max) : 0;
        s_axi_bready <= #(DRIVE) (hold == 0);
        waited = 0;
        forever begin
            @(posedge cfg_clk);
            if (axi_abort()) begin
                s_axi_bready <= #(DRIVE) 1'b0;
                return;
            end
            if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) break;
            if (s_axi_bvalid === 1'b1 && hold > 0) begin
                hold--;
                if (hold == 0) s_axi_bready <= #(DRIVE) 1'b1;
            end
            waited++;
            if (waited > AXI_TIMEOUT) begin
                fail($sformatf("AXI write to %h never answered", addr));
                s_axi_bready <= #(DRIVE) 1'b0;
                return;
            end
        end
        resp = s_axi_bresp;
        s_axi_bready <= #(DRIVE) 1'b0;
        done = 1'b1;
    endtask

    task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                            output bit done);
        int waited;
        int hold;
        done = 1'b0;
        resp = 2'b11;
        data = '0;
        @(posedge cfg_clk);
        s_axi_araddr <= #(DRIVE) addr;
        s_axi_arvalid <= #(DRIVE) 1'b1;
        waited = 0;
        forever begin
            @(posedge cfg_clk);
            if (axi_abort()) begin
                s_axi_arvalid <= #(DRIVE) 1'b0;
                return;
            end
            if (s_axi_arready === 1'b1) break;
            waited++;
            if (waited > AXI_TIMEOUT) begin
                fail($sformatf("AXI read of %h never accepted", addr));
                s_axi_arvalid <= #(DRIVE) 1'b0;
                return;
            end
        end
        ar_done_cycle = cycle;
        s_axi_arvalid <= #(DRIVE) 1'b0;
        s_axi_araddr <= #(DRIVE) 12'(rand32());
        hold = (bp_max > 0) ? rand_range(0, bp_max) : 0;
        s_axi_rready <= #(DRIVE) (hold == 0);
        waited = 0;
        forever begin
            @(posedge cfg_clk);
            if (axi_abort()) begin
                s_axi_rready <= #(DRIVE) 1'b0;
                return;
            end
            if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) break;
            if (s_axi_rvalid === 1'b1 && hold > 0) begin
                hold--;
                if (hold == 0) s_axi_rready <= #(DRIVE) 1'b1;
            end
            waited++;
            if (waited > AXI_TIMEOUT) begin
                fail($sformatf("AXI read of %h never answered", addr));
                s_axi_rready <= #(DRIVE) 1'b0;
                return;
            end
        end
        resp = s_axi_rresp;
        data = s_axi_rdata;
        s_axi_rready <= #(DRIVE) 1'b0;
        done = 1'b1;
    endtask

    // AXI REQUEST SERVER
    // Every access goes through this one process, so the master tasks are expanded once.
    int axi_kind = 0;
    logic [11:0] axi_addr = '0;
    logic [31:0] axi_wdata = '0;
    logic [3:0] axi_strb = '0;
    logic [1:0] axi_resp = '0;
    logic [31:0] axi_rdata = '0;
    bit axi_done = 1'b0;
    bit axi_pending = 1'b0;

    initial begin
        forever begin
            wait (axi_pending);
            if (axi_kind == 1) begin
                axi_write(axi_addr, axi_wdata, axi_strb, axi_resp, axi_done);
            end else begin
                axi_read(axi_addr, axi_rdata, axi_resp, axi_done);
            end
            axi_pending = 1'b0;
        end
    end

    task automatic axi_access(input int kind, input logic [11:0] addr, input logic [31:0] data,
                              input logic [3:0] strb, output logic [1:0] resp, output logic [31:0] rdata,
                              output bit done);
        axi_kind = kind;
        axi_addr = addr;
        axi_wdata = data;
        axi_strb = strb;
        axi_pending = 1'b1;
        wait (!axi_pending);
        resp = axi_resp;
        rdata = axi_rdata;
        done = axi_done;
    endtask

    // AXI CHECKS
    int w_open = 0;
    int r_open = 0;
    logic prev_bvalid = 1'b0;
    logic prev_bready = 1'b0;
    logic [1:0] prev_bresp = '0;
    logic prev_rvalid = 1'b0;
    logic prev_rready = 1'b0;
    logic [1:0] prev_rresp = '0;
    logic [31:0] prev_rdata = '0;
    bit master_cut = 1'b0;                   // the master dropped its valids in reset, under the readies

    always @(posedge cfg_clk) begin
        bit quiet;
        quiet = port_low[1] || scan_phase || master_cut;
        if (quiet) begin
            w_open = 0;
            r_open = 0;
        end else begin
            if (s_axi_awready !== s_axi_wready) fail("awready and wready differ");
            if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid)) fail("awready without awvalid and wvalid");
            if (prev_bvalid && !prev_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== prev_bresp)) begin
                fail("write response changed before it was taken");
            end
            if (prev_rvalid && !prev_rready && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== prev_rresp || s_axi_rdata !== prev_rdata)) begin
                fail("read response changed before it was taken");
            end
            if (s_axi_bvalid === 1'b1 && w_open == 0) fail("write response without an accepted write");
            if (s_axi_rvalid === 1'b1 && r_open == 0) fail("read response without an accepted read");
            if (s_axi_awvalid && s_axi_awready === 1'b1) w_open++;
            if (s_axi_arvalid && s_axi_arready === 1'b1) r_open++;
            if (s_axi_bvalid === 1'b1 && s_axi_bready) w_open--;
            if (s_axi_rvalid === 1'b1 && s_axi_rready) r_open--;
            if (w_open + r_open > 1) fail("more than one AXI access open");
        end
        prev_bvalid = quiet ? 1'b0 : s_axi_bvalid;
        prev_bready = s_axi_bready;
        prev_bresp = s_axi_bresp;
        prev_rvalid = quiet ? 1'b0 : s_axi_rvalid;
        prev_rready = s_axi_rready;
        prev_rresp = s_axi_rresp;
        prev_rdata = s_axi_rdata;
    end

    // REGISTER HELPERS
    function automatic logic [31:0] merge_bytes(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
        for (int b = 0; b < 4; b++) begin
            if (strb[b]) old[8 * b +: 8] = data[8 * b +: 8];
        end
        return old;
    endfunction

    function automatic void reg_update(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
        logic [31:0] word;
        case (addr & 12'hFFC)
            A_CAPTURE: reg_capture = 16'(merge_bytes({16'b0, reg_capture}, data, strb));
            A_ACCUM: reg_accum = 16'(merge_bytes({16'b0, reg_accum}, data, strb));
            A_LOADCNT: reg_loadcnt = 16'(merge_bytes({16'b0, reg_loadcnt}, data, strb));
            A_SETSEL: begin
                word = merge_bytes({18'b0, reg_setsel[11:6], 2'b0, reg_setsel[5:0]}, data, strb);
                reg_setsel = {word[13:8], word[5:0]};
            end
            A_STEP: reg_step = 5'(merge_bytes({27'b0, reg_step}, data, strb));
            default: ;
        endcase
    endfunction

    task automatic wr_strb(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input logic [1:0] expect_resp);
        logic [1:0] resp;
        logic [31:0] unused;
        bit done;
        axi_access(1, addr, data, strb, resp, unused, done);
        if (!done) fail($sformatf("write to %h did not complete", addr));
        else if (resp !== expect_resp) fail($sformatf("write to %h answered %b, expected %b", addr, resp, expect_resp));
        if (done && resp === OKAY) reg_update(addr, data, strb);
    endtask

    task automatic wr(input logic [11:0] addr, input logic [31:0] data);
        wr_strb(addr, data, 4'hF, OKAY);
    endtask

    task automatic rd(input logic [11:0] addr, output logic [31:0] data);
        logic [1:0] resp;
        bit done;
        axi_access(2, addr, 32'h0, 4'h0, resp, data, done);
        if (!done) fail($sformatf("read of %h did not complete", addr));
        else if (resp !== OKAY) fail($sformatf("read of %h answered %b", addr, resp));
    endtask

    task automatic rd_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string name);
        logic [31:0] data;
        rd(addr, data);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
        end
    endtask

    function automatic logic [31:0] status_expected();
        return {22'b0, exp_overflow, exp_early, 3'b0, lb_count >= LB_BYTES, load_armed, 3'(blk)};
    endfunction

    task automatic check_status(input string where, input bit with_phase);
        logic [31:0] mask;
        mask = 32'h31F;
        if (!with_phase) mask[2:0] = 3'b0;
        if (early_unknown) mask[8] = 1'b0;
        rd_expect(A_STATUS, status_expected(), mask, {"STATUS ", where});
    endtask

    task automatic check_drops(input string where);
        logic [31:0] data;
        rd(A_DROP, data);
        if (data < drop_count || data > drop_count + drop_slack) begin
            fail($sformatf("DROP_COUNT %s reads %0d, expected %0d to %0d", where, data, drop_count, drop_count + drop_slack));
        end else begin
            drop_count = int'(data);
        end
        drop_slack = 0;
    endtask

    task automatic check_counts(input string where);
        rd_expect(A_LBCNT, lb_count, 32'hFFFFFFFF, {"LOOPBACK_COUNT ", where});
        check_drops(where);
    endtask

    task automatic check_working(input string where);
        for (int f = 0; f < ncoef; f++) begin
            rd_expect(A_WORKING + 12'(4 * f), 32'(working[f]) & 32'hFFFF, 32'hFFFFFFFF,
                      $sformatf("WORKING[%0d] %s", f, where));
        end
    endtask

    task automatic check_config(input string where);
        rd_expect(A_CAPTURE, reg_capture, 32'hFFFFFFFF, {"CAPTURE_START ", where});
        rd_expect(A_ACCUM, reg_accum, 32'hFFFFFFFF, {"ACCUM_START ", where});
        rd_expect(A_LOADCNT, reg_loadcnt, 32'hFFFFFFFF, {"LOAD_COUNT ", where});
        rd_expect(A_SETSEL, {18'b0, reg_setsel[11:6], 2'b0, reg_setsel[5:0]}, 32'hFFFFFFFF, {"SET_SELECT ", where});
        rd_expect(A_STEP, reg_step, 32'hFFFFFFFF, {"STEP ", where});
    endtask

    // WINDOW_COUNT changes every cycle under traffic, so a read must fall between the counts at issue and answer.
    task automatic check_window_count(input string where);
        logic [15:0] at_issue;
        logic [15:0] at_answer;
        logic [31:0] data;
        at_issue = win_count;
        rd(A_WINCNT, data);
        at_answer = win_count;
        if (data[31:16] !== 16'h0 || 16'(data[15:0] - at_issue) > 16'(at_answer - at_issue)) begin
            fail($sformatf("WINDOW_COUNT %s reads %h, expected %h to %h", where, data, at_issue, at_answer));
        end
    endtask

    task automatic set_write_row(input int s, input logic [255:0] row);
        for (int w = 0; w < 8; w++) begin
            wr_strb(A_SET + 12'(32 * s + 4 * w), row[32 * w +: 32], 4'hF, OKAY);
        end
        set_mem[s] = row & row_mask();
        set_known[s] = 1'b1;
    endtask

    task automatic set_check_row(input int s, input string where);
        logic [255:0] row;
        row = set_mem[s];
        for (int w = 0; w < 8; w++) begin
            rd_expect(A_SET + 12'(32 * s + 4 * w), row[32 * w +: 32], 32'hFFFFFFFF,
                      $sformatf("SET[%0d][%0d] %s", s, w, where));
        end
    endtask

    // COMMANDS
    task automatic wait_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_mon(input int count);
        repeat (count) @(posedge mon_clk);
    endtask

    task automatic wait_window(input logic [15:0] number);
        int guard;
        guard = 0;
        while (win_count != number) begin
            @(posedge core_clk);
            guard++;
            if (guard > 200000) begin
                fail($sformatf("window %0d never reached", number));
                finish_bench();
            end
        end
    endtask

    task automatic wait_mon_drained();
        while (mon_q.size() > 0) @(posedge mon_clk);
        wait_mon(6);
    endtask

    task automatic wait_chain_idle();
        while (chain_q.size() > 0 || gtot_q.size() > 0) @(posedge core_clk);
        wait_cycles(4);
    endtask

    function automatic bit count_ahead(logic [15:0] number, int minimum);
        int distance;
        distance = int'(16'(number - win_count));
        return distance >= minimum && distance < 60000;
    endfunction

    task automatic cmd_load(input int s, input logic [15:0] number);
        if (!set_known[s]) fail($sformatf("testbench: load of unwritten set %0d", s));
        wr(A_SETSEL, {18'b0, reg_setsel[11:6], 2'b0, 6'(s)});
        wr(A_LOADCNT, number);
        wr(A_CONTROL, C_LOAD);
        if (!count_ahead(number, 4)) fail($sformatf("testbench: load count %0d already passed", number));
        load_row = set_mem[s];
        load_at = number;
        load_armed = 1'b1;
    endtask

    task automatic cmd_store(input int s);
        wr(A_SETSEL, {18'b0, 6'(s), 2'b0, reg_setsel[5:0]});
        wr(A_CONTROL, C_STORE);
        set_mem[s] = active_of_working();
        set_known[s] = 1'b1;
    endtask

    task automatic cmd_start(input logic [15:0] capture, input logic [15:0] accum);
        wr(A_CAPTURE, capture);
        wr(A_ACCUM, accum);
        wr(A_CONTROL, C_START);
        if (win_enable && !count_ahead(capture, 8)) fail("testbench: capture start already passed");
        cap_start = capture;
        acc_start = accum;
        clear_block_model();
        blk = P_WAIT;
    endtask

    task automatic cmd_abort();
        wr(A_CONTROL, C_ABORT);
        blk = P_IDLE;
        done_state = 0;
    endtask

    task automatic plan_windows(input logic [15:0] first, input int count, input int source);
        for (int i = 0; i < count; i++) begin
            logic [15:0] number;
            number = first + 16'(i);
            plan_has[number] = 1'b1;
            plan_dac_has[number] = 1'b0;
            case (source)
                0: plan_win[number] = rand128();
                1: begin
                    plan_win[number] = wl_windows[i];
                    plan_dac[number] = wl_dac[i];
                    plan_dac_has[number] = 1'b1;
                end
                2: plan_win[number] = ext_windows[i];
                default: ;
            endcase
        end
    endtask

    task automatic clear_plan(input logic [15:0] first, input int count);
        for (int i = 0; i < count; i++) begin
            plan_has[16'(first + 16'(i))] = 1'b0;
            plan_dac_has[16'(first + 16'(i))] = 1'b0;
        end
    endtask

    task automatic wait_phase(input int phase, input int limit);
        logic [31:0] data;
        int polls;
        polls = 0;
        forever begin
            rd(A_STATUS, data);
            if (int'(data[2:0]) == phase) break;
            polls++;
            if (polls > limit) begin
                fail($sformatf("phase %0d not reached, STATUS %h", phase, data));
                finish_bench();
            end
            wait_cycles(200);
        end
    endtask

    task automatic random_chain(input int count);
        for (int i = 0; i < count; i++) chain_q.push_back({1'b1, rand32()});
        chain_q.push_back('0);
    endtask

    task automatic random_gtot(input int count, input int spread);
        for (int i = 0; i < count; i++) gtot_q.push_back({1'b1, 32'(rand_range(-spread, spread))});
        gtot_q.push_back('0);
    endtask

    // Wait until the window load_at has been sent and the DAC shows the set.
    task automatic wait_load_applied();
        while (load_armed) @(posedge core_clk);
        wait_cycles(10);
    endtask

    task automatic wait_reload_done();
        while (reload_pending || gtot_q.size() > 0) @(posedge core_clk);
        wait_cycles(4);
    endtask

    task automatic reset_pulse(input bit [2:0] mask, input int length);
        pulse_mask = mask;
        pulse_left = length;
        while (pulse_left > 0) @(posedge core_clk);
        @(posedge core_clk);
    endtask

    task automatic start_up();
        logic [31:0] id;
        rst_hold = 3'b111;
        wait_cycles(50);
        rst_hold = 3'b000;
        @(posedge core_clk);
        wait_cycles(8);
        rd(A_ID, id);
        learn_taps(id);
    endtask

    task automatic write_random_sets(input int first, input int count, input int spread);
        logic [255:0] row;
        for (int s = first; s < first + count; s++) begin
            row = '0;
            for (int f = 0; f < ncoef; f++) row[10 * f +: 10] = 10'(rand_range(-spread, spread));
            row[0 +: 10] = 10'(rand_range(150, 260));
            row[10 * 3 * taps +: 10] = 10'(rand_range(150, 260));
            set_write_row(s, row);
        end
    endtask

    // Loopback replay for rows of the captured block, with duplicates, clipped values and out-of-range words.
    task automatic replay_block(input int count, input int dups, input int drops, input bit in_order);
        int row;
        int position;
        logic [7:0] sample;
        for (int i = 0; i < count; i++) begin
            if (in_order) begin
                row = (i / 4) % ROWS;
                position = i % 4;
            end else begin
                row = rand_range(0, ROWS - 1);
                position = rand_range(0, 3);
            end
            sample = 8'(rand32());
            mon_push(T_LB, mon_word(position, int'(cap_start) + row, sample));
            if (dups > 0 && rand_range(0, count) < 2 * dups) begin
                mon_push(T_LB, mon_word(position, int'(cap_start) + row, (rand32() % 2 == 0) ? sample : 8'h80));
            end
            if (drops > 0 && rand_range(0, count) < 2 * drops) begin
                mon_push(T_LB, mon_word(rand_range(0, 3), int'(cap_start) + rand_range(ROWS, 65535), 8'(rand32())));
            end
        end
    endtask

    // TESTS
    task automatic print_figures();
        real per_cycle;
        per_cycle = (spc_cycles > 0) ? 4.0 * real'(spc_valid) / real'(spc_cycles) : 0.0;
        $display("FIGURE samples_per_cycle %0.2f", per_cycle);
        $display("FIGURE window_latency_cycles %0d", lat_max);
        $display("FIGURE chain_latency_cycles %0d", chain_lat_max);
        $display("FIGURE lms_block_cycles %0d", block_cycles);
        $display("latency measured over %0d coefficient sets, %0d steady cycles", lat_sets, spc_cycles);
        if (per_cycle != 4.0) fail("fewer than 4 samples per cycle in steady state");
        if (lat_max != 6) fail("window latency is not 6 cycles");
        if (chain_lat_max != 2) fail("chain latency is not 2 cycles");
        if (lat_sets < 2) fail("window latency measured for fewer than two sets");
    endtask

    task automatic check_block_cycles(input string where);
        logic [31:0] data;
        rd(A_BLOCK, data);
        block_cycles = int'(data);
        if (data < row_cycles || data > row_cycles + FILL_LIMIT) begin
            fail($sformatf("BLOCK_CYCLES %s is %0d, expected %0d plus a fill of at most %0d",
                           where, data, row_cycles, FILL_LIMIT));
        end
    endtask

    logic [31:0] grad_file [NCOEF_MAX];
    logic [31:0] lane_words [NCOEF_MAX];

    task automatic check_grads_against(input string where);
        for (int f = 0; f < ncoef; f++) begin
            if (grad[f] != int'($signed(grad_file[f]))) begin
                fail($sformatf("testbench: gradient %0d of %s is %0d in the testbench model, %0d in the vector file",
                               f, where, grad[f], int'($signed(grad_file[f]))));
            end
        end
    endtask

    task automatic wait_blk(input int phase);
        int guard;
        guard = 0;
        while (blk != phase) begin
            @(posedge core_clk);
            guard++;
            if (guard > 200000) begin
                fail($sformatf("testbench: block phase %0d never reached", phase));
                finish_bench();
            end
        end
    endtask

    // Windows from the end of capture to ACCUM_START for a stream of `words` monitor words, one per mon_clk cycle.
    // Release 1.1's figures were recorded with 59,500 windows, which is kept wherever it is long enough.
    function automatic int loopback_gap(int words);
        int gap;
        gap = int'($ceil(real'(words) * mon_period / core_period)) + GAP_SLACK;
        return (gap < 59500) ? 59500 : gap;
    endfunction

    // Largest monitor stream that surely fits a loopback phase of 63,488 windows, with `extra` of the
    // samples held back and sent after it, so that they leave the FIFO after the phase.
    task automatic limit_block(input int extra);
        logic [15:0] capture;
        int offset;
        int fit;
        int repeats;
        int fresh;
        int index;
        int swap;
        int order [LB_BYTES];
        real target;
        real best;
        real phase;
        real first;
        real closes;
        logic [7:0] sample;

        // The block is placed so that the last word that fits leaves the FIFO about half a mon_clk
        // cycle before the phase ends, well clear of the edge at which the synchronizer decides.
        target = 0.5 * (core_period + mon_period);
        best = mon_period;
        offset = 0;
        for (int d = 0; d <= mon_cycles(1); d++) begin
            phase = window_sent(600 + d + 65536) - 2.0 * mon_period - mon_edge_time;
            phase = phase - mon_period * $floor(phase / mon_period);
            if ((phase > target ? phase - target : target - phase) < best) begin
                best = (phase > target) ? phase - target : target - phase;
                offset = d;
            end
        end
        capture = win_count + 16'(600 + offset);
        cmd_start(capture, capture);

        // samples in random order, a byte of row 0 (read first by the LMS engine) last among those that fit
        for (int i = 0; i < LB_BYTES; i++) order[i] = i;
        for (int i = LB_BYTES - 1; i > 0; i--) begin
            index = rand_range(0, i);
            swap = order[i];
            order[i] = order[index];
            order[index] = swap;
        end
        index = rand_range(0, 3);
        for (int i = 0; i < LB_BYTES; i++) begin
            if (order[i] == index) begin
                order[i] = order[LB_BYTES - extra - 1];
                order[LB_BYTES - extra - 1] = index;
                break;
            end
        end

        // first word at the first mon_clk edge from which it surely leaves the FIFO in the phase
        wait_blk(P_CAPTURE);
        if (mon_q.size() != 0) fail("testbench: monitor stream still running before the loopback limit");
        do begin
            @(posedge mon_clk);
            #(DRIVE);
        end while (mon_edge_time + 3.0 * mon_period < capture_end_time() + EDGE_GUARD);
        first = mon_edge_time + mon_period;
        closes = window_sent(int'(16'(acc_start - win_count)));
        fit = int'($ceil((closes - first - 2.0 * mon_period - core_period - EDGE_GUARD) / mon_period));
        repeats = fit - (LB_BYTES - extra);
        $display("loopback limit: %0d words fit %0d windows, %0d of them repeats, %0d more sent", fit, LOOPBACK_MAX,
                 repeats, extra);
        $display("first word written %0.2f ns after the last capture window, last %0.2f ns before window ACCUM_START",
                 first + 2.0 * mon_period - capture_end_time(), closes - first - real'(fit + 1) * mon_period);
        if (repeats < 0) begin
            fail("testbench: the loopback phase cannot hold the samples");
            finish_bench();
        end

        // repeats of sent bytes and out-of-range words spread among the samples
        fresh = 0;
        for (int k = 0; k < fit; k++) begin
            int left;
            left = LB_BYTES - extra - fresh;
            sample = 8'(rand32());
            if (fresh > 0 && repeats > 0 && (left == 1 || rand_range(1, left + repeats) <= repeats)) begin
                index = order[rand_range(0, fresh - 1)];
                if (rand_range(0, 9) == 0) begin
                    mon_push(T_EDGE, mon_word(index % 4, int'(capture) + rand_range(ROWS, 65535), sample));
                end else begin
                    mon_push(T_EDGE, mon_word(index % 4, int'(capture) + index / 4, (rand_range(0, 7) == 0) ? 8'h80 : sample));
                end
                repeats--;
            end else begin
                index = order[fresh];
                fresh++;
                mon_push(T_EDGE, mon_word(index % 4, int'(capture) + index / 4, sample));
            end
        end
        for (int i = LB_BYTES - extra; i < LB_BYTES; i++) begin
            mon_push(T_EDGE, mon_word(order[i] % 4, int'(capture) + order[i] / 4, 8'(rand32())));
        end

        // counts and status once the late words are in
        wait_blk(P_ACCUM);
        wait_mon_drained();
        wait_cycles(20);
        if (late_words != extra || lb_count != LB_BYTES - extra) begin
            fail($sformatf("testbench: %0d late words and %0d bytes at the loopback limit, expected %0d and %0d",
                           late_words, lb_count, extra, LB_BYTES - extra));
        end
        check_counts("at the loopback limit");
        check_status("at the loopback limit", 1);

        // gradients of the bytes that arrived
        compute_grads();
        wait_cycles(row_cycles - 2000);
        wait_phase(P_DONE, 100);
        blk = P_DONE;
        done_state = 1;
        check_block_cycles("at the loopback limit");
        check_status("done at the loopback limit", 1);
        random_chain(ncoef);
        wait_chain_idle();
    endtask

    // Sustained workload
    task automatic test_workload();
        logic [15:0] capture;
        logic [15:0] accum;
        logic [31:0] word;
        int main_len;
        int total_len;
        int gap;

        start_up();
        rd_expect(A_ID, 32'h414D5810 | taps, 32'hFFFFFFFF, "ID");
        for (int s = 0; s < 4; s++) set_write_row(s, wl_sets[s]);
        wr(A_STEP, wl_counts[6]);

        // first set, then the block
        measure = 1'b1;
        win_enable = 1'b1;
        wait_cycles(40);
        cmd_load(0, win_count + 16'd400);
        capture = load_at + 16'd300;
        gap = loopback_gap(int'(wl_counts[1]));
        if (gap > LOOPBACK_MAX) begin
            fail($sformatf("testbench: the workload stream needs %0d windows of loopback, more than %0d", gap, LOOPBACK_MAX));
            finish_bench();
        end
        accum = capture + 16'(ROWS) + 16'(gap);
        $display("loopback gap %0d windows", gap);
        plan_windows(capture, ROWS, 1);
        wait_load_applied();
        cmd_start(capture, accum);
        check_status("after START", 1);
        check_window_count("streaming");

        // loopback with replay, duplicates, drops and three held-back words
        wait_blk(P_LOOPBACK);
        spc_on = 1'b1;
        wait_cycles(60);
        main_len = int'(wl_counts[0]);
        total_len = int'(wl_counts[1]);
        for (int i = 0; i < main_len; i++) begin
            word = {6'b0, wl_mon[i][25:0]};
            mon_push(T_LB, mon_word(int'(word[25:24]), int'(word[23:8] + cap_start), word[7:0]));
        end
        wait_cycles(8000);
        cmd_load(1, win_count + 16'd300);
        wait_mon_drained();
        wait_cycles(20);
        if (lb_count != int'(wl_counts[2]) || drop_count != int'(wl_counts[3])) fail("testbench: loopback model disagrees with vector file");
        check_counts("before the held-back words");
        check_status("loopback incomplete", 1);
        for (int i = main_len; i < total_len; i++) begin
            word = {6'b0, wl_mon[i][25:0]};
            mon_push(T_LB, mon_word(int'(word[25:24]), int'(word[23:8] + cap_start), word[7:0]));
        end
        wait_mon_drained();
        wait_cycles(20);
        if (lb_count != int'(wl_counts[4]) || drop_count != int'(wl_counts[5])) fail("testbench: loopback model disagrees with vector file");
        check_counts("loopback complete");
        check_status("loopback complete", 1);
        cmd_load(2, win_count + 16'd300);
        wait_load_applied();
        spc_on = 1'b0;

        // accumulate
        wait_blk(P_ACCUM);
        compute_grads();
        for (int f = 0; f < ncoef; f++) grad_file[f] = wl_grad[f];
        check_grads_against("workload");
        check_status("accumulate", 1);
        wait_cycles(row_cycles - 2000);
        wait_phase(P_DONE, 100);
        blk = P_DONE;
        done_state = 1;
        check_block_cycles("workload");
        check_status("done", 1);

        // chain and lane total
        for (int i = 0; i < ncoef; i++) begin
            if (wl_chain[i][63:32] + 32'(grad[i] >>> 1) != wl_chain[i][31:0]) fail("testbench: chain model disagrees with vector file");
            chain_q.push_back({1'b1, wl_chain[i][63:32]});
        end
        chain_q.push_back('0);
        wait_chain_idle();
        for (int i = 0; i < ncoef; i++) gtot_q.push_back({1'b1, wl_gtot[i]});
        gtot_q.push_back('0);
        wait_reload_done();
        for (int f = 0; f < ncoef; f++) begin
            if (16'(working[f]) != wl_working[f]) fail("testbench: lane-total model disagrees with vector file");
        end
        check_working("after the lane total");
        wait_cycles(100);

        // store the trained set, then load another one mid-stream
        cmd_store(10);
        for (int w = 0; w < 8; w++) begin
            if (set_mem[10][32 * w +: 32] != wl_store[w]) fail("testbench: store model disagrees with vector file");
        end
        set_check_row(10, "after STORE");
        cmd_load(3, win_count + 16'd300);
        wait_load_applied();
        wait_cycles(200);
        check_status("end", 1);
        check_window_count("end");
        measure = 1'b0;
        wait_cycles(20);
        print_figures();
        if (limit_runs) limit_block(0);
    endtask

    // Register map, defaults, error responses, set writes and AXI ordering
    task automatic axi_read_and_write(input logic [11:0] raddr, output logic [31:0] rdata,
                                      input logic [11:0] waddr, input logic [31:0] wdata);
        longint ar_at;
        longint aw_at;
        bit r_done;
        bit b_done;
        int waited;
        ar_at = -1;
        aw_at = -1;
        r_done = 1'b0;
        b_done = 1'b0;
        rdata = '0;
        @(posedge cfg_clk);
        s_axi_araddr <= #(DRIVE) raddr;
        s_axi_arvalid <= #(DRIVE) 1'b1;
        s_axi_awaddr <= #(DRIVE) waddr;
        s_axi_awvalid <= #(DRIVE) 1'b1;
        s_axi_wdata <= #(DRIVE) wdata;
        s_axi_wstrb <= #(DRIVE) 4'hF;
        s_axi_wvalid <= #(DRIVE) 1'b1;
        s_axi_rready <= #(DRIVE) 1'b1;
        s_axi_bready <= #(DRIVE) 1'b1;
        waited = 0;
        while (!(r_done && b_done) && waited < AXI_TIMEOUT) begin
            @(posedge cfg_clk);
            waited++;
            if (s_axi_arvalid && s_axi_arready === 1'b1) begin
                ar_at = cycle;
                s_axi_arvalid <= #(DRIVE) 1'b0;
            end
            if (s_axi_awvalid && s_axi_awready === 1'b1) begin
                aw_at = cycle;
                s_axi_awvalid <= #(DRIVE) 1'b0;
                s_axi_wvalid <= #(DRIVE) 1'b0;
            end
            if (s_axi_rready && s_axi_rvalid === 1'b1) begin
                rdata = s_axi_rdata;
                if (s_axi_rresp !== OKAY) fail("read beside a write answered an error");
                r_done = 1'b1;
                s_axi_rready <= #(DRIVE) 1'b0;
            end
            if (s_axi_bready && s_axi_bvalid === 1'b1) begin
                if (s_axi_bresp !== OKAY) fail("write beside a read answered an error");
                b_done = 1'b1;
                s_axi_bready <= #(DRIVE) 1'b0;
            end
        end
        if (!(r_done && b_done)) fail("read and write in the same cycle did not both complete");
        if (!(ar_at >= 0 && aw_at > ar_at)) fail($sformatf("read accepted at %0d, write at %0d: the read must go first", ar_at, aw_at));
    endtask

    task automatic test_regs();
        logic [31:0] data;
        logic [11:0] unmapped [10];
        logic [11:0] rw_regs [5];
        logic [31:0] pattern;
        logic [15:0] first;
        int sets [8];

        // defaults, first read issued as the resets rise
        rst_hold = 3'b111;
        wait_cycles(50);
        rst_hold = 3'b000;
        rd(A_ID, data);
        learn_taps(data);
        rd_expect(A_CONTROL, 0, 32'hFFFFFFFF, "CONTROL after reset");
        rd_expect(A_STATUS, 0, 32'hFFFFFFFF, "STATUS after reset");
        check_config("after reset");
        rd_expect(A_WINCNT, 0, 32'hFFFFFFFF, "WINDOW_COUNT after reset");
        rd_expect(A_LBCNT, 0, 32'hFFFFFFFF, "LOOPBACK_COUNT after reset");
        rd_expect(A_DROP, 0, 32'hFFFFFFFF, "DROP_COUNT after reset");
        rd_expect(A_BLOCK, 0, 32'hFFFFFFFF, "BLOCK_CYCLES after reset");
        check_working("after reset");

        // read-write fields
        rw_regs = '{A_CAPTURE, A_ACCUM, A_LOADCNT, A_SETSEL, A_STEP};
        wr(A_CAPTURE, 32'hFFFFFFFF);
        wr(A_ACCUM, 32'hFFFFFFFF);
        wr(A_LOADCNT, 32'hFFFFFFFF);
        wr(A_SETSEL, 32'hFFFFFFFF);
        wr(A_STEP, 32'hFFFFFFFF);
        check_config("all ones written");
        rd_expect(A_SETSEL, 32'h3F3F, 32'hFFFFFFFF, "SET_SELECT all ones");
        for (int i = 0; i < 4; i++) begin
            wr(A_CAPTURE, rand32());
            wr(A_ACCUM, rand32());
            wr(A_LOADCNT, rand32());
            wr(A_SETSEL, rand32());
            wr(A_STEP, rand32());
            check_config("random");
        end

        // address bits 1:0 are ignored
        wr_strb(A_CAPTURE | 12'h3, 32'h0000ABCD, 4'hF, OKAY);
        rd_expect(A_CAPTURE | 12'h2, 32'hABCD, 32'hFFFFFFFF, "CAPTURE_START at offset 2");
        rd_expect(A_SET + 12'd32 + 12'd1, 0, 32'h0, "SET at offset 1");

        // read-write registers honour wstrb, CONTROL acts only with wstrb[0]
        wr(A_CAPTURE, 32'h1234);
        wr_strb(A_CAPTURE, 32'hABCD, 4'h1, OKAY);
        wr_strb(A_CAPTURE, 32'hEF00, 4'h2, OKAY);
        wr_strb(A_ACCUM, 32'hFFFFFFFF, 4'h0, OKAY);
        wr_strb(A_LOADCNT, 32'hFFFF5AA5, 4'hD, OKAY);
        wr_strb(A_SETSEL, 32'h00002A15, 4'h2, OKAY);
        wr_strb(A_STEP, 32'hFFFFFF1F, 4'hE, OKAY);
        check_config("after partial strobes");
        wr_strb(A_CONTROL, C_START, 4'hE, OKAY);
        check_status("after CONTROL without wstrb[0]", 1);

        // one byte strobe at a time, the other bytes holding distinct values
        foreach (rw_regs[i]) begin
            for (int b = 0; b < 4; b++) begin
                for (int p = 0; p < 2; p++) begin
                    pattern = p ? ~BYTES : BYTES;
                    wr(rw_regs[i], pattern);
                    wr_strb(rw_regs[i], ~pattern, 4'(1 << b), OKAY);
                    check_config($sformatf("after byte %0d alone to %h", b, rw_regs[i]));
                end
            end
        end

        // read-only registers ignore writes
        wr_strb(A_ID, 32'h0, 4'hF, OKAY);
        wr_strb(A_STATUS, 32'hFFFFFFFF, 4'hF, OKAY);
        wr_strb(A_WINCNT, 32'hFFFFFFFF, 4'hF, OKAY);
        wr_strb(A_LBCNT, 32'hFFFFFFFF, 4'hF, OKAY);
        wr_strb(A_DROP, 32'hFFFFFFFF, 4'hF, OKAY);
        wr_strb(A_BLOCK, 32'hFFFFFFFF, 4'hF, OKAY);
        wr_strb(A_WORKING, 32'h7FFF, 4'hF, OKAY);
        wr_strb(A_WORKING + 12'(4 * (ncoef - 1)), 32'h7FFF, 4'hF, OKAY);
        rd_expect(A_ID, 32'h414D5810 | taps, 32'hFFFFFFFF, "ID after write");
        check_status("after read-only writes", 1);
        rd_expect(A_WINCNT, 0, 32'hFFFFFFFF, "WINDOW_COUNT after write");
        rd_expect(A_LBCNT, 0, 32'hFFFFFFFF, "LOOPBACK_COUNT after write");
        rd_expect(A_DROP, 0, 32'hFFFFFFFF, "DROP_COUNT after write");
        rd_expect(A_BLOCK, 0, 32'hFFFFFFFF, "BLOCK_CYCLES after write");
        check_working("after write");
        wr_strb(A_CONTROL, 32'hFFFFFFF0, 4'hF, OKAY);
        rd_expect(A_CONTROL, 0, 32'hFFFFFFFF, "CONTROL");
        check_status("after CONTROL with unused bits", 1);

        // unmapped addresses
        unmapped = '{12'h030, 12'h034, 12'h07C, 12'h0FC, 12'h100 + 12'(4 * ncoef), 12'h1FC, 12'h200, 12'h400, 12'h6F0, 12'h7FC};
        foreach (unmapped[i]) begin
            logic [1:0] resp;
            bit done;
            wr_strb(unmapped[i], 32'hFFFFFFFF, 4'hF, SLVERR);
            axi_access(2, unmapped[i], 32'h0, 4'h0, resp, data, done);
            if (!done || resp !== SLVERR || data !== 32'h0) begin
                fail($sformatf("unmapped read of %h answered %b with %h", unmapped[i], resp, data));
            end
        end
        check_config("after unmapped writes");

        // sets, one per address bit of the set and word index
        sets = '{0, 1, 2, 4, 8, 16, 32, 63};
        foreach (sets[i]) set_write_row(sets[i], {rand128(), rand128()});
        foreach (sets[i]) set_check_row(sets[i], "full writes");

        // read-merge-write with partial strobes, then load the set
        for (int i = 0; i < 35; i++) begin
            int w;
            w = int'(merge_writes[i][39:36]);
            wr_strb(A_SET + 12'(32 * 5 + 4 * w), merge_writes[i][31:0], merge_writes[i][35:32], OKAY);
            set_mem[5] = merge_word(set_mem[5], w, merge_writes[i][31:0], merge_writes[i][35:32]);
        end
        set_known[5] = 1'b1;
        for (int w = 0; w < 8; w++) begin
            if (set_mem[5][32 * w +: 32] != merge_row[w]) fail("testbench: merge model disagrees with vector file");
        end
        set_check_row(5, "partial strobes");
        foreach (sets[i]) set_check_row(sets[i], "after partial writes elsewhere");

        // single bytes of every word of a set
        set_write_row(9, {8{BYTES}});
        for (int w = 0; w < 8; w++) begin
            for (int b = 0; b < 4; b++) begin
                pattern = (b % 2 == 0) ? ~BYTES : BYTES;
                wr_strb(A_SET + 12'(32 * 9 + 4 * w), pattern, 4'hF, OKAY);
                wr_strb(A_SET + 12'(32 * 9 + 4 * w), ~pattern, 4'(1 << b), OKAY);
                set_mem[9] = merge_word(set_mem[9], w, pattern, 4'hF);
                set_mem[9] = merge_word(set_mem[9], w, ~pattern, 4'(1 << b));
                rd_expect(A_SET + 12'(32 * 9 + 4 * w), set_mem[9][32 * w +: 32], 32'hFFFFFFFF,
                          $sformatf("SET[9][%0d] after byte %0d alone", w, b));
            end
        end
        set_check_row(9, "after single bytes");
        set_check_row(5, "after single bytes elsewhere");

        win_gap_pct = 30;
        win_enable = 1'b1;
        cmd_load(5, win_count + 16'd120);
        first = load_at;
        for (int i = 0; i < 64; i++) begin
            plan_has[first + 16'(i)] = 1'b1;
            plan_win[first + 16'(i)] = fir_windows[i];
            plan_dac[first + 16'(i)] = merge_dac[i];
            plan_dac_has[first + 16'(i)] = 1'b1;
        end
        check_status("load armed", 1);
        wait_window(first + 16'd70);
        check_status("load applied", 1);
        check_working("after load of merged set");
        check_window_count("under traffic");

        // read and write waiting in the same cycle
        wr(A_CAPTURE, 32'h1234);
        axi_read_and_write(A_CAPTURE, data, A_CAPTURE, 32'h5678);
        if (data !== 32'h1234) fail($sformatf("read beside a write returned %h, expected the old 1234", data));
        reg_update(A_CAPTURE, 32'h5678, 4'hF);
        rd_expect(A_CAPTURE, 32'h5678, 32'hFFFFFFFF, "CAPTURE_START after the write");
        axi_read_and_write(A_SET + 12'd32, data, A_SET + 12'd32, 32'hCAFEF00D);
        if (data !== set_mem[1][31:0]) fail($sformatf("set read beside a set write returned %h", data));
        set_mem[1][31:0] = 32'hCAFEF00D;
        set_check_row(1, "after read beside write");

        // back-pressure on bready and rready
        bp_max = 7;
        for (int i = 0; i < 16; i++) begin
            wr(A_LOADCNT, rand32());
            rd_expect(A_LOADCNT, reg_loadcnt, 32'hFFFFFFFF, "LOAD_COUNT under back-pressure");
            set_check_row(sets[i % 8], "under back-pressure");
            wr_strb(12'h030, 32'h0, 4'hF, SLVERR);
        end
        bp_max = 0;

        // several CONTROL bits: only the first of ABORT, START, STORE, LOAD
        win_enable = 1'b0;
        set_write_row(7, {rand128(), rand128()});
        wait_cycles(20);
        wr(A_LOADCNT, win_count + 16'd1000);
        wr(A_SETSEL, 32'h0702);
        wr(A_CAPTURE, win_count + 16'd500);
        wr(A_ACCUM, win_count + 16'd5000);
        wr(A_CONTROL, C_ABORT | C_START);
        check_status("ABORT and START", 1);
        wr(A_CONTROL, C_START | C_LOAD);
        cap_start = reg_capture;
        acc_start = reg_accum;
        clear_block_model();
        blk = P_WAIT;
        check_status("START and LOAD", 1);
        wr(A_CONTROL, C_START | C_STORE);
        check_status("START and STORE", 1);
        set_check_row(7, "START and STORE");
        wr(A_CONTROL, 32'hF);
        blk = P_IDLE;
        check_status("all four bits", 1);
        wr(A_CONTROL, C_ABORT | C_LOAD);
        check_status("ABORT and LOAD", 1);
        wr(A_CONTROL, C_STORE | C_LOAD);
        set_mem[7] = active_of_working();
        set_known[7] = 1'b1;
        check_status("STORE and LOAD", 1);
        set_check_row(7, "STORE and LOAD");
        wr(A_CONTROL, C_START | C_ABORT | C_STORE);
        check_status("ABORT, START and STORE", 1);
    endtask

    // FIR, set loads, stores and lane totals
    task automatic lane_total(input string where);
        for (int i = 0; i < ncoef; i++) gtot_q.push_back({1'b1, lane_words[i]});
        gtot_q.push_back('0);
        wait_reload_done();
        check_working(where);
    endtask

    task automatic test_coef();
        logic [15:0] first;
        logic [255:0] row;

        start_up();
        for (int s = 0; s < 6; s++) set_write_row(s, fir_sets[s]);
        rd_expect(A_WINCNT, 0, 32'hFFFFFFFF, "WINDOW_COUNT before windows");

        // numbering restarts at the first valid window 4 cycles after a core reset
        win_enable = 1'b1;
        wait_cycles(30);
        win_once = 1'b0;
        reset_pulse(3'b001, reset_min);
        wait_cycles(12);
        win_enable = 1'b0;
        wait_cycles(10);
        rd_expect(A_WINCNT, win_count, 32'hFFFFFFFF, "WINDOW_COUNT after core reset");
        if (win_count < 8 || win_count > 14) fail("testbench: unexpected window count after reset");

        // FIR vectors, one set at a time, windows with gaps
        win_gap_pct = 30;
        win_enable = 1'b1;
        for (int s = 0; s < 6; s++) begin
            cmd_load(s, win_count + 16'd100);
            first = load_at;
            for (int i = 0; i < 64; i++) begin
                plan_has[first + 16'(i)] = 1'b1;
                plan_win[first + 16'(i)] = fir_windows[i];
                plan_dac[first + 16'(i)] = fir_dac[64 * s + i];
                plan_dac_has[first + 16'(i)] = 1'b1;
            end
            check_status("load armed", 1);
            wait_window(first + 16'd64);
            clear_plan(first, 64);
            check_status("load applied", 1);
        end
        check_working("after FIR loads");

        // a second LOAD replaces the first
        cmd_load(1, win_count + 16'd200);
        first = load_at;
        cmd_load(2, first + 16'd100);
        wait_load_applied();
        check_status("second load applied", 1);

        // the row is read when LOAD is served
        cmd_load(3, win_count + 16'd300);
        row = set_mem[3];
        wr_strb(A_SET + 12'(32 * 3), ~row[31:0], 4'hF, OKAY);
        set_mem[3][31:0] = ~row[31:0];
        wr_strb(A_SET + 12'(32 * 3 + 4), ~row[63:32], 4'hF, OKAY);
        set_mem[3][63:32] = ~row[63:32];
        set_mem[3] = set_mem[3] & row_mask();
        wait_load_applied();
        set_check_row(3, "after rewrite");
        cmd_load(3, win_count + 16'd100);
        wait_load_applied();

        // lane totals with saturation at both ends
        win_gap_pct = 0;
        wr(A_STEP, 4);
        row = '0;
        for (int f = 0; f < ncoef; f++) row[10 * f +: 10] = 10'(rand_range(-100, 100));
        row[0 +: 10] = 10'd511;
        row[10 +: 10] = 10'h200;
        set_write_row(30, row);
        cmd_load(30, win_count + 16'd100);
        wait_load_applied();
        for (int f = 0; f < ncoef; f++) lane_words[f] = 32'(rand_range(-4096, 4096));
        lane_words[0] = 32'h300;
        lane_words[1] = -32'sh100;
        lane_total("after the first total");
        if (working[0] != 32'sh7FF0) fail("testbench: working 0 is not 7FF0");
        lane_words[0] = 32'h200;
        lane_words[1] = 32'h100;
        lane_total("after saturation at +32767");
        if (working[0] != 32767 || field_of(active_of_working(), 0) != 511) fail("testbench: working 0 did not saturate");
        lane_words[0] = -32'sh10000000;
        lane_total("after saturation at -32768");

        // the sum is done at full width
        wr(A_STEP, 0);
        for (int f = 0; f < ncoef; f++) lane_words[f] = 32'(rand_range(-20000, 20000));
        lane_words[0] = 32'h00010000;
        lane_words[1] = 32'hFFFF0000;
        lane_words[2] = 32'h7FFFFFFF;
        lane_words[3] = 32'h80000000;
        lane_total("with step 0");
        wr(A_STEP, 31);
        for (int f = 0; f < ncoef; f++) lane_words[f] = (f % 2 == 0) ? 32'h80000000 : 32'h7FFFFFFF;
        lane_total("with step 31");
        wr(A_STEP, 9);

        // short sequences, restarts after a gap, words past the last index
        random_gtot(10, 1 << 20);
        wait_chain_idle();
        wait_cycles(30);
        check_working("after a short sequence");
        random_gtot(7, 1 << 20);
        random_gtot(ncoef + 5, 1 << 20);
        wait_reload_done();
        check_working("after a restart and extra words");
        cmd_store(21);
        set_check_row(21, "after STORE of trained set");
        cmd_load(21, win_count + 16'd100);
        wait_load_applied();
        check_working("after reload of stored set");

        // a set load during a lane-total sequence wins
        set_write_row(31, {rand128(), rand128()});
        cmd_load(31, win_count + 16'd300);
        first = load_at;
        wait_window(first - 16'd10);
        random_gtot(ncoef, 1 << 24);
        wait_chain_idle();
        wait_cycles(30);
        check_working("after a load inside a lane total");
        check_status("after a load inside a lane total", 1);
        cmd_store(22);
        set_check_row(22, "after STORE");
        win_enable = 1'b0;
    endtask

    // Lane-wide triggers, extreme accumulators and the chain rules
    // A block of the extreme vectors with two loopback bytes, from START to its accumulate-start window
    task automatic extreme_block(input bit early_words, input string where);
        logic [15:0] capture;
        logic [15:0] accum;

        capture = win_count + 16'd400;
        accum = capture + 16'(ROWS) + 16'd300;
        plan_windows(capture, ROWS, 2);
        pause_num = capture;
        pause_left = 40;
        cmd_start(capture, accum);

        // early chain words in the wait phase
        if (early_words) begin
            random_chain(1);
            random_chain(1);
            wait_chain_idle();
            check_status("early words in wait", 1);
        end

        // loopback of two bytes
        wait_blk(P_LOOPBACK);
        check_status({"loopback, ", where}, 1);
        wait_cycles(40);
        mon_push(T_LB, mon_word(0, int'(cap_start), 8'd127));
        mon_push(T_LB, mon_word(3, int'(cap_start) + ROWS - 1, 8'd127));
        wait_mon_drained();
        check_counts({"two bytes, ", where});
        pause_num = accum;
        pause_left = 50;

        // accumulate starts at its window, after a pause in the windows
        wait_blk(P_ACCUM);
        compute_grads();
        for (int f = 0; f < ncoef; f++) grad_file[f] = ext_grad[f];
        check_grads_against(where);
    endtask

    // A chain sent `lead` cycles from BLOCK_CYCLES after the accumulate-start window, on a block
    // with the counts of the one that measured it
    task automatic timed_chain(input int lead, input int cycles, input string where);
        extreme_block(1'b0, where);
        for (int f = 0; f < ncoef; f++) begin
            if (32'(grad[f] >>> 1) == 0) fail("testbench: a zero gradient hides whether its word was added");
        end
        done_from = acc_cycle + longint'(cycles);
        chain_from = done_from + longint'(lead);
        tally_added = 0;
        tally_passed = 0;
        tally_on = 1'b1;
        for (int i = 0; i < ncoef; i++) chain_q.push_back({1'b1, ext_chain[i][63:32]});
        chain_q.push_back('0);
        wait_chain_idle();
        tally_on = 1'b0;
        $display("%s: %0d words added, %0d passed unchanged", where, tally_added, tally_passed);
        if (tally_added != ncoef + lead || tally_passed != -lead) begin
            fail($sformatf("%s: %0d of %0d words added and %0d passed unchanged, expected %0d passed",
                           where, tally_added, ncoef, tally_passed, -lead));
        end
        wait_phase(P_DONE, 10);
        check_block_cycles(where);
        if (block_cycles != cycles) begin
            fail($sformatf("BLOCK_CYCLES %s is %0d, %0d in a block with the same counts", where, block_cycles, cycles));
        end
        check_status(where, 1);
    endtask

    task automatic test_chain();
        longint offset;
        int measured;

        start_up();
        write_random_sets(0, 2, 40);
        win_enable = 1'b1;
        cmd_load(0, win_count + 16'd200);
        wait_load_applied();
        extreme_block(1'b1, "extreme block");
        random_chain(ncoef);
        wait_chain_idle();
        check_status("accumulate", 1);
        while (cycle < acc_cycle + row_cycles - 30) @(posedge core_clk);

        // One-word sequences across the end of the block: every word from BLOCK_CYCLES after the
        // accumulate-start window on is added, every earlier one passed. Words come every other
        // cycle, so the first added word may be one cycle late when BLOCK_CYCLES falls in a gap.
        done_state = 2;
        chain_switched = 1'b0;
        chain_first_added = -1;
        chain_last_passed = -1;
        for (int i = 0; i < 60 + FILL_LIMIT; i++) begin
            chain_q.push_back({1'b1, rand32()});
            chain_q.push_back('0);
        end
        wait_chain_idle();
        wait_phase(P_DONE, 10);
        blk = P_DONE;
        done_state = 1;
        check_block_cycles("extreme block");
        offset = chain_first_added - (acc_cycle + longint'(block_cycles));
        $display("first added chain word %0d cycles after the accumulate-start window plus BLOCK_CYCLES, last passed %0d",
                 offset, chain_last_passed - (acc_cycle + longint'(block_cycles)));
        if (chain_first_added < 0 || chain_last_passed < 0 || offset < 0
            || chain_last_passed >= acc_cycle + longint'(block_cycles)) begin
            fail($sformatf("chain words added from %0d cycles and passed up to %0d cycles after the accumulate-start window plus BLOCK_CYCLES",
                           offset, chain_last_passed - (acc_cycle + longint'(block_cycles))));
        end
        check_status("done", 1);

        // extreme chain inputs wrap at 32 bits
        for (int i = 0; i < ncoef; i++) begin
            if (ext_chain[i][63:32] + 32'(grad[i] >>> 1) != ext_chain[i][31:0]) fail("testbench: chain model disagrees with vector file");
            chain_q.push_back({1'b1, ext_chain[i][63:32]});
        end
        chain_q.push_back('0);
        random_chain(ncoef + 4);
        random_chain(5);
        random_chain(ncoef);
        chain_q.push_back({1'b1, 32'h7FFFFFFF});
        chain_q.push_back('0);
        chain_q.push_back({1'b1, 32'h80000000});
        chain_q.push_back('0);
        wait_chain_idle();
        check_status("done after chain", 1);

        // START clears the flags, counts and done state
        cmd_start(win_count + 16'd30000, win_count + 16'd40000);
        check_status("after START", 1);
        check_counts("after START");
        random_chain(ncoef);
        wait_chain_idle();
        check_status("early word after START", 1);
        cmd_abort();
        check_status("after ABORT", 1);

        // chains timed by the BLOCK_CYCLES just read: from that cycle every word is added, a cycle
        // earlier word 0 passes and sets EARLY_CHAIN
        measured = block_cycles;
        timed_chain(0, measured, "chain at BLOCK_CYCLES");
        timed_chain(-1, measured, "chain a cycle before BLOCK_CYCLES");
        win_enable = 1'b0;
    endtask

    // Two blocks with a continuous monitor stream
    task automatic test_twoblocks();
        logic [15:0] capture;
        logic [15:0] accum;
        logic [15:0] next_capture;
        int words;

        start_up();
        write_random_sets(0, 2, 40);
        win_enable = 1'b1;
        cmd_load(0, win_count + 16'd200);
        wait_load_applied();
        words = 1400;
        capture = win_count + 16'd400;
        for (int b = 0; b < 2; b++) begin
            accum = capture + 16'(ROWS) + 16'(words * 8 + 800);
            next_capture = accum + 16'(row_cycles) + 16'd3000;
            fill_base = capture;
            cmd_start(capture, accum);
            mon_fill = 1'b1;
            check_status("wait", 1);
            wait_window(capture + 16'(ROWS) - 16'd40);
            mon_fill = 1'b0;
            wait_blk(P_LOOPBACK);
            wait_cycles(60);
            check_counts("before loopback");
            replay_block(words, 30, 20, 1'b0);
            wait_mon_drained();
            wait_cycles(20);
            check_counts("after loopback");
            check_status("loopback", 1);

            // keep the stream going through accumulate and done, aimed at the next block
            fill_base = next_capture;
            wait_window(accum + 16'd40);
            mon_fill = 1'b1;
            compute_grads();
            wait_cycles(row_cycles - 1000);
            wait_phase(P_DONE, 100);
            blk = P_DONE;
            done_state = 1;
            check_block_cycles("two blocks");
            random_chain(ncoef);
            wait_chain_idle();
            wait_cycles(300);
            mon_fill = 1'b0;
            wait_mon(10);
            check_counts("done");
            check_status("done", 1);
            cmd_load(1 - b, win_count + 16'd100);
            wait_load_applied();
            capture = next_capture;
        end
        if (limit_runs) limit_block(rand_range(3, 5));
        win_enable = 1'b0;
    endtask

    // Resets in the middle of traffic
    task automatic access_with_reset(input int kind, input bit [2:0] mask, input int delay,
                                     input int s, input int w, input logic [31:0] data_in,
                                     output logic [1:0] resp, output bit done, output logic [31:0] data_out);
        longint last_done;
        data_out = '0;
        resp = 2'b11;
        done = 1'b0;
        last_done = (kind == 1) ? ar_done_cycle : aw_done_cycle;
        fork
            begin
                if (kind == 2) begin
                    axi_access(1, A_CONTROL, C_LOAD, 4'hF, resp, data_out, done);
                end else if (kind == 3) begin
                    axi_access(1, A_ACCUM, data_in, 4'hF, resp, data_out, done);
                end else begin
                    axi_access(kind + 1, A_SET + 12'(32 * s + 4 * w), data_in, 4'hF, resp, data_out, done);
                end
            end
            begin
                if (delay < 0) begin
                    while (((kind == 1) ? ar_done_cycle : aw_done_cycle) == last_done) @(posedge core_clk);
                end else begin
                    wait_cycles(delay);
                end
                reset_pulse(mask, reset_min);
            end
        join
        // a local register never needs the core domain
        if (done && !(resp === OKAY || (resp === SLVERR && mask[0] && kind != 3))) begin
            fail($sformatf("access %0d with reset %b answered %b", kind, mask, resp));
        end
        if (done && resp === SLVERR && ((kind == 1) ? ar_done_cycle : aw_done_cycle) > core_rise + 1) begin
            fail("SLVERR for an access accepted after the core reset");
        end
    endtask

    // A local register written just before a cfg reset may hold the write or its reset value.
    task automatic settle_register(input bit [2:0] mask, input logic [31:0] written, input logic [1:0] resp,
                                   input bit done);
        logic [31:0] data;
        if (done && resp === OKAY && (!mask[1] || aw_done_cycle > cfg_rise + 1)) reg_update(A_ACCUM, written, 4'hF);
        if (mask[1]) begin
            rd(A_ACCUM, data);
            if (data !== {16'b0, reg_accum} && data !== 32'h0 && data !== {16'b0, written[15:0]}) begin
                fail($sformatf("ACCUM_START reads %h after a cut write of %h", data, written));
            end
            reg_accum = data[15:0];
        end
        rd_expect(A_ACCUM, reg_accum, 32'hFFFFFFFF, "ACCUM_START after a reset beside its write");
    endtask

    // A write that ended with an error or was cut off by a cfg reset may or may not have taken effect.
    task automatic settle_set_word(input int s, input int w, input logic [31:0] written, input logic [1:0] resp,
                                   input bit done);
        logic [31:0] data;
        logic [255:0] mask;
        mask = row_mask();
        written = written & mask[32 * w +: 32];
        if (done && resp === OKAY) begin
            set_mem[s][32 * w +: 32] = written;
        end else begin
            rd(A_SET + 12'(32 * s + 4 * w), data);
            if (data !== set_mem[s][32 * w +: 32] && data !== written) begin
                fail($sformatf("SET[%0d][%0d] reads %h after an interrupted write, neither old nor new", s, w, data));
            end
            set_mem[s][32 * w +: 32] = data;
        end
    endtask

    // A LOAD accepted after the reset runs normally, one cut by a core reset is cleared with it.
    task automatic settle_load(input bit [2:0] mask, input logic [1:0] resp, input bit done,
                               input int load_set, input logic [15:0] load_count);
        logic [31:0] data;
        longint rise;
        rise = mask[0] ? core_rise : cfg_rise;
        rd(A_STATUS, data);
        if (done && resp === OKAY && aw_done_cycle > rise + 1) begin
            if (data[3] !== 1'b1) fail("LOAD accepted after a reset is not pending");
            load_armed = 1'b1;
        end else if (mask[0]) begin
            if (data[3] !== 1'b0) fail("LOAD_PENDING survived a core reset");
            load_armed = 1'b0;
        end else begin
            load_armed = data[3];
        end
        load_row = set_mem[load_set];
        load_at = load_count;
    endtask

    task automatic test_rst_core();
        logic [15:0] capture;
        logic [1:0] resp;
        bit done;
        logic [31:0] data;
        logic [31:0] word;

        start_up();
        write_random_sets(0, 3, 40);
        wr(A_STEP, 8);
        win_enable = 1'b1;
        cmd_load(0, win_count + 16'd200);
        wait_load_applied();
        capture = win_count + 16'd300;
        cmd_start(capture, capture + 16'(ROWS) + 16'd20000);
        wait_blk(P_LOOPBACK);
        wait_cycles(60);
        replay_block(300, 5, 5, 1'b1);
        wait_mon_drained();
        wait_cycles(20);
        check_counts("before reset");
        cmd_load(1, win_count + 16'd30000);
        random_chain(3);
        wait_chain_idle();
        check_status("before reset", 1);

        // core reset at the acceptance of a set write, with chain and lane-total words running through it
        for (int i = 0; i < 150; i++) begin
            gtot_q.push_back({1'b1, 32'(rand_range(-100000, 100000))});
            chain_q.push_back({1'b1, rand32()});
        end
        gtot_q.push_back('0);
        chain_q.push_back('0);
        wait_cycles(20);
        word = rand32();
        fork
            access_with_reset(0, 3'b001, -1, 2, 0, word, resp, done, data);
            begin
                while (!port_low[0]) @(posedge mon_clk);
                wait_mon(2);
                while (port_low[0]) begin
                    if (mon_q.size() == 0) mon_push(T_OUT, mon_word(0, int'(cap_start), 8'd5));
                    @(posedge mon_clk);
                end
                mon_push(T_OUT, mon_word(1, int'(cap_start), 8'd9));
                mon_gap(8);
                for (int i = 0; i < 5; i++) mon_push(T_OUT, mon_word(i % 4, int'(cap_start) + i, 8'(i)));
            end
            begin
                while (!port_low[0]) @(posedge core_clk);
                while (port_low[0]) @(posedge core_clk);
                rd_expect(A_CAPTURE, reg_capture, 32'hFFFFFFFF, "CAPTURE_START in the first cycle after core reset");
            end
        join
        $display("set write cut by core reset answered %b", resp);
        settle_set_word(2, 0, word, resp, done);
        wait_chain_idle();
        wait_mon_drained();
        wait_cycles(20);
        check_counts("after core reset");
        check_status("after core reset", 1);
        check_window_count("after core reset");
        check_working("after core reset and ignored totals");
        check_config("after core reset");
        for (int s = 0; s < 3; s++) set_check_row(s, "after core reset");

        // a full sequence after the gap applies
        random_gtot(ncoef, 1 << 18);
        wait_reload_done();
        check_working("after a full sequence");

        // core reset at the acceptance of a CONTROL load and of a set read
        wr(A_SETSEL, 1);
        wr(A_LOADCNT, win_count + 16'd30000);
        access_with_reset(2, 3'b001, -1, 0, 0, 0, resp, done, data);
        $display("CONTROL cut by core reset answered %b", resp);
        wait_cycles(10);
        settle_load(3'b001, resp, done, 1, reg_loadcnt);
        access_with_reset(1, 3'b001, -1, 1, 3, 0, resp, done, data);
        $display("set read cut by core reset answered %b", resp);
        if (done && resp === OKAY && data !== set_mem[1][127:96]) fail("set read cut by a core reset returned wrong data");
        wait_cycles(10);

        // the next accesses work
        set_check_row(1, "after interrupted read");
        cmd_load(2, win_count + 16'd100);
        wait_load_applied();
        check_status("after recovery", 1);
        random_chain(4);
        wait_chain_idle();
        win_enable = 1'b0;
    endtask

    // An access that the master withdraws as it is reset with the slave: the valids are seen at edge k,
    // the slave raises its readies after it, and the valids drop before edge k+1, so no transfer takes
    // place. With `late` 0 the port falls before edge k+1 and the synchronizer takes 2 cycles. With
    // `late` 1 it falls just after edge k+1, which stands for a fall just ahead of that edge that the
    // synchronizer resolves a cycle late. `lag` 1 gives awvalid a cfg cycle ahead of wvalid, 2 the other way.
    task automatic cut_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              input bit late, input int lag, input string where);
        bit responded;

        @(posedge cfg_clk);
        s_axi_awaddr <= #(DRIVE) addr;
        s_axi_araddr <= #(DRIVE) addr;
        s_axi_wdata <= #(DRIVE) data;
        s_axi_wstrb <= #(DRIVE) 4'hF;
        s_axi_bready <= #(DRIVE) 1'b0;
        s_axi_rready <= #(DRIVE) 1'b0;
        if (!write) begin
            s_axi_arvalid <= #(DRIVE) 1'b1;
        end else begin
            s_axi_awvalid <= #(DRIVE) lag != 2;
            s_axi_wvalid <= #(DRIVE) lag != 1;
            if (lag != 0) begin
                @(posedge cfg_clk);
                s_axi_awvalid <= #(DRIVE) 1'b1;
                s_axi_wvalid <= #(DRIVE) 1'b1;
            end
        end

        // edge k
        @(posedge cfg_clk);
        #(0.2ns);
        if ((write ? s_axi_awready : s_axi_arready) !== 1'b1) begin
            fail({"testbench: no ready after the valids, so the cut misses its edge, ", where});
        end
        if (!late) begin
            pulse_mask = 3'b010;
            pulse_left = reset_min;
        end
        @(posedge core_clk);
        s_axi_awvalid <= #(DRIVE) 1'b0;
        s_axi_wvalid <= #(DRIVE) 1'b0;
        s_axi_arvalid <= #(DRIVE) 1'b0;
        master_cut = 1'b1;
        if (late) begin
            #(0.2ns);
            pulse_mask = 3'b010;
            pulse_left = reset_min;
        end

        // nothing was taken, so nothing is answered
        responded = 1'b0;
        while (pulse_left > 0 || port_low[1]) begin
            @(posedge cfg_clk);
            if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) responded = 1'b1;
        end
        if (responded) fail({"response to an access withdrawn before its handshake, ", where});
        master_cut = 1'b0;
        wait_cycles(4);
    endtask

    // Lane totals of +/-2^22 saturate every coefficient with STEP 0, and each sequence reverses the last.
    task automatic saturating_total(input bit sign, input bit wait_done);
        for (int f = 0; f < ncoef; f++) begin
            lane_words[f] = ((f % 2 == 0) ^ sign) ? 32'h00400000 : 32'hFFC00000;
            gtot_q.push_back({1'b1, lane_words[f]});
        end
        gtot_q.push_back('0);
        if (wait_done) wait_reload_done();
    endtask

    task automatic cut_step_write(input bit late, input int lag, input bit sign, input string where);
        logic [31:0] data;
        int wrong;
        string first;

        // A window computed with the wrong set would stop the run before WORKING is read, so the
        // windows pause while the second sequence crosses the reset.
        saturating_total(sign, 1'b1);
        win_enable = 1'b0;
        wait_cycles(4);
        saturating_total(!sign, 1'b0);
        cut_access(1'b1, A_STEP, 32'h15, late, lag, where);
        wait_chain_idle();
        wrong = 0;
        for (int f = 0; f < ncoef; f++) begin
            rd(A_WORKING + 12'(4 * f), data);
            if (data !== (32'(working[f]) & 32'hFFFF)) begin
                if (wrong == 0) first = $sformatf("WORKING[%0d] reads %h, expected %h", f, data, 16'(working[f]));
                wrong++;
                working[f] = int'($signed(data[15:0]));
            end
        end
        if (wrong > 0) fail($sformatf("%0d working coefficients wrong after lane totals across %s, %s", wrong, where, first));
        win_enable = 1'b1;
        wait_reload_done();
        wait_cycles(20);
        check_config(where);
    endtask

    task automatic test_rst_cfg();
        logic [15:0] capture;
        logic [15:0] number;
        logic [1:0] resp;
        bit done;
        logic [31:0] data;
        logic [31:0] word;

        start_up();
        write_random_sets(0, 3, 40);
        win_enable = 1'b1;
        cmd_load(0, win_count + 16'd200);
        wait_load_applied();
        random_gtot(ncoef, 1 << 14);
        wait_reload_done();
        capture = win_count + 16'd2500;
        cmd_start(capture, capture + 16'(ROWS) + 16'd1500);
        wr(A_LOADCNT, 16'd12345);
        wr(A_SETSEL, 32'h0A05);
        wr(A_STEP, 7);
        random_chain(2);
        wait_chain_idle();

        // cfg reset alone during a read, with the first access issued as it ends
        fork
            begin
                axi_access(2, A_STATUS, 32'h0, 4'h0, resp, data, done);
                if (done && resp !== OKAY) fail("read cut by cfg reset answered an error");
            end
            begin
                wait_cycles(3);
                reset_pulse(3'b010, 60);
            end
            begin
                while (!port_low[1]) @(posedge core_clk);
                while (port_low[1]) @(posedge core_clk);
                rd_expect(A_CAPTURE, 0, 32'hFFFFFFFF, "CAPTURE_START in the first cycle after cfg reset");
            end
        join
        check_config("after cfg reset");
        check_status("after cfg reset", 1);
        check_working("after cfg reset");
        check_window_count("after cfg reset");
        for (int s = 0; s < 3; s++) set_check_row(s, "after cfg reset");

        // the block goes on with the counts that START copied
        wait_blk(P_CAPTURE);
        wait_cycles(100);
        check_status("capture after cfg reset", 1);
        wait_blk(P_LOOPBACK);
        wait_cycles(60);
        replay_block(100, 3, 3, 1'b1);
        wait_mon_drained();
        wait_cycles(20);
        check_counts("loopback after cfg reset");
        check_status("loopback after cfg reset", 1);

        // cfg reset alone at the acceptance of a set write and of a CONTROL load
        word = rand32();
        access_with_reset(0, 3'b010, -1, 1, 2, word, resp, done, data);
        wait_cycles(10);
        settle_set_word(1, 2, word, resp, done);
        set_check_row(1, "after cut write");
        wr(A_SETSEL, 2);
        wr(A_LOADCNT, win_count + 16'd30000);
        number = reg_loadcnt;
        access_with_reset(2, 3'b010, -1, 0, 0, 0, resp, done, data);
        wait_cycles(10);
        settle_load(3'b010, resp, done, 2, number);
        check_config("after second cfg reset");
        cmd_load(1, win_count + 16'd100);
        wait_load_applied();
        check_status("after recovery", 1);
        cmd_abort();
        check_status("after ABORT", 1);

        // reads withdrawn in a cfg reset, then the next access
        wr(A_CAPTURE, 32'h1357);
        cut_access(1'b0, A_CAPTURE, 32'h0, 1'b0, 0, "a read cut by a cfg reset");
        rd_expect(A_CAPTURE, 0, 32'hFFFFFFFF, "CAPTURE_START after a read cut by a cfg reset");
        wr(A_CAPTURE, 32'h2468);
        cut_access(1'b0, A_CAPTURE, 32'h0, 1'b1, 0, "a read cut by a late cfg reset");
        rd_expect(A_CAPTURE, 0, 32'hFFFFFFFF, "CAPTURE_START after a read cut by a late cfg reset");
        cut_access(1'b0, A_SET + 12'(32 * 2 + 4), 32'h0, 1'b1, 0, "a set read cut by a late cfg reset");
        set_check_row(2, "after a set read cut by a late cfg reset");

        // START and set writes withdrawn in a cfg reset execute nothing
        wr(A_CAPTURE, win_count + 16'd20000);
        cut_access(1'b1, A_CONTROL, C_START, 1'b0, 0, "a START cut by a cfg reset");
        check_status("after a START cut by a cfg reset", 1);
        wr(A_CAPTURE, win_count + 16'd20000);
        cut_access(1'b1, A_CONTROL, C_START, 1'b1, 0, "a START cut by a late cfg reset");
        check_status("after a START cut by a late cfg reset", 1);
        cmd_abort();
        wr(A_CAPTURE, win_count + 16'd20000);
        cut_access(1'b1, A_CONTROL, C_START, 1'b1, 1, "a START with wvalid a cycle late, cut by a late cfg reset");
        check_status("after a START with wvalid a cycle late, cut by a late cfg reset", 1);
        cmd_abort();
        word = rand32();
        cut_access(1'b1, A_SET + 12'(32 * 2 + 8), word, 1'b0, 0, "a set write cut by a cfg reset");
        set_check_row(2, "after a set write cut by a cfg reset");
        cut_access(1'b1, A_SET + 12'(32 * 2 + 8), word, 1'b1, 0, "a set write cut by a late cfg reset");
        set_check_row(2, "after a set write cut by a late cfg reset");
        cut_access(1'b1, A_SET + 12'(32 * 2 + 8), word, 1'b1, 2, "a set write with awvalid a cycle late, cut by a late cfg reset");
        set_check_row(2, "after a set write with awvalid a cycle late, cut by a late cfg reset");

        // STEP writes withdrawn in a cfg reset while lane totals run
        cut_step_write(1'b0, 0, 1'b0, "a STEP write cut by a cfg reset");
        cut_step_write(1'b1, 0, 1'b1, "a STEP write cut by a late cfg reset");
        cut_step_write(1'b1, 1, 1'b0, "a STEP write with wvalid a cycle late, cut by a late cfg reset");
        check_working("after STEP writes cut by cfg resets");
        win_enable = 1'b0;
    endtask

    task automatic test_rst_mon();
        logic [15:0] capture;
        logic [31:0] data;
        real nominal;

        start_up();
        write_random_sets(0, 2, 40);
        win_enable = 1'b1;
        cmd_load(0, win_count + 16'd200);
        wait_load_applied();
        capture = win_count + 16'd300;
        cmd_start(capture, capture + 16'(ROWS) + 16'd12000);
        wait_blk(P_LOOPBACK);
        wait_cycles(60);

        // three words through, then a mon reset with the FIFO empty
        for (int i = 0; i < 3; i++) mon_push(T_LB, mon_word(i, int'(cap_start) + ROWS + i, 8'(i)));
        wait_mon_drained();
        wait_cycles(20);
        check_counts("before mon reset");
        fork
            reset_pulse(3'b100, 60);
            begin
                wait_cycles(20);
                check_status("during mon reset", 1);
            end
            begin
                while (!port_low[2]) @(posedge core_clk);
                while (port_low[2]) @(posedge core_clk);
                mon_push(T_LOST, mon_word(2, int'(cap_start) + 7, 8'd77));
                mon_gap(10);
            end
        join
        wait_mon_drained();
        wait_cycles(30);
        check_counts("after mon reset");
        replay_block(200, 0, 0, 1'b1);
        wait_mon_drained();
        wait_cycles(20);
        check_counts("words after mon reset");

        // mon reset in the middle of a stream that repeats written bytes
        for (int i = 0; i < 60; i++) begin
            mon_push(T_DUP, mon_word(i % 4, int'(cap_start) + i / 4, lb_byte[i]));
        end
        wait_mon(20);
        reset_pulse(3'b100, reset_min);
        wait_mon_drained();
        for (int i = 0; i < 8; i++) mon_push(T_LB, mon_word(i % 4, int'(cap_start) + 600 + i / 4, 8'(rand32())));
        wait_mon_drained();
        wait_cycles(20);
        check_counts("after mon reset mid-stream");
        check_status("after mon reset mid-stream", 1);
        cmd_abort();

        // At full speed the core side drains every word, so core_clk runs at 20 ns until the FIFO overflows.
        nominal = core_half;
        core_half = 10.0;
        for (int i = 0; i < 40; i++) mon_push(T_DUP, mon_word(i % 4, i, 8'(i)));
        wait_mon_drained();
        core_half = nominal;
        wait_cycles(60);
        rd(A_STATUS, data);
        if (data[9] !== 1'b1) fail($sformatf("OVERFLOW not set after a full FIFO, STATUS %h", data));
        cmd_start(win_count + 16'd30000, win_count + 16'd40000);
        wait_cycles(20);
        check_status("after START clears OVERFLOW", 1);
        check_counts("after START");
        cmd_abort();

        test_mode_resets();
        scan_shift_recovery();
    endtask

    // With test_mode set, each domain is reset at every edge of its clock at which its port is low.
    task automatic test_mode_resets();
        logic [31:0] data;
        int drops_before;

        // core, with windows and chain words running through it
        win_gap_pct = 0;
        win_enable = 1'b1;
        @(posedge core_clk);
        test_mode <= #(DRIVE) 1'b1;
        wait_cycles(10);
        random_chain(60);
        wait_cycles(20);
        reset_pulse(3'b001, reset_min);
        wait_chain_idle();
        wait_cycles(20);
        check_window_count("after a test-mode core reset");
        check_working("after a test-mode core reset");
        check_status("after a test-mode core reset", 1);
        set_check_row(1, "after a test-mode core reset");
        cmd_load(1, win_count + 16'd100);
        wait_load_applied();

        // cfg, with a read response waiting
        wr(A_CAPTURE, 32'h5A5A);
        wr(A_SETSEL, 32'h0A05);
        wr(A_STEP, 5);
        @(posedge cfg_clk);
        s_axi_araddr <= #(DRIVE) A_CAPTURE;
        s_axi_arvalid <= #(DRIVE) 1'b1;
        s_axi_rready <= #(DRIVE) 1'b0;
        for (int i = 0; i < 50 && s_axi_arready !== 1'b1; i++) @(posedge cfg_clk);
        s_axi_arvalid <= #(DRIVE) 1'b0;
        for (int i = 0; i < 50 && s_axi_rvalid !== 1'b1; i++) @(posedge cfg_clk);
        if (s_axi_rvalid !== 1'b1) fail("read of CAPTURE_START never answered");

        // The port falls after the next core_clk edge, so the reset acts at the cfg_clk edge after that.
        #(0.3ns);
        rst_hold[1] = 1'b1;
        @(posedge cfg_clk);
        #(DRIVE);
        if (s_axi_rvalid !== 1'b0) fail("read response still valid one edge into a test-mode cfg reset");
        wait_cycles(reset_min);
        rst_hold[1] = 1'b0;
        wait_cycles(2);
        check_config("after a test-mode cfg reset");
        check_status("after a test-mode cfg reset", 1);

        // mon, with a word in the input register and another on the port as the port falls
        wait_mon_drained();
        wait_cycles(20);
        check_drops("before a test-mode mon reset");
        drops_before = drop_count;
        @(posedge mon_clk);
        #(1ns);
        mon_push(T_DUP, mon_word(0, 0, 8'd1));
        mon_push(T_DUP, mon_word(1, 0, 8'd2));
        @(posedge mon_clk);
        @(posedge mon_clk);
        #(1ns);
        rst_hold[2] = 1'b1;
        for (int i = 0; i < 3; i++) mon_push(T_LOST, mon_word(i, i, 8'(i)));
        wait_cycles(reset_min);
        rst_hold[2] = 1'b0;
        wait_cycles(60);
        rd(A_DROP, data);
        if (int'(data) != drops_before) begin
            fail($sformatf("DROP_COUNT %0d after a test-mode mon reset, expected %0d", data, drops_before));
        end
        for (int i = 0; i < 3; i++) mon_push(T_OUT, mon_word(i, i, 8'(i)));
        wait_mon_drained();
        wait_cycles(20);
        check_drops("after a test-mode mon reset");

        @(posedge core_clk);
        test_mode <= #(DRIVE) 1'b0;
        wait_cycles(10);
        win_enable = 1'b0;
    endtask

    // Scan shift leaves every flip-flop and SRAM of the netlist undefined, so only the resets restore the block.
    task automatic scan_shift_recovery();
        real nominal;

        wait_chain_idle();
        wait_mon_drained();
        wait_cycles(10);
        scan_phase = 1'b1;
        @(posedge core_clk);
        test_mode <= #(DRIVE) 1'b1;
        scan_en <= #(DRIVE) 1'b1;
        nominal = core_half;
        core_half = 5.0;
        mon_half = 5.0;
        shift_clocks = 1'b1;
        repeat (300) begin
            @(posedge core_clk);
            scan_in <= #(DRIVE) 8'(rand32());
        end

        // capture mode, resets, then functional mode
        scan_en <= #(DRIVE) 1'b0;
        scan_in <= #(DRIVE) 8'h00;
        wait_cycles(2);
        shift_clocks = 1'b0;
        core_half = nominal;
        mon_half = 3.2;
        rst_hold = 3'b111;
        wait_cycles(20);
        scan_phase = 1'b0;
        @(posedge core_clk);
        test_mode <= #(DRIVE) 1'b0;
        wait_cycles(reset_min);
        rst_hold = 3'b000;
        wait_cycles(8);

        // defaults, then a set written, loaded and used
        for (int s = 0; s < 64; s++) set_known[s] = 1'b0;
        rd_expect(A_ID, 32'h414D5810 | taps, 32'hFFFFFFFF, "ID after scan shift");
        check_status("after scan shift", 1);
        check_config("after scan shift");
        check_working("after scan shift");
        rd_expect(A_WINCNT, 0, 32'hFFFFFFFF, "WINDOW_COUNT after scan shift");
        check_counts("after scan shift");
        write_random_sets(4, 1, 40);
        win_enable = 1'b1;
        cmd_load(4, win_count + 16'd100);
        wait_load_applied();
        random_chain(ncoef);
        for (int i = 0; i < 3; i++) mon_push(T_OUT, mon_word(i, i, 8'(i)));
        wait_chain_idle();
        wait_mon_drained();
        wait_cycles(20);
        check_drops("after scan shift");
        win_enable = 1'b0;
    endtask

    // Resets of minimum length in every cycle of a request
    task automatic recover_after(input bit [2:0] mask, input int iteration);
        logic [31:0] word;
        wait_cycles(6);
        if (mask[1]) begin
            rd_expect(A_CAPTURE, 0, 32'hFFFFFFFF, "CAPTURE_START after cfg reset");
        end
        word = rand32();
        wr_strb(A_SET + 12'(32 * 63), word, 4'hF, OKAY);
        set_mem[63][31:0] = word;
        rd_expect(A_SET + 12'(32 * 63), word, 32'hFFFFFFFF, "scratch set word");
        if (mask[0]) check_status("after core reset", 1);
        cmd_load(1 + iteration % 2, win_count + 16'd40);
        wait_load_applied();
        mon_push(T_OUT, mon_word(0, 0, 8'd1));
        wait_mon_drained();
        wait_cycles(12);
        check_drops("after a word");
    endtask

    task automatic test_rst_min_req();
        bit [2:0] masks [3];
        logic [15:0] number;
        logic [1:0] resp;
        bit done;
        logic [31:0] data;
        logic [31:0] word;
        int span;
        int slverr;
        longint begin_cycle;

        start_up();
        write_random_sets(0, 3, 40);
        set_write_row(63, '0);
        win_gap_pct = 20;
        win_enable = 1'b1;
        masks = '{3'b001, 3'b010, 3'b111};
        slverr = 0;
        for (int kind = 0; kind < 4; kind++) begin
            // length of this request without a reset, in core cycles
            begin_cycle = cycle;
            if (kind == 0) wr_strb(A_SET + 12'd64, set_mem[2][31:0], 4'hF, OKAY);
            if (kind == 1) rd(A_SET + 12'd64, data);
            if (kind == 2) begin
                wr(A_SETSEL, 0);
                wr(A_LOADCNT, win_count + 16'd30000);
                begin_cycle = cycle;
                wr(A_CONTROL, C_LOAD);
                load_armed = 1'b1;
                load_row = set_mem[0];
                load_at = reg_loadcnt;
            end
            if (kind == 3) wr(A_ACCUM, rand32());
            span = int'(cycle - begin_cycle) + 4;
            $display("request %0d takes %0d core cycles", kind, span - 4);
            for (int m = 0; m < 3; m++) begin
                for (int delay = 0; delay < span; delay++) begin
                    word = rand32();
                    if (kind == 2) begin
                        wr(A_SETSEL, 0);
                        wr(A_LOADCNT, win_count + 16'd30000);
                        number = reg_loadcnt;
                    end
                    access_with_reset(kind, masks[m], delay, 2, delay % 8, word, resp, done, data);
                    if (done && resp === SLVERR) slverr++;
                    if (kind == 1 && done && resp === OKAY && data !== set_mem[2][32 * (delay % 8) +: 32]) begin
                        fail("set read beside a reset returned wrong data");
                    end
                    wait_cycles(4);
                    if (kind == 0) settle_set_word(2, delay % 8, word, resp, done);
                    if (kind == 2) settle_load(masks[m], resp, done, 0, number);
                    if (kind == 3) settle_register(masks[m], word, resp, done);
                    recover_after(masks[m], delay);
                end
            end
        end
        $display("%0d accesses ended with SLVERR", slverr);
        if (slverr == 0) fail("no access was cut by a core reset while it waited");
        for (int s = 0; s < 3; s++) set_check_row(s, "after the sweep");
        win_enable = 1'b0;
    endtask

    // Resets of minimum length in every cycle of a monitor word crossing, from random states
    task automatic random_state();
        int choice;
        wr(A_STEP, rand32());
        wr(A_SETSEL, {rand32()} & 32'h3F3F & ~32'h0003 | 32'h0001);
        choice = rand_range(0, 3);
        if (choice == 0) cmd_start(win_count + 16'd20000, win_count + 16'd30000);
        if (choice == 1) cmd_load(2, win_count + 16'd25000);
        if (choice == 2) begin
            cmd_start(win_count + 16'd20000, win_count + 16'd30000);
            cmd_load(0, win_count + 16'd25000);
        end
        random_chain(rand_range(1, ncoef));
        random_gtot(rand_range(1, 6), 1 << 10);
        wait_chain_idle();
    endtask

    task automatic test_rst_min_fifo();
        bit [2:0] masks [4];
        logic [31:0] data;
        int drops_before;

        start_up();
        write_random_sets(0, 3, 40);
        set_write_row(63, '0);
        win_gap_pct = 10;
        win_enable = 1'b1;
        masks = '{3'b100, 3'b001, 3'b111, 3'b110};
        for (int m = 0; m < 4; m++) begin
            for (int delay = 0; delay < mon_cycles(2) + 4; delay++) begin
                random_state();
                drops_before = drop_count;
                @(posedge mon_clk);
                mon_push(T_DUP, mon_word(rand_range(0, 3), rand32(), 8'(rand32())));
                @(posedge mon_clk);
                wait_cycles(delay);
                reset_pulse(masks[m], reset_min);
                wait_cycles(8);
                if (!masks[m][0]) begin
                    // a mon reset alone may lose the word or count it
                    rd(A_DROP, data);
                    if (int'(data) != drops_before && int'(data) != drops_before + 1) begin
                        fail($sformatf("DROP_COUNT %0d after a mon reset, expected %0d or %0d", data, drops_before, drops_before + 1));
                    end
                    drop_count = int'(data);
                end else begin
                    check_counts("after core reset");
                end
                if (masks[m][1]) check_config("after cfg reset");
                if (masks[m][0]) check_working("after core reset");
                if (masks[m][0]) check_status("after core reset", 1);
                if (!masks[m][0]) cmd_abort();
                recover_after(masks[m], delay);
                mon_push(T_OUT, mon_word(1, 0, 8'd2));
                mon_push(T_OUT, mon_word(2, 0, 8'd3));
                wait_mon_drained();
                wait_cycles(12);
                check_drops("after two words");
            end
        end
        win_enable = 1'b0;
    endtask

    // MAIN
    // Each test runs from its own process, which keeps the generated C++ functions small.
    bit test_go = 1'b0;
    bit test_done = 1'b0;

    initial begin
        int seed;
        longint limit_ns;
        seed = 1;
        if ($value$plusargs("test=%s", test_name)) ;
        if ($value$plusargs("seed=%d", seed)) ;
        rng_state = rng_state ^ (64'(seed) * 64'h2545F4914F6CDD1D);
        void'(rand32());
        limit_ns = 200000;
        if (test_name == "workload") limit_ns = 400000;
        $display("test %s seed %0d", test_name, seed);
        if (test_name != "workload" && test_name != "regs" && test_name != "coef" && test_name != "chain"
            && test_name != "twoblocks" && test_name != "rst_core" && test_name != "rst_cfg" && test_name != "rst_mon"
            && test_name != "rst_min_req" && test_name != "rst_min_fifo") begin
            fail({"unknown test ", test_name});
            finish_bench();
        end
        test_go = 1'b1;
        fork
            begin
                #(limit_ns * 1.0ns);
                fail("watchdog expired");
                finish_bench();
            end
        join_none
        wait (test_done);
        wait_cycles(20);
        finish_bench();
    end

    initial begin
        wait (test_go);
        if (test_name == "workload") begin
            test_workload();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_go);
        if (test_name == "regs") begin
            test_regs();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_go);
        if (test_name == "coef") begin
            test_coef();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_go);
        if (test_name == "chain") begin
            test_chain();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_go);
        if (test_name == "twoblocks") begin
            test_twoblocks();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_go);
        if (test_name == "rst_core") begin
            test_rst_core();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_go);
        if (test_name == "rst_cfg") begin
            test_rst_cfg();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_go);
        if (test_name == "rst_mon") begin
            test_rst_mon();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_go);
        if (test_name == "rst_min_req") begin
            test_rst_min_req();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_go);
        if (test_name == "rst_min_fifo") begin
            test_rst_min_fifo();
            test_done = 1'b1;
        end
    end

endmodule
