# SKEW REPORT
# The report reads the signed database as it stands and builds nothing, so make signoff comes first
# after any change to the flow.
SKEW_REPORT_DIR = $(BUILD_DIR)/skew_report
SKEW_FINAL_DIR  = $(SIGNED)

.PHONY: skew-report

skew-report: $(SKEW_FINAL_DIR)/amxeq_slice.odb $(SKEW_FINAL_DIR)/amxeq_slice_ss.spef $(SKEW_FINAL_DIR)/amxeq_slice_ff.spef
	@mkdir -p $(SKEW_REPORT_DIR)
	@status=0; \
	for mode in func shift; do \
		for corner in ss ff; do \
			name=$(SKEW_REPORT_DIR)/$${mode}_$$corner; \
			if SKEW_MODE=$$mode SKEW_CORNER=$$corner FINAL_DIR=$(SKEW_FINAL_DIR) \
					$(OPENROAD) scripts/skew_report.tcl > $$name.log 2>&1; then \
				sed -n '/^skew report/,$$p' $$name.log > $$name.rpt; \
				echo "$$name.rpt"; \
			else \
				echo "skew report $$mode $$corner failed, see $$name.log"; \
				tail -5 $$name.log; \
				rm -f $$name.rpt; \
				status=1; \
			fi; \
		done; \
	done; \
	exit $$status
