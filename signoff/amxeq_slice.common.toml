related_clocks = [["cfg_clk", "core_clk"]]   # cfg_clk is core_clk/2 from the chip divider, edges aligned

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# POWER
# The feed points are where the lane grid's straps cross the block's M9 supply straps.

[power]
mode = "func"
corner = "$power_corner"

# SCAN PORTS IN FUNC
# The limits budget the scan ports in shift only. In func they carry no data, and the SDC keeps the shift budget
# of 30% of each chain clock's period on them.

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 30.0]

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_loopback.u_wr_ptr_sync.d", "rd_ptr_gray"]
reason = "Gray-coded monitor FIFO pointers (write pointer into core_clk, read pointer into mon_clk); one bit changes per word"

[[crossing]]
scheme = "synchroniser"
from = ["mon_overflow"]
reason = "overflow pulse of one mon_clk cycle, about seven core_clk cycles long, into core_clk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_mon_reset.stage2"]
reason = "synchronized core and monitor reset states, each crossed into the other domain to flush both FIFO sides"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "mon_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports into their own reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["fifo_words"]
to = ["u_loopback.word"]
reason = "monitor FIFO entries, read into the core word register only after the synchronized write pointer shows them written"

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so address bits 1 and 0 are ignored"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the eight chains are inserted after synthesis"
