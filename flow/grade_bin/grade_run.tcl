# One openroad session of a clock grade: the grade's clocks and port budgets, the release script,
# then the grade's own steps for that script where it has any (flow/grade_GRADE/NAME.tcl). Such a
# step runs on the database that the release script leaves loaded and writes the stage's outputs again.
source $::env(GRADE_BUDGETS)
source $::env(GRADE_SCRIPT)

set grade_step flow/grade_$::env(GRADE)/[file tail $::env(GRADE_SCRIPT)]
if {[file exists $grade_step]} {
    source $grade_step
}
