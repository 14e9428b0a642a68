# 150 GS/S GRADE
# The grade has release 1.1's RTL, so its design description is release 1.1's with the clocks of
# the grade's limits and the grade's SDC.
GRADE_DIR = $(BUILD_DIR)/grade_150

.PHONY: grade-design ci-grade

grade-design: eco-rtl
	$(call stage,grade_150,$(GRADE_DIR)/design.json,$(ECO_RTL)/design.json signoff/amxeq_slice_150.limits.toml scripts/grade_design.py,,\
		python3 scripts/grade_design.py $(ECO_RTL)/design.json signoff/amxeq_slice_150.limits.toml \
			constraints/grade_150/func.sdc $(GRADE_DIR)/design.json)

ci-grade: grade-design
	signoff run signoff/amxeq_slice_150.toml --only lock,design,bench --out $(CI_DIR)/grade_150
