# HAND-OFF VIEWS
# The views that chip integration takes, from the final layout, into HANDOFF_DIR. A step is
# redone when the content of the final layout or of its own scripts changes.
HANDOFF_DIR ?= build/handoff
HANDOFF_FINAL = $(FINAL_DIR)
HANDOFF_THREADS ?= 4
HANDOFF_EXTRACT ?= openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) FLOW_BUILD_DIR=$(FLOW_DIR) \
    HANDOFF_FINAL=$(HANDOFF_FINAL) HANDOFF_ROUTED=$(ROUTED_DIR)
HANDOFF_COMMON = scripts/handoff_common.tcl $(FLOW_SETTINGS)
HANDOFF_MODES = func shift mbist
HANDOFF_LOADS = workload bist
SIGNOFF_SDC_PROCS = /opt/signoff/sdc.tcl

# Sign-off's corners: the slow one with maximum RC, the fast one with minimum RC.
HANDOFF_CORNERS = slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C
corner_role = $(firstword $(subst :, ,$(filter %:$(1),$(HANDOFF_CORNERS))))
corner_names = $(foreach pair,$(HANDOFF_CORNERS),$(lastword $(subst :, ,$(pair))))

HANDOFF_GDS = $(HANDOFF_DIR)/gds/$(TOP).gds
HANDOFF_LEF = $(HANDOFF_DIR)/lef/$(TOP).lef
HANDOFF_VERILOG = $(HANDOFF_DIR)/verilog/$(TOP).v $(HANDOFF_DIR)/verilog/$(TOP).physical.v
HANDOFF_SPEFS = $(foreach corner,$(corner_names),$(HANDOFF_DIR)/spef/$(TOP)_$(corner).spef)
HANDOFF_LIBS = $(foreach corner,$(corner_names),$(HANDOFF_DIR)/lib/$(TOP)_$(corner).lib)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(TOP).$(mode).sdc)
HANDOFF_POWER = $(HANDOFF_DIR)/power/em_check.txt
HANDOFF_VIEWS = $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_VERILOG) $(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_SDCS)

# One session of the router: $(call handoff_session,SCRIPT,LOG,ENV). The scripts set their own
# thread count from HANDOFF_THREADS.
handoff_session = env $(3) $(HANDOFF_ENV) $(call pnr_run,$(1),$(2)) > /dev/null 2>&1 || { tail -20 $(2); exit 1; }

# Stamps of the hand-off steps share the build's stamp folder under names of their own.
handoff_stamp = $(call stamp,handoff_$(1))

# FINAL LAYOUT
# The final stage writes its database and DEF together with the GDS, its target.
$(call handoff_stamp,final): $(HANDOFF_FINAL)/$(TOP).gds FORCE
	@mkdir -p $(@D)
	@sha256sum $(addprefix $(HANDOFF_FINAL)/$(TOP).,gds odb def) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# GDS
# The merged stream that sign-off's drc and lvs read.
$(HANDOFF_GDS): $(call handoff_stamp,final)
	@mkdir -p $(@D)
	cp $(HANDOFF_FINAL)/$(TOP).gds $@.new
	mv $@.new $@

# ABSTRACT AND NETLISTS
$(eval $(call content_stamp,handoff_layout,$(call handoff_stamp,final) scripts/handoff_layout.tcl scripts/handoff_lef.py \
    $(HANDOFF_COMMON),$(PNR) --version))
$(HANDOFF_LEF) $(HANDOFF_VERILOG) &: $(call handoff_stamp,layout)
	@mkdir -p $(HANDOFF_DIR)/work $(HANDOFF_DIR)/lef
	$(call handoff_session,scripts/handoff_layout.tcl,$(HANDOFF_DIR)/work/layout.log)
	grep '^handoff:' $(HANDOFF_DIR)/work/layout.log
	python3 scripts/handoff_lef.py $(HANDOFF_DIR)/work/$(TOP).raw.lef $(HANDOFF_DIR)/work/outline.txt $(HANDOFF_LEF)

# PARASITICS
# Extracted by OpenROAD, as sign-off extracts them, from the final DEF.
$(eval $(call content_stamp,handoff_spef,$(call handoff_stamp,final) scripts/handoff_spef.tcl $(HANDOFF_COMMON),$(firstword $(HANDOFF_EXTRACT)) -version))
$(HANDOFF_SPEFS) &: $(call handoff_stamp,spef)
	@mkdir -p $(HANDOFF_DIR)/work
	$(HANDOFF_ENV) $(HANDOFF_EXTRACT) scripts/handoff_spef.tcl > $(HANDOFF_DIR)/work/spef.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/work/spef.log; exit 1; }
	grep '^handoff:' $(HANDOFF_DIR)/work/spef.log

# CONSTRAINTS
# Each mode's constraints written out whole, with the calls of sign-off's procedures as their values.
$(eval $(call content_stamp,handoff_sdc,$(call handoff_stamp,final) scripts/handoff_sdc.tcl $(SDC_FILES) $(SIGNOFF_SDC_PROCS) \
    $(HANDOFF_COMMON),$(PNR) --version))
$(HANDOFF_DIR)/sdc/$(TOP).%.sdc: $(call handoff_stamp,sdc) $(HANDOFF_SPEFS)
	@mkdir -p $(HANDOFF_DIR)/work
	$(call handoff_session,scripts/handoff_sdc.tcl,$(HANDOFF_DIR)/work/sdc_$*.log,HANDOFF_MODE=$*)
	grep '^handoff:' $(HANDOFF_DIR)/work/sdc_$*.log

# TIMING VIEWS
# The func mode without its set_driving_cell lines, one corner a session.
$(HANDOFF_DIR)/work/liberty.sdc: $(HANDOFF_DIR)/sdc/$(TOP).func.sdc
	grep -v '^\s*set_driving_cell' $< > $@
	echo "handoff: set_driving_cell lines left out of the timing views' constraints: $$(( $$(wc -l < $<) - $$(wc -l < $@) ))"

$(eval $(call content_stamp,handoff_liberty,$(call handoff_stamp,final) scripts/handoff_liberty.tcl $(HANDOFF_COMMON),$(PNR) --version))
$(HANDOFF_DIR)/lib/$(TOP)_%.lib: $(call handoff_stamp,liberty) $(HANDOFF_DIR)/work/liberty.sdc $(HANDOFF_SPEFS)
	$(call handoff_session,scripts/handoff_liberty.tcl,$(HANDOFF_DIR)/work/liberty_$*.log,HANDOFF_CORNER=$(call corner_role,$*))
	grep '^handoff:' $(HANDOFF_DIR)/work/liberty_$*.log

# POWER
# The EM and IR reports of both loads come from the power runs of scripts/power_checks.mk, which
# this target never starts: they simulate the whole workload and take most of the machine. Each
# run must have read the final DEF as it is now. Of its ir folder, the solver's reports and the
# node voltages are kept. The EM check's output is kept whatever its verdict, which the manifest
# states, and only a check that could not judge the loads stops the target.
HANDOFF_POWER_INPUTS = $(foreach load,$(HANDOFF_LOADS),$(POWER_DIR)/$(load)/report.json $(POWER_DIR)/$(load)/ir)
run_read_def = python3 -c 'import json, sys; inputs = json.load(open(sys.argv[1])).get("inputs", {}); \
    sys.exit(inputs.get(sys.argv[2]) != sys.argv[3])'

$(HANDOFF_POWER): $(call handoff_stamp,final) scripts/em_check.py FORCE
	@for input in $(HANDOFF_POWER_INPUTS); do \
	    test -e $$input || { echo "handoff: $$input is missing; make power-loads writes it"; exit 1; }; \
	done
	@digest=$$(sha256sum < $(HANDOFF_FINAL)/$(TOP).def | cut -d' ' -f1); \
	for load in $(HANDOFF_LOADS); do \
	    $(run_read_def) $(POWER_DIR)/$$load/report.json $(POWER_INPUT)/$(TOP).def $$digest \
	        || { echo "handoff: the $$load run did not read the final DEF as it is now; run make power-loads again"; exit 1; }; \
	done
	rm -rf $(@D)
	mkdir -p $(@D)
	for load in $(HANDOFF_LOADS); do \
	    mkdir -p $(@D)/$$load/ir; \
	    cp $(POWER_DIR)/$$load/report.json $(@D)/$$load/; \
	    cp $(POWER_DIR)/$$load/ir/*.log $(POWER_DIR)/$$load/ir/*.voltage.csv $(@D)/$$load/ir/; \
	done
	$(EM_CHECK) $(foreach load,$(HANDOFF_LOADS),$(load)=$(POWER_DIR)/$(load)) > $@.new || true
	if ! grep -q '^em check: ' $@.new || grep -q '^FAIL em/inputs\|no wire or via was judged' $@.new; then \
	    cat $@.new; echo "handoff: the EM check could not judge the loads"; exit 1; fi
	mv $@.new $@
	grep -E '^(FAIL|em check:)' $@

# MANIFEST
# Every file with its sha256, the commit and the runs, the simulation logs included.
handoff: $(HANDOFF_VIEWS) $(HANDOFF_POWER) scripts/handoff_manifest.py
	$(MAKE) --no-print-directory handoff-sim
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF_DIR) --final $(HANDOFF_FINAL) --power $(POWER_DIR) \
	    --final-stamp $(call handoff_stamp,final) $(HANDOFF_LOADS)

# SIMULATION LOGS
# The bench's BIST and TAP runs on the netlist that the hand-off ships.
handoff-sim: $(HANDOFF_DIR)/verilog/$(TOP).v
	$(MAKE) --no-print-directory netlist-sim NETSIM_NETLIST=$< NETSIM_DIR=$(HANDOFF_DIR)/sim

.PHONY: handoff-sim

# READ-BACK CHECKS
# Each check reads the views in sessions of its own, and its twin must see it fail on a bad copy.
HANDOFF_CHECK_DIR ?= build/handoff_check
KIT_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# The view's arcs are tables over slew and load, and came within 3.3 ps of the block's own
# timing at every corner. A tenth of the flow's hold margin (0.1 ns) is allowed.
LIB_TOLERANCE = 0.010
# The fast corner's worst setup path starts at ret_ready, whose budget counts from the register
# that at_mean_arrival picks. The flow's report picks it anew for each mode, with other scenes
# loaded, and gave that path 2.177 ns in func and 2.171 ns in mbist, whose budgets are equal. The
# written constraints fix one register for every mode, so 10 ps is allowed.
SDC_TOLERANCE = 0.010

# LEF AGAINST GDS
LEF_CHECK = python3 scripts/handoff_check_lef.py --settings flow/settings.tcl --map $(KIT_LAYER_MAP) --gds $(HANDOFF_GDS)

handoff-check-lef: $(HANDOFF_LEF) $(HANDOFF_GDS) scripts/handoff_check_lef.py
	@mkdir -p $(HANDOFF_CHECK_DIR)_lef
	$(LEF_CHECK) --lef $(HANDOFF_LEF) | tee $(HANDOFF_CHECK_DIR)_lef/check.txt

# The pin apb_paddr[0] is moved 2 um along the north edge in a copy of the LEF.
handoff-check-lef-fails: $(HANDOFF_LEF) $(HANDOFF_GDS) scripts/handoff_check_lef.py
	rm -rf $(HANDOFF_CHECK_DIR)_lef/fails
	mkdir -p $(HANDOFF_CHECK_DIR)_lef/fails
	awk -v CONVFMT=%.3f -v OFMT=%.3f '$$1 == "PIN" { inside = ($$2 == "apb_paddr[0]") } \
	    inside && $$1 == "RECT" { $$2 += 2; $$4 += 2; $$0 = "        " $$0 } { print }' \
	    $(HANDOFF_LEF) > $(HANDOFF_CHECK_DIR)_lef/fails/moved.lef
	if cmp -s $(HANDOFF_CHECK_DIR)_lef/fails/moved.lef $(HANDOFF_LEF); then echo "moved.lef: the edit changed nothing"; exit 1; fi
	if $(LEF_CHECK) --lef $(HANDOFF_CHECK_DIR)_lef/fails/moved.lef > $(HANDOFF_CHECK_DIR)_lef/fails/check.txt; then \
	    echo "FAIL handoff-check-lef-fails: the check passed a moved pin"; exit 1; fi
	grep '^FAIL pin apb_paddr\[0\] ' $(HANDOFF_CHECK_DIR)_lef/fails/check.txt
	echo "PASS handoff-check-lef-fails"

# LIBERTY AGAINST THE BLOCK
# Each corner's view in a test top against the flat block, on that corner's SPEF.
LIB_CHECK_INPUTS = $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_VERILOG) $(HANDOFF_DIR)/sdc/$(TOP).func.sdc \
    scripts/handoff_check_lib.tcl scripts/handoff_check_lib.py

# One session: $(call lib_session,SIDE,ROLE,FOLDER,ENV)
lib_session = $(call handoff_session,scripts/handoff_check_lib.tcl,$(3)/$(1)_$(2).log,CHECK_SIDE=$(1) CHECK_CORNER=$(2) CHECK_DIR=$(3) $(4))
lib_tables = $(foreach pair,$(HANDOFF_CORNERS),$(call lib_table,$(lastword $(subst :, ,$(pair))),$(firstword $(subst :, ,$(pair))),$(1)))
lib_table = $(1)=$(3)/flat_$(2).tsv,$(3)/top_$(2).tsv

handoff-check-lib: $(LIB_CHECK_INPUTS)
	rm -rf $(HANDOFF_CHECK_DIR)_lib
	mkdir -p $(HANDOFF_CHECK_DIR)_lib
	$(foreach pair,$(HANDOFF_CORNERS),$(foreach side,flat top,\
	    $(call lib_session,$(side),$(firstword $(subst :, ,$(pair))),$(HANDOFF_CHECK_DIR)_lib);))
	python3 scripts/handoff_check_lib.py compare --tolerance $(LIB_TOLERANCE) $(call lib_tables,$(HANDOFF_CHECK_DIR)_lib) \
	    | tee $(HANDOFF_CHECK_DIR)_lib/check.txt

# The slow view's setup arc of adc_ch0[0] is made 50 ps later.
handoff-check-lib-fails: $(LIB_CHECK_INPUTS)
	rm -rf $(HANDOFF_CHECK_DIR)_lib_fails
	mkdir -p $(HANDOFF_CHECK_DIR)_lib_fails
	python3 scripts/handoff_check_lib.py slow --pin 'adc_ch0[0]' --timing-type setup_rising --add 0.05 \
	    $(HANDOFF_DIR)/lib/$(TOP)_slow_1p08V_125C.lib $(HANDOFF_CHECK_DIR)_lib_fails/slowed.lib
	$(call lib_session,flat,slow,$(HANDOFF_CHECK_DIR)_lib_fails)
	$(call lib_session,top,slow,$(HANDOFF_CHECK_DIR)_lib_fails,CHECK_LIBERTY=$(HANDOFF_CHECK_DIR)_lib_fails/slowed.lib)
	if python3 scripts/handoff_check_lib.py compare --tolerance $(LIB_TOLERANCE) \
	    $(call lib_table,slow_1p08V_125C,slow,$(HANDOFF_CHECK_DIR)_lib_fails) > $(HANDOFF_CHECK_DIR)_lib_fails/check.txt; then \
	    echo "FAIL handoff-check-lib-fails: the check passed a slowed arc"; exit 1; fi
	grep '^FAIL slow_1p08V_125C adc_ch0\[0\] setup' $(HANDOFF_CHECK_DIR)_lib_fails/check.txt
	echo "PASS handoff-check-lib-fails"

# CONSTRAINTS AGAINST THE FLOW'S REPORT
# Each mode's written constraints on the final netlist and the flow's extraction, against the
# slack table of the flow's last report.
SDC_CHECK_INPUTS = $(HANDOFF_SDCS) $(HANDOFF_VERILOG) $(ROUTED_DIR)/$(TOP).odb scripts/handoff_check_sdc.tcl

# The report must be of the layout that the views were built from: the final stage's stamp names
# the routed database that it read, and the views' stamp names the final database.
same_layout = for pair in $(ROUTED_DIR)/$(TOP).odb:$(call stamp,$(FINAL_STAGE)) $(HANDOFF_FINAL)/$(TOP).odb:$(call handoff_stamp,final); do \
        grep -qx "$$(sha256sum < $${pair%%:*} | cut -d' ' -f1)  $${pair%%:*}" $${pair\#*:} \
            || { echo "FAIL inputs: $${pair%%:*} is not the one in $${pair\#*:}; the flow changed after the views were built"; exit 1; }; \
    done

# One session: $(call sdc_session,MODE,FOLDER,ENV)
sdc_session = env CHECK_MODE=$(1) CHECK_TOLERANCE=$(SDC_TOLERANCE) $(3) $(HANDOFF_ENV) \
    $(call pnr_run,scripts/handoff_check_sdc.tcl,$(2)/$(1).log) > /dev/null 2>&1

handoff-check-sdc: $(SDC_CHECK_INPUTS)
	rm -rf $(HANDOFF_CHECK_DIR)_sdc
	mkdir -p $(HANDOFF_CHECK_DIR)_sdc
	@$(same_layout)
	@for mode in $(HANDOFF_MODES); do \
	    $(call sdc_session,$$mode,$(HANDOFF_CHECK_DIR)_sdc) || true; \
	    grep -E '^(PASS|FAIL|SDC CHECK)' $(HANDOFF_CHECK_DIR)_sdc/$$mode.log \
	        || { echo "FAIL $$mode: no report in $(HANDOFF_CHECK_DIR)_sdc/$$mode.log"; tail -5 $(HANDOFF_CHECK_DIR)_sdc/$$mode.log; }; \
	done | tee $(HANDOFF_CHECK_DIR)_sdc/check.txt
	! grep -q '^FAIL' $(HANDOFF_CHECK_DIR)_sdc/check.txt
	test "$$(grep -c '^SDC CHECK PASSED' $(HANDOFF_CHECK_DIR)_sdc/check.txt)" = $(words $(HANDOFF_MODES))

# The func constraints lose the false path that takes the resets' hold checks away.
handoff-check-sdc-fails: $(SDC_CHECK_INPUTS)
	rm -rf $(HANDOFF_CHECK_DIR)_sdc_fails
	mkdir -p $(HANDOFF_CHECK_DIR)_sdc_fails
	@$(same_layout)
	sed '/^set_false_path -hold -from \$$async_resets$$/d' $(HANDOFF_DIR)/sdc/$(TOP).func.sdc > $(HANDOFF_CHECK_DIR)_sdc_fails/dropped.sdc
	if cmp -s $(HANDOFF_CHECK_DIR)_sdc_fails/dropped.sdc $(HANDOFF_DIR)/sdc/$(TOP).func.sdc; then \
	    echo "dropped.sdc: the edit changed nothing"; exit 1; fi
	if $(call sdc_session,func,$(HANDOFF_CHECK_DIR)_sdc_fails,CHECK_SDC=$(HANDOFF_CHECK_DIR)_sdc_fails/dropped.sdc); then \
	    echo "FAIL handoff-check-sdc-fails: the check passed a dropped exception"; exit 1; fi
	grep -E '^(PASS|FAIL)' $(HANDOFF_CHECK_DIR)_sdc_fails/func.log
	grep -q '^FAIL func [a-z]* hold: ' $(HANDOFF_CHECK_DIR)_sdc_fails/func.log
	echo "PASS handoff-check-sdc-fails"

handoff-checks: handoff-check-lef handoff-check-lef-fails handoff-check-lib handoff-check-lib-fails \
    handoff-check-sdc handoff-check-sdc-fails

.PHONY: handoff handoff-check-lef handoff-check-lef-fails handoff-check-lib handoff-check-lib-fails \
    handoff-check-sdc handoff-check-sdc-fails handoff-checks
