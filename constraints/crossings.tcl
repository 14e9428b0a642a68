# MONITOR CLOCK CROSSINGS
# mon_clk is asynchronous to core_clk. Every crossing ends in a two-flop synchronizer or in the FIFO word register,
# and is bounded by one core period without clock latency, so that the synchronizer keeps nearly a full cycle
# to settle. Hold between unrelated clocks has no meaning, so it is cut on the same paths.
# In scan shift every clock runs at 10 ns and the reset ports carry a 30% budget, so the bound follows core_clk's
# period in the mode.
set crossing_bound [get_property [get_clocks core_clk] period]

# Core to monitor: synchronized core reset, which flushes the FIFO write side
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins u_mon.u_core_rst_sync.stage1*/D]
set_false_path -hold -to [get_pins u_mon.u_core_rst_sync.stage1*/D]

# Core to monitor: Gray-coded FIFO read pointer
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins u_mon.u_rd_ptr_sync.stage1*/D]
set_false_path -hold -to [get_pins u_mon.u_rd_ptr_sync.stage1*/D]

# Monitor to core: Gray-coded FIFO write pointer
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins u_loopback.u_wr_ptr_sync.stage1*/D]
set_false_path -hold -to [get_pins u_loopback.u_wr_ptr_sync.stage1*/D]

# Monitor to core: synchronized monitor reset, which flushes the FIFO read side
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins u_loopback.u_mon_rst_sync.stage1*/D]
set_false_path -hold -to [get_pins u_loopback.u_mon_rst_sync.stage1*/D]

# Monitor to core: overflow pulse, one mon_clk cycle long and so several core cycles
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins u_loopback.u_overflow_sync.stage1*/D]
set_false_path -hold -to [get_pins u_loopback.u_overflow_sync.stage1*/D]

# Monitor to core: FIFO words, read through the pointer mux only after the synchronized write pointer shows them
# written, so they are stable when the core samples them
set fifo_word_pins [get_pins u_loopback.word*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks mon_clk] -to $fifo_word_pins
set_false_path -hold -from [get_clocks mon_clk] -to $fifo_word_pins
