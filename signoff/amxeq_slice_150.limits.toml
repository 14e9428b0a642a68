kind = "block"
kit = "asap7"
cells = 100000                   # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                  # static drop per rail

[routing]
top_layer = "M7"                 # signal layers M1 to M7

[power.macro_mw]                 # assumed macro power, scaled with the clock from the 140 GS/s figures
fakeram_256x128 = 6.4286
fakeram7_256x32 = 2.6786
fakeram7_64x256 = 3.2143

# CLOCKS OF THE 150 GS/S GRADE: setup uncertainty 3% of the period, hold uncertainty 10 ps

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8533333            # 1.171875 GHz, 150 GS/s over 128 samples per cycle
uncertainty_ns = [0.010, 0.0256]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.7066667            # core_clk/2, synchronous
uncertainty_ns = [0.010, 0.0512]

[[timing.clock]]
name = ["mon_clk"]
modes = ["func"]
period_ns = 6.4                  # 156.25 MHz, asynchronous, as in the 140 GS/s grade
uncertainty_ns = [0.010, 0.192]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.3]

# PORT BUDGETS IN FUNC: the 140 GS/s budgets times 14/15, the same share of each cycle

[[timing.port]]
name = ["win_data*", "win_valid"]
modes = ["func"]
input_ns = [0.0, 0.3827]

[[timing.port]]
name = ["gtot_data*", "gtot_valid"]
modes = ["func"]
input_ns = [0.0, 0.4667]

[[timing.port]]
name = ["dac_data*", "dac_valid"]
modes = ["func"]
output_ns = [0.0, 0.3407]

[[timing.port]]
name = ["chain_in_data*", "chain_in_valid"]
modes = ["func"]
input_ns = [0.0, 0.2987]

[[timing.port]]
name = ["chain_out_data*", "chain_out_valid"]
modes = ["func"]
output_ns = [0.0, 0.2987]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.7653]
output_ns = [0.0, 0.7653]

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

# OUTLINE: the slot of the 140 GS/s grade, 149.04 x 268.38 um, 1:1.8

[[goal]]
figure = "die_area_um2"
max = 40000.0
