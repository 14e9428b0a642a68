# RELEASE 1.3, POWER RECOVERY: WHAT EVERY OPENROAD SESSION OF THE VARIANT SOURCES FIRST
# Release 1.1's clocks and port budgets, then the variant's flow settings.
set lp_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source [file join $lp_root constraints grade_lp budgets.tcl]
source [file join $lp_root flow grade_lp settings.tcl]
