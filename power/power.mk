# RELEASE 1.3: RTL PATCHES FOR POWER
# Release 1.3's RTL is release 1.1's (the copy that make eco-rtl lays out) with the patches below,
# applied in a copy of its own under the build folder; rtl/ and eco/ stay as they are. Each patch is
# proved equal to release 1.1's unit at its ports, cycle for cycle, in CI (ci-formal).
#   power/coef_gate.patch   clock gates on the set write data and the staged set (formal/coef_gate.sby)
LP_RTL     = $(BUILD_DIR)/lp_rtl
LP_PATCHES = power/coef_gate.patch

.PHONY: lp-rtl
lp-rtl: eco-rtl
	$(call stage,lp_rtl,$(LP_RTL)/design.json,$(ECO_RTL)/design.json $(wildcard $(ECO_RTL)/root/rtl/*.v) $(LP_PATCHES) eco/design_json.py,,\
		rm -rf $(LP_RTL)/root && mkdir -p $(LP_RTL)/root && cp -r $(ECO_RTL)/root/rtl design.json $(LP_RTL)/root/ && \
		for patch in $(LP_PATCHES); do patch -s --fuzz=0 -d $(LP_RTL)/root -p1 < $$patch || exit 1; done && \
		ln -sfn $(CURDIR)/flow $(LP_RTL)/root/flow && python3 eco/design_json.py $(LP_RTL))
