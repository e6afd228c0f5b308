# LAYOUT CHECKS
# The routed final layout: the clk_smp trunk's rule, the utilization of each region, and the
# clock insertion of each group of sinks, one session for the layout and one for each corner.
FLOW_DIR ?= build/flow
LAYOUT_DIR ?= build/layout
LAYOUT_CHECK ?= $(PNR)
LAYOUT_SPEF ?= $(ROUTED_DIR)/$(TOP).spef
LAYOUT_FILES = $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v $(LAYOUT_SPEF) \
    $(FLOW_DIR)/floorplan/regions.txt $(FLOW_DIR)/place/$(TOP).def
LAYOUT_SOURCES = scripts/check_layout.tcl flow/settings.tcl flow/common.tcl $(FLOW_GRADE) $(SDC_FILES)
LAYOUT_ENV = LAYOUT_DEF=$(FINAL_DIR)/$(TOP).def LAYOUT_NETLIST=$(FINAL_DIR)/$(TOP).v \
    LAYOUT_SPEF=$(LAYOUT_SPEF) LAYOUT_REGIONS=$(FLOW_DIR)/floorplan/regions.txt \
    LAYOUT_PLACED_DEF=$(FLOW_DIR)/place/$(TOP).def FLOW_BUILD_DIR=$(FLOW_DIR)
LAYOUT_SESSIONS = geometry slow fast

# One session: $(call layout_session,SESSION,LOG,EXTRA_ENV)
layout_session = env LAYOUT_SESSION=$(1) $(LAYOUT_ENV) $(3) $(LAYOUT_CHECK) scripts/check_layout.tcl > $(2) 2>&1

$(eval $(call content_stamp,layout_check,$(LAYOUT_FILES) $(LAYOUT_SOURCES)))
$(LAYOUT_DIR)/layout_check.rpt: $(call stamp,layout_check)
	@mkdir -p $(@D)
	@failed=0; \
	for session in $(LAYOUT_SESSIONS); do \
	    $(call layout_session,$$session,$(@D)/$$session.log) || failed=1; \
	    grep -q '^LAYOUT CHECK PASSED' $(@D)/$$session.log || failed=1; \
	    if grep -q '^layout check, ' $(@D)/$$session.log; then sed -n '/^layout check, /,$$p' $(@D)/$$session.log; \
	    else echo "FAIL $$session: no report, see $(@D)/$$session.log"; tail -5 $(@D)/$$session.log; fi; \
	done > $@.log; \
	cat $@.log; \
	if [ $$failed = 1 ]; then echo "layout check failed"; exit 1; fi
	cp $@.log $@

# Each bad input must fail on its own check: the port's trunk net without its rule, channel 3's
# band taken by a keep-out, and channel 0's clock gate loaded with 1000 times its wire capacitance.
$(eval $(call content_stamp,layout_check_fails,$(LAYOUT_FILES) $(LAYOUT_SOURCES)))
$(LAYOUT_DIR)/fails/pass: $(call stamp,layout_check_fails)
	rm -rf $(@D)
	mkdir -p $(@D)
	sed '/^    - clk_smp ( PIN clk_smp )/ s/ + NONDEFAULTRULE [^ ]*//' $(FINAL_DIR)/$(TOP).def > $(@D)/bare_trunk.def
	awk '$$1 == "region" && $$2 == "channel3" && !done { print "keepout crowd", $$3, $$4, $$5, $$6; done = 1 } { print }' \
	    $(FLOW_DIR)/floorplan/regions.txt > $(@D)/crowded.txt
	awk '$$2 == "u_front0\\.u_cg\\.u_icg" && gate == "" { gate = $$1 } \
	    /^\*D_NET / { held = 1; count = 0; loaded = 0 } \
	    held { block[++count] = $$0; if ($$1 == "*I" && $$2 == gate ":GCLK") loaded = 1 } \
	    held && $$1 == "*END" { \
	        for (i = 1; i <= count; i++) { \
	            $$0 = block[i]; \
	            if ($$1 == "*CAP") caps = 1; else if ($$1 ~ /^\*(RES|END)$$/) caps = 0; \
	            else if (caps && loaded && NF >= 3) { $$NF = $$NF * 1000 } \
	            print \
	        } \
	        held = 0; next } \
	    !held { print }' $(LAYOUT_SPEF) > $(@D)/loaded_gate.spef
	cmp -s $(@D)/bare_trunk.def $(FINAL_DIR)/$(TOP).def && { echo "bare_trunk.def: the edit changed nothing"; exit 1; } || true
	cmp -s $(@D)/crowded.txt $(FLOW_DIR)/floorplan/regions.txt && { echo "crowded.txt: the edit changed nothing"; exit 1; } || true
	cmp -s $(@D)/loaded_gate.spef $(LAYOUT_SPEF) && { echo "loaded_gate.spef: the edit changed nothing"; exit 1; } || true
	for bad in bare_trunk:geometry:LAYOUT_DEF=$(@D)/bare_trunk.def:trunk_width \
	    crowded:geometry:LAYOUT_REGIONS=$(@D)/crowded.txt:region_utilization \
	    loaded_gate:slow:LAYOUT_SPEF=$(@D)/loaded_gate.spef:clock_insertion; do \
	    IFS=: read name session input check <<< "$$bad"; \
	    if $(call layout_session,$$session,$(@D)/$$name.log,$$input); then \
	        echo "$$name: the check passed a bad input"; exit 1; fi; \
	    grep "^FAIL $$check " $(@D)/$$name.log || { echo "$$name: no $$check failure"; tail -20 $(@D)/$$name.log; exit 1; }; \
	done
	touch $@

layout-check: $(LAYOUT_DIR)/layout_check.rpt
layout-check-fails: $(LAYOUT_DIR)/fails/pass

.PHONY: layout-check layout-check-fails
