# RELEASE 1.3, POWER RECOVERY
# The release constraints with release 1.1's clocks and port budgets.
set grade_dir [file dirname [file normalize [info script]]]
source $grade_dir/budgets.tcl
source [file join [file dirname $grade_dir] func.sdc]
