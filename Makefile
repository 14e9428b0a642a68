# A clock grade (GRADE=150) builds in a folder of its own under the release build folder, BUILD_ROOT.
# Release 1.3, the power recovery, is built the same way as the variant lp: make RELEASE=1.3 selects it.
GRADE       ?=
ifeq ($(RELEASE),1.3)
override GRADE := lp
endif
ifeq ($(RELEASE),1.4)
override GRADE := sp
endif
BUILD_ROOT  ?= build
# Its folder and netlist override what a caller's command line or environment gives.
ifeq ($(GRADE),)
BUILD_DIR   ?= $(BUILD_ROOT)
NETLIST     ?= $(BUILD_DIR)/synth/amxeq_slice.v
else
override BUILD_DIR := $(BUILD_ROOT)/grade_$(GRADE)
override NETLIST   := $(BUILD_DIR)/synth/amxeq_slice.v
endif
NUM_THREADS ?= 8
TAPS        ?= 6

export BUILD_DIR NUM_THREADS TAPS NETLIST
export TMPDIR ?= /tmp
# save_image needs no display with Qt's offscreen platform.
export QT_QPA_PLATFORM = offscreen

OPENROAD = openroad -no_init -exit -threads $(NUM_THREADS)
SDC      = $(wildcard constraints/*.sdc constraints/*.tcl)
SETUP    = flow/setup.tcl $(SDC)

# CLOCK GRADE
# Every openroad session of a grade, the checks' sub-sessions too, goes through flow/grade_bin/openroad,
# which sets the grade's clocks and budgets ahead of the script and runs the grade's own step for it
# after it (flow/grade_GRADE/NAME.tcl). The grade's stages hash the budgets and the wrapper, and a
# stage with a grade step hashes that step too; the release stages' inputs stay as they are.
# Sign-off runs with the PATH as it was given, so that its own sessions never meet the wrapper.
SIGNOFF_RUN = signoff run
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
export GRADE
# A variant with flow settings of its own (flow/grade_GRADE/session.tcl) has every session source
# them with its clocks and budgets; they are inputs of every stage of that variant.
GRADE_SESSION = $(wildcard flow/grade_$(GRADE)/session.tcl)
export GRADE_BUDGETS := $(CURDIR)/$(or $(GRADE_SESSION),constraints/grade_$(GRADE)/budgets.tcl)
BASE_PATH := $(subst $(CURDIR)/flow/grade_bin:,,$(PATH))
export PATH := $(CURDIR)/flow/grade_bin:$(BASE_PATH)
SIGNOFF_RUN = env PATH=$(BASE_PATH) signoff run -D build=$(BUILD_DIR)
SDC += $(wildcard constraints/grade_$(GRADE)/*) flow/grade_bin/openroad flow/grade_bin/grade_run.tcl
SDC += $(if $(GRADE_SESSION),$(GRADE_SESSION) $(wildcard flow/grade_$(GRADE)/settings.tcl))
endif

# $(call grade_step,NAME): the grade's own step for flow/NAME.tcl, an input of that stage only
grade_step = $(if $(GRADE),$(wildcard flow/grade_$(GRADE)/$(1).tcl))

# $(call openroad,STAGE,SCRIPT): one session, its log beside the stage's database
openroad = $(OPENROAD) $(2) > $(BUILD_DIR)/$(1)/$(basename $(notdir $(2))).log 2>&1 \
	|| { tail -20 $(BUILD_DIR)/$(1)/$(basename $(notdir $(2))).log; exit 1; }

.PHONY: all synth floorplan pdn global_place place ci-flow ci-checks clean-flow

all: place

# STAGE RUNNER
# A step runs again only when the content of one of its inputs, or one of the listed settings,
# differs from what its last good run recorded in OUTPUT.sha256 beside its output. Its run time
# goes to OUTPUT.runtime.
#   $(call stage,FOLDER,OUTPUT,INPUTS,SETTINGS,COMMAND)
define stage
	@mkdir -p $(BUILD_DIR)/$(1)
	@hash=$$( { sha256sum $(3); echo "$(4)"; } | sha256sum | cut -d' ' -f1 ); \
	record=$(BUILD_DIR)/$(1)/$(notdir $(2)).sha256; \
	if [ -n "$(STAGE_KEYS)" ]; then \
		sha256sum $(3) > /dev/null || exit 1; \
		echo "$(1)/$(notdir $(2)) $$hash $$(cat $$record 2>/dev/null || echo none)" >> "$(STAGE_KEYS)"; \
	elif [ -f $(2) ] && [ "$$hash" = "$$(cat $$record 2>/dev/null)" ]; then \
		echo "$(notdir $(2)): inputs unchanged"; \
	else \
		rm -f $$record; \
		echo "$(notdir $(2)): running"; \
		start=$$(date +%s); \
		( $(5) ) || exit 1; \
		echo "$$(( $$(date +%s) - start )) s" > $(BUILD_DIR)/$(1)/$(notdir $(2)).runtime; \
		echo $$hash > $$record; \
	fi
endef

# STAGE KEYS
# make stage-keys lists each stage's key of the signed release (RELEASE, GRADE) for the present
# sources beside the key that the build folder recorded, and runs nothing. The folder must hold every
# stage's output.
.PHONY: stage-keys
stage-keys:
	@rm -f $(BUILD_DIR)/stage_keys.txt
	@$(MAKE) --no-print-directory STAGE_KEYS=$(abspath $(BUILD_DIR))/stage_keys.txt $(SIGNED_STAGE) $(if $(GRADE),grade-design) > /dev/null
	@awk '{ print $$0, ($$2 == $$3 ? "same" : "changed") }' $(BUILD_DIR)/stage_keys.txt
	@awk '$$2 != $$3 { changed++ } END { print NR " stages, " changed + 0 " keys changed" }' $(BUILD_DIR)/stage_keys.txt

# A variant's RTL: release 1.1's, laid out by make eco-rtl, unless the variant patches it further
# (release 1.3, GRADE=lp: make lp-rtl; release 1.4, GRADE=sp: make sp-rtl).
GRADE_RTL        = $(if $(filter sp,$(GRADE)),$(SP_RTL),$(if $(filter lp,$(GRADE)),$(LP_RTL),$(ECO_RTL)))
GRADE_RTL_TARGET = $(if $(filter sp,$(GRADE)),sp-rtl,$(if $(filter lp,$(GRADE)),lp-rtl,eco-rtl))
GRADE_RTL_INPUTS = $(if $(filter sp,$(GRADE)),$(LP_PATCHES) $(SP_PATCHES),$(if $(filter lp,$(GRADE)),$(LP_PATCHES)))

# SYNTHESIS
# ABC's target follows the release core period unless a clock grade gives CORE_PERIOD_PS.
RTL = design.json $(wildcard rtl/*.v)
SYNTH_PERIOD = $(if $(CORE_PERIOD_PS), CORE_PERIOD_PS=$(CORE_PERIOD_PS))

ifeq ($(GRADE),)
synth:
	$(call stage,synth,$(BUILD_DIR)/synth/amxeq_slice.v,$(RTL) $(wildcard flow/synth*.tcl),TAPS=$(TAPS)$(SYNTH_PERIOD),\
		$(SYNTH_PERIOD) yosys -c flow/synth.tcl > $(BUILD_DIR)/synth/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/synth/synth.log; exit 1; })
else
# A grade synthesizes release 1.1's RTL, the release RTL with eco/grad_chain.patch, in the patched copy
# that make eco-rtl lays out, at the grade's core period. Release 1.3 synthesizes its own copy, release
# 1.1's RTL with its power patches (make lp-rtl, power/power.mk).
synth: $(GRADE_RTL_TARGET)
	$(call stage,synth,$(BUILD_DIR)/synth/amxeq_slice.v,$(RTL) $(wildcard flow/synth*.tcl) eco/grad_chain.patch eco/design_json.py $(GRADE_RTL_INPUTS),TAPS=$(TAPS) CORE_PERIOD_PS=$(GRADE_PERIOD_PS),\
		cd $(GRADE_RTL)/root && BUILD_DIR=$(abspath $(BUILD_DIR)) CORE_PERIOD_PS=$(GRADE_PERIOD_PS) yosys -c flow/synth.tcl \
			> $(abspath $(BUILD_DIR))/synth/synth.log 2>&1 || { tail -20 $(abspath $(BUILD_DIR))/synth/synth.log; exit 1; })
endif

# FLOORPLAN AND SCAN SWAP
ifeq ($(NETLIST),$(BUILD_DIR)/synth/amxeq_slice.v)
floorplan: synth
endif

floorplan:
	$(call stage,floorplan,$(BUILD_DIR)/floorplan/floorplan.odb,$(NETLIST) flow/setup.tcl flow/floorplan.tcl,,\
		$(call openroad,floorplan,flow/floorplan.tcl))
	$(call stage,floorplan,$(BUILD_DIR)/floorplan/scan_swap.odb,$(BUILD_DIR)/floorplan/floorplan.odb flow/setup.tcl flow/scan_swap.tcl,,\
		$(call openroad,floorplan,flow/scan_swap.tcl))

# POWER GRID
pdn: floorplan
	$(call stage,pdn,$(BUILD_DIR)/pdn/pdn.odb,$(BUILD_DIR)/floorplan/scan_swap.odb flow/setup.tcl flow/pdn.tcl,,\
		$(call openroad,pdn,flow/pdn.tcl))

# PLACEMENT
global_place: pdn
	$(call stage,place,$(BUILD_DIR)/place/global_place.odb,$(BUILD_DIR)/pdn/pdn.odb $(SETUP) flow/global_place.tcl flow/scan_stitch.tcl,,\
		$(call openroad,place,flow/global_place.tcl))

place: global_place
	$(call stage,place,$(BUILD_DIR)/place/place.odb,$(BUILD_DIR)/place/global_place.odb $(SETUP) flow/place.tcl $(call grade_step,place),,\
		$(call openroad,place,flow/place.tcl))

# CI
# The flow through global placement, then the flow checks, the floorplan check and release 1.1's
# pins on its database.
RELEASE_PINS = tests/cases/release_1_1_pins.csv

ci-flow: global_place ci-checks

ci-checks: global_place
	@status=0; \
	$(OPENROAD) flow/ci_checks.tcl > $(BUILD_DIR)/place/ci_checks.log 2>&1 || status=1; \
	sed -n '/^FLOW CHECKS/,$$p' $(BUILD_DIR)/place/ci_checks.log; \
	$(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/place/check_floorplan.log 2>&1 || status=1; \
	sed -n '/^floorplan check/,$$p' $(BUILD_DIR)/place/check_floorplan.log; \
	LEF_DB=$(BUILD_DIR)/place/global_place.odb LEF_OUT=$(BUILD_DIR)/place/amxeq_slice.lef \
		$(OPENROAD) scripts/abstract_lef.tcl > $(BUILD_DIR)/place/abstract_lef.log 2>&1 || status=1; \
	python3 scripts/compare_pins.py $(RELEASE_PINS) $(BUILD_DIR)/place/amxeq_slice.lef \
		> $(BUILD_DIR)/place/compare_pins.log 2>&1 || status=1; \
	tail -n 3 $(BUILD_DIR)/place/compare_pins.log; \
	[ $$status -eq 0 ] || { tail -n 5 $(BUILD_DIR)/place/ci_checks.log $(BUILD_DIR)/place/check_floorplan.log; exit 1; }

# Release 1.1's pin table, from its abstract LEF: make release-pins LEF=FILE SOURCE="what the LEF is"
.PHONY: release-pins
release-pins:
	@[ -f "$(LEF)" ] && [ -n "$(SOURCE)" ] || { echo "release-pins: give LEF and SOURCE"; exit 1; }
	python3 scripts/pin_table.py $(LEF) "$(SOURCE)" > $(RELEASE_PINS)

clean-flow:
	rm -rf $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/place

# RELEASE
# make signoff builds release 1.0, applies the chain input ECO to its routed database and signs off
# the result as release 1.1. RELEASE=1.0 signs off the release 1.0 database with its own configuration.
RELEASE ?= 1.1
ifneq ($(GRADE),)
SIGNOFF_CONFIG = signoff/amxeq_slice_$(GRADE).toml
SIGNED_NAME    = eco_final
SIGNED_STAGE   = eco
SIGNED_RTL     = $(GRADE_RTL)/root/rtl
else ifeq ($(RELEASE),1.0)
SIGNOFF_CONFIG = signoff/amxeq_slice.toml
SIGNED_NAME    = eco_final
SIGNED_STAGE   = eco
SIGNED_RTL     = rtl
else
SIGNOFF_CONFIG = signoff/amxeq_slice_eco.toml
SIGNED_NAME    = chain_final
SIGNED_STAGE   = chain-eco
SIGNED_RTL     = $(BUILD_DIR)/eco_rtl/root/rtl
endif
SIGNED = $(BUILD_DIR)/$(SIGNED_NAME)

# CLOCK TREE, ROUTING AND VIEWS
-include flow/back.mk
-include flow/handoff.mk
-include flow/skew.mk
-include eco/chain_input.mk
-include flow/grade.mk
-include power/power.mk

# LANDING CHECKS
# Each step runs even when an earlier one failed, and the last line counts them.
CI_DIR = $(BUILD_DIR)/ci

.PHONY: ci ci-vectors ci-fourstate ci-formal ci-function ci-mend ci-early

ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in ci-vectors ci-fourstate ci-formal ci-function ci-mend ci-variants ci-flow ci-early; do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The 150 GS/s grade and release 1.4 have the same checks (flow/grade.mk, ci-grade), each in its own
# folder, and release 1.4 adds its spare check. They run side by side, on 7 threads each, and print
# their logs one after the other. Release 1.4 supersedes release 1.3 here; make ci-lp still runs
# release 1.3's.
.PHONY: ci-lp ci-sp ci-variants
ci-lp:
	@$(MAKE) --no-print-directory RELEASE=1.3 BUILD_ROOT=$(BUILD_DIR) ci-grade

ci-sp:
	@$(MAKE) --no-print-directory RELEASE=1.4 BUILD_ROOT=$(BUILD_DIR) ci-grade

ci-variants:
	@mkdir -p $(CI_DIR); \
	$(MAKE) --no-print-directory NUM_THREADS=7 ci-grade > $(CI_DIR)/ci_grade.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory NUM_THREADS=7 ci-sp > $(CI_DIR)/ci_sp.log 2>&1 & sp=$$!; \
	wait $$grade; grade_status=$$?; wait $$sp; sp_status=$$?; \
	echo "-- ci-grade"; cat $(CI_DIR)/ci_grade.log; [ $$grade_status -eq 0 ] || echo "FAILED: ci-grade"; \
	echo "-- ci-sp"; cat $(CI_DIR)/ci_sp.log; [ $$sp_status -eq 0 ] || echo "FAILED: ci-sp"; \
	[ $$grade_status -eq 0 ] && [ $$sp_status -eq 0 ]

# Generated vectors must equal what their generator makes now.
ci-vectors:
	python3 tests/cases/gen_vectors.py
	rm -rf tests/cases/__pycache__
	git diff --exit-code --stat -- tests/cases

ci-fourstate:
	scripts/fourstate.sh > $(CI_DIR)/fourstate.log 2>&1 || { tail -20 $(CI_DIR)/fourstate.log; exit 1; }
	tail -1 $(CI_DIR)/fourstate.log

# Mutant 21 of the coefficient store is equivalent while cfg_clk is core_clk/2 on aligned edges, in
# release 1.1's file and in release 1.3's patched copy (where it is drawn as mutant 22).
# The grad_chain ECO is equivalent at the ports when every reset lasts two cycles or more. Its
# short_reset task allows one-cycle resets and must end in a counterexample on a port, which sby
# reports as rc=0 because the task expects the failure. Release 1.3's coef_store, with the clock
# gates of power/coef_gate.patch, holds the same state and drives the same ports as release 1.1's
# in every cycle from a common state; its broken task drops a term of a gate's enable and must
# fail. Release 1.4's kept nets (eco/spare_taps.patch) leave cfg_regs and core_cmd equal at their
# ports; the broken task drops a term of the kept pending and must fail.
ci-formal:
	@mkdir -p $(BUILD_DIR)/formal $(CI_DIR)
	sby -f --prefix $(BUILD_DIR)/formal/mutant21 formal/mutant21.sby > $(CI_DIR)/formal.log 2>&1 \
		|| { tail -20 $(CI_DIR)/formal.log; exit 1; }
	grep -E "DONE \(PASS" $(CI_DIR)/formal.log
	sby -f --prefix $(BUILD_DIR)/formal/mutant21 formal/mutant21.sby patched > $(CI_DIR)/mutant21_patched.log 2>&1 \
		|| { tail -20 $(CI_DIR)/mutant21_patched.log; exit 1; }
	grep -E "successful proof by k-induction|DONE \(PASS, rc=0\)" $(CI_DIR)/mutant21_patched.log
	sby -f --prefix $(BUILD_DIR)/formal/chain_eco formal/chain_eco.sby prove > $(CI_DIR)/chain_eco.log 2>&1 \
		|| { tail -20 $(CI_DIR)/chain_eco.log; exit 1; }
	grep -E "successful proof by k-induction|DONE \(PASS, rc=0\)" $(CI_DIR)/chain_eco.log
	sby -f --prefix $(BUILD_DIR)/formal/chain_eco formal/chain_eco.sby short_reset > $(CI_DIR)/chain_eco_short_reset.log 2>&1 \
		|| { tail -20 $(CI_DIR)/chain_eco_short_reset.log; exit 1; }
	grep -E "failed assertion chain_eco\.port_" $(CI_DIR)/chain_eco_short_reset.log
	grep -E "DONE \(FAIL, rc=0\)" $(CI_DIR)/chain_eco_short_reset.log
	sby -f --prefix $(BUILD_DIR)/formal/coef_gate formal/coef_gate.sby prove > $(CI_DIR)/coef_gate.log 2>&1 \
		|| { tail -20 $(CI_DIR)/coef_gate.log; exit 1; }
	grep -E "successful proof by k-induction|DONE \(PASS, rc=0\)" $(CI_DIR)/coef_gate.log
	sby -f --prefix $(BUILD_DIR)/formal/coef_gate formal/coef_gate.sby broken > $(CI_DIR)/coef_gate_broken.log 2>&1 \
		|| { tail -20 $(CI_DIR)/coef_gate_broken.log; exit 1; }
	grep -E "failed assertion coef_gate\." $(CI_DIR)/coef_gate_broken.log
	grep -E "DONE \(FAIL, rc=0\)" $(CI_DIR)/coef_gate_broken.log
	sby -f --prefix $(BUILD_DIR)/formal/spare_taps formal/spare_taps.sby prove > $(CI_DIR)/spare_taps.log 2>&1 \
		|| { tail -20 $(CI_DIR)/spare_taps.log; exit 1; }
	grep -E "successful proof by k-induction|DONE \(PASS, rc=0\)" $(CI_DIR)/spare_taps.log
	sby -f --prefix $(BUILD_DIR)/formal/spare_taps formal/spare_taps.sby broken > $(CI_DIR)/spare_taps_broken.log 2>&1 \
		|| { tail -20 $(CI_DIR)/spare_taps_broken.log; exit 1; }
	grep -E "failed assertion spare_taps\." $(CI_DIR)/spare_taps_broken.log
	grep -E "DONE \(FAIL, rc=0\)" $(CI_DIR)/spare_taps_broken.log

ci-function: $(if $(filter 1.0,$(RELEASE)),,eco-rtl)
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function

# The bench must fail on the two RTL faults mended in d9efc69 (the chain at BLOCK_CYCLES, and a write
# cut by a cfg reset before its handshake). tests/cases/faults_31.patch puts them back; it was made with
#   git diff d9efc69 c4a5f16 -- rtl/block_ctrl.v rtl/cfg_regs.v
# A copy of the tracked files takes the patch and runs release 1.1's bench. The chain and rst_cfg runs
# must fail with the messages of their tests, and every other run must pass.
MEND_DIR  = $(BUILD_DIR)/ci_mend
MEND_LOGS = $(MEND_DIR)/bench/bench

ci-mend:
	rm -rf $(MEND_DIR) && mkdir -p $(MEND_DIR)/root
	git ls-files | tar -cf - -T - | tar -xf - -C $(MEND_DIR)/root
	patch -s --fuzz=0 -d $(MEND_DIR)/root -p1 < tests/cases/faults_31.patch
	$(MAKE) --no-print-directory -C $(MEND_DIR)/root BUILD_DIR=build eco-rtl > $(MEND_DIR)/eco_rtl.log 2>&1 \
		|| { tail -20 $(MEND_DIR)/eco_rtl.log; exit 1; }
	cd $(MEND_DIR)/root && signoff run signoff/amxeq_slice_eco.toml -j 3 --only design,bench \
		--out $(abspath $(MEND_DIR))/bench > $(abspath $(MEND_DIR))/signoff.log 2>&1 || [ $$? -eq 1 ]
	@sed -n '/^\(PASS\|FAIL\) /p' $(MEND_DIR)/signoff.log
	@[ $$(ls $(MEND_LOGS)/run.*.log | wc -l) -eq 12 ] || { echo "ci-mend: not every run left a log"; exit 1; }
	@for log in $(MEND_LOGS)/run.*.log; do \
		case $$log in *run.test=chain.log|*run.test=rst_cfg.log) want="BENCH FAIL";; *) want="BENCH PASS";; esac; \
		grep -qx "$$want" $$log || { echo "ci-mend: $$log does not report $$want"; exit 1; }; \
	done
	grep -q "chain words added from .* cycles and passed up to" $(MEND_LOGS)/run.test=chain.log
	grep -q "chain at BLOCK_CYCLES: .* expected 0 passed" $(MEND_LOGS)/run.test=chain.log
	grep -q "chain a cycle before BLOCK_CYCLES: .* expected 1 passed" $(MEND_LOGS)/run.test=chain.log
	grep -q "response to an access withdrawn before its handshake, a read cut" $(MEND_LOGS)/run.test=rst_cfg.log
	grep -q "STATUS after a START cut by a late cfg reset reads" $(MEND_LOGS)/run.test=rst_cfg.log
	grep -q "after a set write cut by a late cfg reset reads" $(MEND_LOGS)/run.test=rst_cfg.log
	grep -q "working coefficients wrong after lane totals across a STEP write cut" $(MEND_LOGS)/run.test=rst_cfg.log

# The flow up to placement is release 1.0's.
ci-early: global_place
	signoff run signoff/amxeq_slice.toml --early $(BUILD_DIR)/place/global_place.odb --out $(CI_DIR)/early

# FULL SIGN-OFF
# Sign-off reads the signed database and records its figures in runs/signoff.csv. The whole
# run judges the drop at SS; the FF drop needs a run of its own. The own checks, the skew report,
# the hand-off views with their checks and the pictures follow. SIGNOFF_FLAGS=--release applies
# the release bars against the recorded figures.
.PHONY: signoff power-sources
# A release run compares its figures with the record and may not write it.
SIGNOFF_RECORD = $(if $(findstring --release,$(SIGNOFF_FLAGS)),,--record)

power-sources: $(SIGNED_STAGE)
	FINAL_DB=$(SIGNED)/amxeq_slice.odb SOURCES_OUT=$(SIGNED)/power_sources.toml \
		$(OPENROAD) scripts/power_sources.tcl > $(SIGNED)/power_sources.log 2>&1
	diff -q $(SIGNED)/power_sources.toml signoff/power_sources.toml

signoff: $(SIGNED_STAGE) power-sources final-timing $(if $(GRADE),grade-design)
	@status=0; \
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -D final=$(SIGNED) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/full \
		|| status=1; \
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -D final=$(SIGNED) -D power_corner=FF --only power,ir \
		--out $(BUILD_DIR)/signoff/ir_ff || status=1; \
	FINAL_DIR=$(SIGNED) $(OPENROAD) scripts/check_clocks.tcl || status=1; \
	FINAL_DB=$(SIGNED)/amxeq_slice.odb $(OPENROAD) scripts/check_cells.tcl || status=1; \
	scripts/scan_shift.sh $(SIGNED)/amxeq_slice.v || status=1; \
	$(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	python3 scripts/compare_pins.py $(RELEASE_PINS) $(SIGNED)/amxeq_slice.lef || status=1; \
	RTL_DIR=$(SIGNED_RTL) scripts/fourstate.sh > $(BUILD_DIR)/signoff/fourstate.log 2>&1 || status=1; \
	tail -1 $(BUILD_DIR)/signoff/fourstate.log; \
	$(MAKE) --no-print-directory skew-report || status=1; \
	$(if $(filter sp,$(GRADE)),$(MAKE) --no-print-directory sp-records || status=1;) \
	$(MAKE) --no-print-directory handoff-views || status=1; \
	$(MAKE) --no-print-directory pictures || status=1; \
	FINAL_DB=$(SIGNED)/amxeq_slice.odb $(OPENROAD) scripts/port_registers.tcl \
		> $(SIGNED)/port_registers.txt 2>&1 || status=1; \
	sed -n '/^group/,$$p' $(SIGNED)/port_registers.txt; \
	exit $$status

# The routed layout and the floorplan drawing, for the run records.
.PHONY: pictures
pictures:
	FINAL_DIR=$(SIGNED) $(OPENROAD) scripts/layout_picture.tcl > $(SIGNED)/layout_picture.log 2>&1
	FINAL_DB=$(SIGNED)/amxeq_slice.odb SVG_OUT=$(SIGNED)/floorplan.svg \
		$(OPENROAD) scripts/floorplan_svg.tcl > $(SIGNED)/floorplan_svg.log 2>&1
	convert -font DejaVu-Sans $(SIGNED)/floorplan.svg $(SIGNED)/floorplan.png

# The worst paths of the signed database's final timing, for the run records. RUN names the run.
.PHONY: worst-paths
worst-paths:
	@[ -n "$(RUN)" ] || { echo "worst-paths: give RUN, the name of the run"; exit 1; }
	python3 scripts/worst_paths.py "$(RUN)" $(SIGNED) > $(BUILD_DIR)/worst_paths.txt
	cp $(BUILD_DIR)/worst_paths.txt runs/worst_paths$(if $(GRADE),_grade_$(GRADE)).txt
