# A grade's openroad session and a sub-session that it starts must both carry the grade's core period
# (GRADE_PERIOD_PS), as the checks that start their own sessions rely on it.
set expected $::env(GRADE_PERIOD_PS)
set period [expr {[info exists clock_period(core_clk)] ? $clock_period(core_clk) : "none"}]
if {[info exists ::env(GRADE_SUB_SESSION)]} {
    puts "sub-session core period: $period"
    exit [expr {$period ne $expected}]
}
puts "session core period: $period"
set status [catch {exec env GRADE_SUB_SESSION=1 openroad -no_init -exit [info script]} output]
puts [lindex [split $output \n] end]
if {$period ne $expected || $status} {
    puts "grade sessions: FAIL, the core period is not $expected ps in every session"
    exit 1
}
puts "grade sessions: pass, $expected ps in the session and its sub-session"
