# CLOCK GRADES
# A grade has release 1.1's RTL (release 1.3 that RTL with its power patches), so its design
# description is that RTL's with the clocks of the grade's limits and the grade's SDC. Without GRADE, these targets run for the 150 GS/s grade in its
# folder under the release build folder.
.PHONY: grade-design ci-grade

ifneq ($(GRADE),)
grade-design: $(GRADE_RTL_TARGET)
	$(call stage,.,$(BUILD_DIR)/design.json,$(GRADE_RTL)/design.json signoff/amxeq_slice_$(GRADE).limits.toml scripts/grade_design.py,,\
		python3 scripts/grade_design.py $(GRADE_RTL)/design.json signoff/amxeq_slice_$(GRADE).limits.toml \
			constraints/grade_$(GRADE)/func.sdc $(BUILD_DIR)/design.json)

# CI: the grade's clocks in every openroad session, the function checks at the grade's clocks, the
# flow through global placement with the flow checks and release 1.1's pins, and the early sign-off
# check on that placement.
ci-grade: grade-design global_place
	@mkdir -p $(CI_DIR); status=0; \
	GRADE_PERIOD_PS=$(GRADE_PERIOD_PS) openroad -no_init -exit scripts/grade_sessions.tcl 2>&1 | grep '^grade sessions' \
		| tee $(CI_DIR)/grade_sessions.log; grep -q '^grade sessions: pass' $(CI_DIR)/grade_sessions.log || status=1; \
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function || status=1; \
	$(MAKE) --no-print-directory ci-checks || status=1; \
	$(if $(filter sp,$(GRADE)),CHECK_DB=$(BUILD_DIR)/place/global_place.odb $(OPENROAD) scripts/check_spares.tcl \
		> $(BUILD_DIR)/place/check_spares.log 2>&1 || status=1; sed -n '/^\(MISS\|spare check\)/p' $(BUILD_DIR)/place/check_spares.log;) \
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place/global_place.odb --out $(CI_DIR)/early || status=1; \
	exit $$status
else
grade-design ci-grade:
	@$(MAKE) --no-print-directory GRADE=150 BUILD_ROOT=$(BUILD_DIR) $@
endif
