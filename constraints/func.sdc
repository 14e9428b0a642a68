set sdc_dir [file dirname [file normalize [info script]]]
set_units -time ps -capacitance fF

source $sdc_dir/clocks_func.tcl

# TEST PORTS
# The functional mode holds scan and test inputs low: scan muxes pass functional data, clock gates follow their
# enables, and the domain resets come from the reset synchronizers.
set_case_analysis 0 [get_ports test_mode]
set scan_free [expr {[info exists ::flow_scan_free] && $::flow_scan_free}]
if {!$scan_free} {
    # Functional mode, scan shift disabled at the scan muxes and clock-gate test enables
    set_case_analysis 0 [get_ports scan_en]
}

source $sdc_dir/ports_drive.tcl
source $sdc_dir/derates.tcl

# PORT BUDGETS
source /opt/signoff/sdc.tcl
if {$scan_free} {
    # Flow variant only. scan_en stays free so that the shift paths are seen and get hold repair; it is static
    # in use, so the input only has to settle within a core cycle.
    set_input_delay {*}[at_mean_arrival core_clk] -max 0 [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
}
if {![info exists func_budget]} {
    array set func_budget {
        window  410
        total   500
        dac     365
        chain   320
        axi     820
        monitor 2600
    }
}
array set port_budget [array get func_budget]
source $sdc_dir/ports_core.tcl
source $sdc_dir/ports_cfg.tcl
source $sdc_dir/ports_mon.tcl

# SCAN DATA PORTS
# The chains carry no functional data. The scan ports keep the shift-mode budget of 30% of their chain clock's
# period, so the first and last flip-flop of each chain stay constrained while scan_en holds the scan muxes on
# functional data.
foreach {clock chains} {core_clk {0 1 2 3 4 5} cfg_clk {6} mon_clk {7}} {
    set scan_budget [expr {0.3 * [get_property [get_clocks $clock] period]}]
    foreach chain $chains {
        set_input_delay {*}[at_mean_arrival $clock] -max $scan_budget [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}[at_mean_arrival $clock] -max $scan_budget [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_out\[$chain\]"]
    }
}

# EXCEPTIONS
source $sdc_dir/resets.tcl
source $sdc_dir/crossings.tcl
