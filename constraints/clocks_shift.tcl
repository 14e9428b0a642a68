# TESTER CLOCKS
set shift_period 10000
foreach name {core_clk cfg_clk mon_clk} {
    create_clock -name $name -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports $name]
    set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks $name]
    set_clock_uncertainty -hold 10 [get_clocks $name]
}
