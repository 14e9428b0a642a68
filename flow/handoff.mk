HANDOFF = $(BUILD_DIR)/handoff
HANDOFF_VIEWS = amxeq_slice.gds amxeq_slice.lef amxeq_slice.v \
	amxeq_slice_ss.lib amxeq_slice_ff.lib amxeq_slice_ss_arrival.csv amxeq_slice_ff_arrival.csv \
	amxeq_slice_ss.spef amxeq_slice_ff.spef amxeq_slice_func.sdc amxeq_slice_shift.sdc
STA = sta -no_init -no_splash -exit

.PHONY: handoff handoff-views

# HAND-OFF TO THE LANE
handoff: $(SIGNED_STAGE)
	@$(MAKE) --no-print-directory handoff-views

# Collects and checks the views of the signed database as they stand, without running the flow.
handoff-views:
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) $(BUILD_DIR)/handoff_checks
	cp $(addprefix $(SIGNED)/,$(HANDOFF_VIEWS)) doc/skew_schedule.rst $(HANDOFF)/
	$(if $(filter sp,$(GRADE)),cp $(SIGNED)/amxeq_slice_spares.csv $(HANDOFF)/)
	@status=0; \
	FINAL_DIR=$(SIGNED) VIEWS_DIR=$(HANDOFF) CHECK_LOG_DIR=$(BUILD_DIR)/handoff_checks \
		$(OPENROAD) scripts/check_views.tcl > $(BUILD_DIR)/handoff_checks/check_views.log 2>&1 || status=1; \
	sed -n '/^check /,$$p' $(BUILD_DIR)/handoff_checks/check_views.log; \
	LANE_SPLIT=$(if $(filter 1.0,$(RELEASE)),0,1) VIEWS_DIR=$(HANDOFF) LANE_DIR=$(BUILD_DIR)/handoff_checks \
		$(if $(GRADE),LANE_PERIOD=$(GRADE_PERIOD_PS) LANE_BUDGETS="$(GRADE_LANE_BUDGETS)") \
		$(STA) scripts/lane_compose.tcl > $(BUILD_DIR)/handoff_checks/lane_compose.log 2>&1 || status=1; \
	sed -n '/^lane pair /,$$p' $(BUILD_DIR)/handoff_checks/lane_compose.log; \
	[ $$status -eq 0 ] || { echo "handoff: a check failed, see $(BUILD_DIR)/handoff_checks"; exit 1; }
