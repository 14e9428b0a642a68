# 150 GS/S GRADE
# The release constraints with the grade's clocks and port budgets.
set grade_dir [file dirname [file normalize [info script]]]
source $grade_dir/budgets.tcl
source [file join [file dirname $grade_dir] func.sdc]
