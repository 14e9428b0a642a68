set sdc_dir [file dirname [file normalize [info script]]]
set_units -time ps -capacitance fF

source $sdc_dir/clocks_shift.tcl

# TEST PORTS
# Scan shift: scan muxes select scan_in, clock gates are held open by their test enable
set_case_analysis 1 [get_ports scan_en]
# Test mode hands the domain resets to the reset ports, bypassing the synchronizers
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/ports_drive.tcl
source $sdc_dir/derates.tcl

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set shift_budget [expr {0.3 * $shift_period}]
foreach name {window total dac chain axi monitor scan reset} {
    set port_budget($name) $shift_budget
}
source $sdc_dir/ports_core.tcl
source $sdc_dir/ports_cfg.tcl
source $sdc_dir/ports_mon.tcl
source $sdc_dir/ports_test.tcl

# EXCEPTIONS
source $sdc_dir/crossings.tcl
