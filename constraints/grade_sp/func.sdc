# RELEASE 1.4, SPARE CELLS
# Release 1.3's clocks and port budgets.
source [file join [file dirname [file dirname [file normalize [info script]]]] grade_lp func.sdc]
