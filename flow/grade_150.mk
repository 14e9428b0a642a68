# 150 GS/S GRADE: FIGURES FOR MAKE
# The same clocks and budgets as constraints/grade_150/budgets.tcl, for synthesis and the lane composition.
GRADE_PERIOD_PS    = 853.333
GRADE_LANE_BUDGETS = chain 298.7 window 382.7 total 466.7 dac 340.7
