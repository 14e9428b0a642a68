# RELEASE 1.4, SPARE CELLS: FIGURES FOR MAKE
# Release 1.1's clocks and budgets, as in release 1.3. make RELEASE=1.4 selects this variant (GRADE=sp).
GRADE_PERIOD_PS    = 914.286
GRADE_LANE_BUDGETS = chain 320 window 410 total 500 dac 365

# Release 1.3's budgets and settings, which every session of the variant reads first, and the
# spare-cell script are inputs of every stage.
SDC += constraints/grade_lp/budgets.tcl constraints/grade_lp/func.sdc constraints/grade_lp/shift.sdc \
	flow/grade_lp/settings.tcl flow/grade_sp/spares.tcl

# RTL
# Release 1.3's RTL with the nets that release 1.5's metal-only change taps kept by name
# (eco/spare_taps.patch, proved equal at the ports in ci-formal).
SP_RTL     = $(BUILD_DIR)/sp_rtl
SP_PATCHES = eco/spare_taps.patch

.PHONY: sp-rtl sp-records base-guard
sp-rtl: lp-rtl
	$(call stage,sp_rtl,$(SP_RTL)/design.json,$(LP_RTL)/design.json $(wildcard $(LP_RTL)/root/rtl/*.v) $(SP_PATCHES) eco/design_json.py,,\
		rm -rf $(SP_RTL)/root && mkdir -p $(SP_RTL)/root && cp -r $(LP_RTL)/root/rtl design.json $(SP_RTL)/root/ && \
		for patch in $(SP_PATCHES); do patch -s --fuzz=0 -d $(SP_RTL)/root -p1 < $$patch || exit 1; done && \
		ln -sfn $(CURDIR)/flow $(SP_RTL)/root/flow && python3 eco/design_json.py $(SP_RTL))

# RECORDS OF THE SIGNED DATABASE
# The spare check, the spare table that goes with the hand-off views, a digest of every GDS layer
# (which a rebuild must match before a metal-only change), the clock check on the tree stage's
# database with global-route parasitics, and the leaf table of the tree stage, the routed database
# before the ECO and the signed one at SS and FF.
TREE_CHECK = $(BUILD_DIR)/tree_check
LEAF_TABLE = $(OPENROAD) scripts/leaf_table.tcl

sp-records:
	@status=0; mkdir -p $(TREE_CHECK); \
	CHECK_DB=$(SIGNED)/amxeq_slice.odb $(OPENROAD) scripts/check_spares.tcl > $(SIGNED)/check_spares.log 2>&1 || status=1; \
	sed -n '/^\(ok\|MISS\|spare check\)/p' $(SIGNED)/check_spares.log; \
	FINAL_DB=$(SIGNED)/amxeq_slice.odb SPARE_TABLE=$(SIGNED)/amxeq_slice_spares.csv \
		$(OPENROAD) scripts/spare_table.tcl > $(SIGNED)/spare_table.log 2>&1 || status=1; \
	$(or $(PYTHON_EXE),/opt/eda/bin/python) scripts/gds_layers.py $(SIGNED)/amxeq_slice.gds \
		> $(SIGNED)/amxeq_slice_layers.csv || status=1; \
	ln -sfn $(abspath $(BUILD_DIR))/cts/cts.odb $(TREE_CHECK)/amxeq_slice.odb; \
	echo "clock check on the tree stage's database, global-route parasitics:"; \
	BUILD_DIR=$(TREE_CHECK) FINAL_DIR=$(TREE_CHECK) TREE_PARASITICS=global_route \
		$(OPENROAD) scripts/check_clocks.tcl || status=1; \
	for corner in ss ff; do \
		BUILD_DIR=$(TREE_CHECK) FINAL_DIR=$(TREE_CHECK) TREE_PARASITICS=global_route LEAF_CORNER=$$corner \
			LEAF_OUT=$(TREE_CHECK)/leaves_tree_$$corner.csv $(LEAF_TABLE) > $(TREE_CHECK)/leaves_tree_$$corner.log 2>&1 || status=1; \
		FINAL_DIR=$(BUILD_DIR)/final LEAF_CORNER=$$corner LEAF_OUT=$(TREE_CHECK)/leaves_routed_$$corner.csv \
			$(LEAF_TABLE) > $(TREE_CHECK)/leaves_routed_$$corner.log 2>&1 || status=1; \
		FINAL_DIR=$(SIGNED) LEAF_CORNER=$$corner LEAF_OUT=$(TREE_CHECK)/leaves_signed_$$corner.csv \
			$(LEAF_TABLE) > $(TREE_CHECK)/leaves_signed_$$corner.log 2>&1 || status=1; \
		python3 scripts/leaf_shift.py $$corner $(TREE_CHECK)/leaves_tree_$$corner.csv \
			$(TREE_CHECK)/leaves_routed_$$corner.csv $(TREE_CHECK)/leaves_signed_$$corner.csv \
			> $(TREE_CHECK)/leaf_table_$$corner.csv || status=1; \
	done; \
	exit $$status

# GUARD BEFORE A METAL-ONLY CHANGE
# A metal-only change is made on a rebuild of release 1.4, which must match the released GDS layer
# for layer (runs/release_1_4_layers.csv, from the release run) before the change starts.
base-guard: $(SIGNED_STAGE)
	$(or $(PYTHON_EXE),/opt/eda/bin/python) scripts/gds_layers.py $(SIGNED)/amxeq_slice.gds \
		> $(SIGNED)/amxeq_slice_layers.csv
	python3 scripts/base_guard.py runs/release_1_4_layers.csv $(SIGNED)/amxeq_slice_layers.csv
