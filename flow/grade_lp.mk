# RELEASE 1.3, POWER RECOVERY: FIGURES FOR MAKE
# Release 1.1's clocks and budgets, the same as constraints/grade_lp/budgets.tcl, for synthesis and
# the lane composition. make RELEASE=1.3 selects this variant (GRADE=lp).
GRADE_PERIOD_PS    = 914.286
GRADE_LANE_BUDGETS = chain 320 window 410 total 500 dac 365
