# RELEASE 1.1: CHAIN INPUT ECO
# The release RTL gets eco/grad_chain.patch in a copy under the build folder, which is synthesized
# with the release script for sign-off's equivalence check. The layout change is a scripted stage
# on the release 1.0 database, followed by the usual final folder and views.
ECO_RTL     = $(BUILD_DIR)/eco_rtl
CHAIN_FINAL = $(BUILD_DIR)/chain_final/amxeq_slice
CHAIN_VIEW_INPUTS = $(CHAIN_FINAL).odb $(CHAIN_FINAL)_ss.spef $(CHAIN_FINAL)_ff.spef $(SDC) flow/one_corner.tcl flow/views.tcl

.PHONY: eco-rtl chain-eco

# The copy is a root of its own, so the release synthesis script runs there unchanged.
eco-rtl:
	$(call stage,eco_rtl,$(ECO_RTL)/root/synth/amxeq_slice.v,$(RTL) $(wildcard flow/synth*.tcl) eco/grad_chain.patch eco/design_json.py,TAPS=$(TAPS),\
		rm -rf $(ECO_RTL)/root && mkdir -p $(ECO_RTL)/root/synth && cp -r rtl design.json $(ECO_RTL)/root/ && \
		patch -s -d $(ECO_RTL)/root -p1 < eco/grad_chain.patch && ln -sfn $(CURDIR)/flow $(ECO_RTL)/root/flow && \
		python3 eco/design_json.py $(ECO_RTL) && \
		cd $(ECO_RTL)/root && BUILD_DIR=. yosys -c flow/synth.tcl > synth/synth.log 2>&1 \
		|| { tail -20 $(ECO_RTL)/root/synth/synth.log; exit 1; })

chain-eco: eco eco-rtl
	$(call stage,chain_eco,$(BUILD_DIR)/chain_eco/chain_eco.odb,$(ECO_FINAL).odb $(ECO_FINAL)_ss.spef $(ECO_FINAL)_ff.spef $(SETUP) flow/clock_query.tcl eco/chain_input.tcl,,\
		$(OPENROAD) -log $(BUILD_DIR)/chain_eco/chain_eco.log eco/chain_input.tcl > /dev/null)
	$(call stage,chain_final,$(CHAIN_FINAL).odb,$(BUILD_DIR)/chain_eco/chain_eco.odb $(SETUP) flow/final.tcl,,\
		FINAL_INPUT=chain_eco/chain_eco.odb FINAL_NAME=chain_final $(OPENROAD) -log $(BUILD_DIR)/chain_final/final.log flow/final.tcl > /dev/null)
	$(call stage,chain_final,$(CHAIN_FINAL).gds,$(CHAIN_FINAL).def flow/stream_gds.py,,\
		klayout -zz -rd design=amxeq_slice -rd def_file=$(CHAIN_FINAL).def -rd gds_file=$(CHAIN_FINAL).gds \
			-r flow/stream_gds.py > $(BUILD_DIR)/chain_final/stream_gds.log 2>&1)
	$(call stage,chain_final,$(CHAIN_FINAL)_ss.lib,$(CHAIN_VIEW_INPUTS),,\
		FINAL_NAME=chain_final VIEW_CORNER=ss VIEW_MODE=func VIEW_KIND=liberty $(call VIEW,liberty,ss,func))
	$(call stage,chain_final,$(CHAIN_FINAL)_ff.lib,$(CHAIN_VIEW_INPUTS),,\
		FINAL_NAME=chain_final VIEW_CORNER=ff VIEW_MODE=func VIEW_KIND=liberty $(call VIEW,liberty,ff,func))
	$(call stage,chain_final,$(CHAIN_FINAL)_func.sdc,$(CHAIN_VIEW_INPUTS),,\
		FINAL_NAME=chain_final VIEW_CORNER=ss VIEW_MODE=func VIEW_KIND=sdc $(call VIEW,sdc,ss,func))
	$(call stage,chain_final,$(CHAIN_FINAL)_shift.sdc,$(CHAIN_VIEW_INPUTS),,\
		FINAL_NAME=chain_final VIEW_CORNER=ss VIEW_MODE=shift VIEW_KIND=sdc $(call VIEW,sdc,ss,shift))
