FINAL = $(BUILD_DIR)/final/amxeq_slice

.PHONY: cts route final eco signoff-own

# CLOCK TREE AND SKEW SCHEDULE
CTS_SCRIPTS = flow/cts.tcl flow/skew_apply.tcl flow/clock_query.tcl flow/skew_schedule.csv

cts: place
	$(call stage,cts,$(BUILD_DIR)/cts/cts.odb,$(BUILD_DIR)/place/place.odb $(SETUP) $(CTS_SCRIPTS),,\
		$(OPENROAD) -log $(BUILD_DIR)/cts/cts.log flow/cts.tcl > /dev/null)

# ROUTING
route: cts
	$(call stage,route,$(BUILD_DIR)/route/route.odb,$(BUILD_DIR)/cts/cts.odb $(SETUP) flow/route.tcl,,\
		$(OPENROAD) -log $(BUILD_DIR)/route/route.log flow/route.tcl > /dev/null)

# FINAL DATABASE, PARASITICS, GDS AND HAND-OFF VIEWS
VIEW_INPUTS = $(FINAL).odb $(FINAL)_ss.spef $(FINAL)_ff.spef $(SDC) flow/one_corner.tcl flow/views.tcl
VIEW = $(OPENROAD) -log $(BUILD_DIR)/final/$(1)_$(2)_$(3).log flow/views.tcl > /dev/null

final: route
	$(call stage,final,$(FINAL).odb,$(BUILD_DIR)/route/route.odb $(SETUP) flow/final.tcl,,\
		$(OPENROAD) -log $(BUILD_DIR)/final/final.log flow/final.tcl > /dev/null)
	$(call stage,final,$(FINAL).gds,$(FINAL).def flow/stream_gds.py,,\
		klayout -zz -rd design=amxeq_slice -rd def_file=$(FINAL).def -rd gds_file=$(FINAL).gds \
			-r flow/stream_gds.py > $(BUILD_DIR)/final/stream_gds.log 2>&1)
	$(call stage,final,$(FINAL)_ss.lib,$(VIEW_INPUTS),,\
		VIEW_CORNER=ss VIEW_MODE=func VIEW_KIND=liberty $(call VIEW,liberty,ss,func))
	$(call stage,final,$(FINAL)_ff.lib,$(VIEW_INPUTS),,\
		VIEW_CORNER=ff VIEW_MODE=func VIEW_KIND=liberty $(call VIEW,liberty,ff,func))
	$(call stage,final,$(FINAL)_func.sdc,$(VIEW_INPUTS),,\
		VIEW_CORNER=ss VIEW_MODE=func VIEW_KIND=sdc $(call VIEW,sdc,ss,func))
	$(call stage,final,$(FINAL)_shift.sdc,$(VIEW_INPUTS),,\
		VIEW_CORNER=ss VIEW_MODE=shift VIEW_KIND=sdc $(call VIEW,sdc,ss,shift))

# ECO ON THE ROUTED DATABASE
# The last violations are fixed on the routed and extracted design, and the result gets a final
# folder of its own, which sign-off reads.
ECO_FINAL = $(BUILD_DIR)/eco_final/amxeq_slice
ECO_VIEW_INPUTS = $(ECO_FINAL).odb $(ECO_FINAL)_ss.spef $(ECO_FINAL)_ff.spef $(SDC) flow/one_corner.tcl flow/views.tcl

eco: final
	$(call stage,eco,$(BUILD_DIR)/eco/eco.odb,$(FINAL).odb $(FINAL)_ss.spef $(SETUP) flow/eco.tcl flow/clock_query.tcl flow/skew_schedule.csv $(call grade_step,eco),,\
		$(OPENROAD) -log $(BUILD_DIR)/eco/eco.log flow/eco.tcl > /dev/null)
	$(call stage,eco_final,$(ECO_FINAL).odb,$(BUILD_DIR)/eco/eco.odb $(SETUP) flow/final.tcl,,\
		FINAL_INPUT=eco/eco.odb FINAL_NAME=eco_final $(OPENROAD) -log $(BUILD_DIR)/eco_final/final.log flow/final.tcl > /dev/null)
	$(call stage,eco_final,$(ECO_FINAL).gds,$(ECO_FINAL).def flow/stream_gds.py,,\
		klayout -zz -rd design=amxeq_slice -rd def_file=$(ECO_FINAL).def -rd gds_file=$(ECO_FINAL).gds \
			-r flow/stream_gds.py > $(BUILD_DIR)/eco_final/stream_gds.log 2>&1)
	$(call stage,eco_final,$(ECO_FINAL)_ss.lib,$(ECO_VIEW_INPUTS),,\
		FINAL_NAME=eco_final VIEW_CORNER=ss VIEW_MODE=func VIEW_KIND=liberty $(call VIEW,liberty,ss,func))
	$(call stage,eco_final,$(ECO_FINAL)_ff.lib,$(ECO_VIEW_INPUTS),,\
		FINAL_NAME=eco_final VIEW_CORNER=ff VIEW_MODE=func VIEW_KIND=liberty $(call VIEW,liberty,ff,func))
	$(call stage,eco_final,$(ECO_FINAL)_func.sdc,$(ECO_VIEW_INPUTS),,\
		FINAL_NAME=eco_final VIEW_CORNER=ss VIEW_MODE=func VIEW_KIND=sdc $(call VIEW,sdc,ss,func))
	$(call stage,eco_final,$(ECO_FINAL)_shift.sdc,$(ECO_VIEW_INPUTS),,\
		FINAL_NAME=eco_final VIEW_CORNER=ss VIEW_MODE=shift VIEW_KIND=sdc $(call VIEW,sdc,ss,shift))

# OWN SIGN-OFF CHECKS
# Every check runs, and the target fails if any of them missed.
signoff-own: final
	@mkdir -p $(BUILD_DIR)/signoff_own
	@status=0; \
	$(OPENROAD) -log $(BUILD_DIR)/signoff_own/check_clocks.log scripts/check_clocks.tcl || status=1; \
	$(OPENROAD) -log $(BUILD_DIR)/signoff_own/check_cells.log scripts/check_cells.tcl || status=1; \
	scripts/scan_shift.sh || status=1; \
	exit $$status

# FINAL TIMING
# One session for each mode and corner, as sign-off times them, on the signed database. The corners
# of a mode run side by side; the modes one after the other, since two sessions of one corner
# would unpack the same Liberty copy at once.
.PHONY: final-timing
final-timing: $(SIGNED_STAGE)
	@status=0; rm -f $(SIGNED)/timing_*_*.txt; \
	for mode in func shift; do pids=""; for corner in ss tt ff; do \
		BUILD_DIR=$(BUILD_DIR) FINAL_NAME=$(SIGNED_NAME) VIEW_CORNER=$$corner VIEW_MODE=$$mode \
			openroad -no_init -exit -threads 2 flow/timing_report.tcl \
			> $(SIGNED)/timing_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; done; \
	cat $(SIGNED)/timing_*_*.txt; \
	[ $$(cat $(SIGNED)/timing_*_*.txt | wc -l) -eq 12 ] || status=1; \
	exit $$status
