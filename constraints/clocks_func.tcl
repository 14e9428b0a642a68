# CORE, CFG AND MONITOR CLOCKS
# cfg_clk is the chip divider's core_clk/2 on a port of its own. It is created with the same origin, so its rising
# edges line up with core_clk and the pair is timed as one synchronous family.
# A clock grade's SDC sets clock_period before it sources the release constraints.
if {![info exists clock_period]} {
    array set clock_period {core_clk 914.286 cfg_clk 1828.571 mon_clk 6400}
}
foreach name {core_clk cfg_clk mon_clk} {
    set period $clock_period($name)
    create_clock -name $name -period $period -waveform [list 0 [expr {$period / 2}]] [get_ports $name]
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $name]
    set_clock_uncertainty -hold 10 [get_clocks $name]
}
