# 150 GS/S GRADE: CLOCKS AND PORT BUDGETS
# core_clk 1.171875 GHz (150 GS/s over 128 samples a cycle), cfg_clk core_clk/2, mon_clk as in release 1.1.
# The port budgets are release 1.1's times 14/15, the same share of each cycle. The release constraints
# take these values when they are set ahead of them (constraints/clocks_func.tcl, constraints/func.sdc).
array set clock_period {core_clk 853.333 cfg_clk 1706.667 mon_clk 6400}
array set func_budget {
    window  382.7
    total   466.7
    dac     340.7
    chain   298.7
    axi     765.3
    monitor 2600
}
