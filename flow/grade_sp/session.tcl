# RELEASE 1.4, SPARE CELLS: WHAT EVERY OPENROAD SESSION OF THE VARIANT SOURCES FIRST
# Release 1.3's clocks, port budgets and flow settings, then the variant's own.
set sp_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source [file join $sp_root constraints grade_lp budgets.tcl]
source [file join $sp_root flow grade_lp settings.tcl]
source [file join $sp_root flow grade_sp settings.tcl]
