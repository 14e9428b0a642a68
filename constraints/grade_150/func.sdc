# 150 GS/S GRADE
# The release constraints with the grade's clocks and port budgets. The budgets are the release ones
# times 14/15, the same share of each cycle.
array set clock_period {core_clk 853.333 cfg_clk 1706.667 mon_clk 6400}
array set func_budget {
    window  382.7
    total   466.7
    dac     340.7
    chain   298.7
    axi     765.3
    monitor 2600
}
source [file join [file dirname [file dirname [file normalize [info script]]]] func.sdc]
