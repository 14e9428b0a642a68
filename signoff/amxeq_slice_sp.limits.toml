kind = "block"
kit = "asap7"
cells = 100000                   # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                  # static drop per rail

[routing]
top_layer = "M7"                 # signal layers M1 to M7

[power]
workload = "test=workload"       # the whole workload run, at the SDC's period

[power.macro_mw]                 # assumed macro power
fakeram_256x128 = 6.0
fakeram7_256x32 = 2.5
fakeram7_64x256 = 3.0

# CLOCKS: setup uncertainty 3% of the period, hold uncertainty 10 ps

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9142857            # 1.09375 GHz
uncertainty_ns = [0.010, 0.0274286]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.8285714            # core_clk/2, synchronous
uncertainty_ns = [0.010, 0.0548571]

[[timing.clock]]
name = ["mon_clk"]
modes = ["func"]
period_ns = 6.4                  # 156.25 MHz, asynchronous
uncertainty_ns = [0.010, 0.192]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.3]

# PORT BUDGETS IN FUNC

[[timing.port]]
name = ["win_data*", "win_valid"]
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = ["gtot_data*", "gtot_valid"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["dac_data*", "dac_valid"]
modes = ["func"]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["chain_in_data*", "chain_in_valid"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["chain_out_data*", "chain_out_valid"]
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.820]
output_ns = [0.0, 0.820]

[[timing.port]]
name = ["mon_data*", "mon_valid"]
modes = ["func"]
input_ns = [0.0, 2.6]

# PORT BUDGETS IN SHIFT

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# DRIVERS AND LOADS IN EVERY MODE

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND FIXED LATENCIES, FROM THE TESTBENCH

[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_window_latency_cycles"
max = 7

[[goal]]
figure = "bench_chain_latency_cycles"
max = 3

# OUTLINE, FIXED AT RTL FREEZE: 149.04 x 268.38 um, 1:1.8, starting utilization 54%

[[goal]]
figure = "die_area_um2"
max = 40000.0

# STANDARD-CELL POWER ON THE WHOLE WORKLOAD, SPARE CELLS INCLUDED (release 1.3: 18.83 mW at SS)

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 19.0

[[goal]]
figure = "workload_ns"
min = 81000.0                    # the whole run at 914.286 ps is 81,156.9 ns

# MARGINS KEPT FOR THE LANE: setup +10 ps at SS, hold +10 ps at FF (flat timing in the lane reads 4 to 6 ps worse)

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010
