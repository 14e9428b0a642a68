# RELEASE 1.3, POWER RECOVERY: CLOCKS AND PORT BUDGETS
# Release 1.3 keeps release 1.1's clocks and port budgets, the values that the release constraints
# take by default; they are set here as well, so that every session of the variant states them.
array set clock_period {core_clk 914.286 cfg_clk 1828.571 mon_clk 6400}
array set func_budget {
    window  410
    total   500
    dac     365
    chain   320
    axi     820
    monitor 2600
}
