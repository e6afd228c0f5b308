# POWER LOADS
# Each load runs sign-off's power and ir checks under build/power/LOAD. The runs take the final
# views from POWER_INPUT and the synthesized netlist from POWER_SYNTH through [vars] (-D), so that
# a stable copy of the views can be judged while the flow rewrites build/flow. The default reads
# the release's own views. The BIST and idle configurations name release 1.3.1's design file, so
# release 1.3 sets its own, which make writes.
POWER_DIR ?= build/power
POWER_INPUT ?= $(FINAL_DIR)
POWER_SYNTH ?= $(RELEASE_SYNTH_DIR)
POWER_DESIGN = $(filter-out design.json,$(RELEASE_DESIGN))
POWER_VARS = -D final_dir=$(POWER_INPUT) -D synth_dir=$(POWER_SYNTH) $(if $(POWER_DESIGN),-D design_file=$(POWER_DESIGN))
POWER_LOADS = workload bist idle
# A power run peaked at 2 GB of memory on route-8.
POWER_FREE_GB ?= 8
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/, \
        RM_IHPSG13_1P_512x32_c2_bm_bist.lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef RM_IHPSG13_2P_512x32_c2_bm_bist.lef)
EM_CHECK = python3 scripts/em_check.py --lef $(TECH_LEF) $(addprefix --cell-lef ,$(CELL_LEFS)) \
    --def $(POWER_INPUT)/$(TOP).def --scale $(EM_SCALE) --share $(EM_SHARE)

# Bounds of the specification
EM_SCALE = 1.25
EM_SHARE = 0.5
IDLE_POWER_PCT = 15

# The power check simulates the whole workload on the final netlist, so the runs go one at a
# time, and each waits for memory that the layout flow may be using. A run whose checks fail
# still leaves its report, and the checks below fail on what it lacks.
$(POWER_DIR)/workload.done: $(SIGNOFF_CONFIG)
$(POWER_DIR)/bist.done: signoff/$(CONFIG_STEM).bist.toml | $(POWER_DIR)/workload.done
$(POWER_DIR)/idle.done: signoff/$(CONFIG_STEM).idle.toml | $(POWER_DIR)/bist.done

$(addprefix $(POWER_DIR)/,$(addsuffix .done,$(POWER_LOADS))): signoff/$(TOP).common.toml \
        $(POWER_INPUT)/$(TOP).def $(POWER_SYNTH)/$(TOP).v $(POWER_DESIGN)
	@awk -v need=$(POWER_FREE_GB) '/^MemAvailable:/ { exit ($$2 < need * 1048576) }' /proc/meminfo \
	    || { echo "power: less than $(POWER_FREE_GB) GB of memory is available; $(@F:.done=) not started"; exit 1; }
	@mkdir -p $(POWER_DIR)
	rm -f $@
	signoff run $(filter %.toml,$(filter-out %.common.toml,$^)) --only power,ir -j $(THREADS) $(POWER_VARS) \
	    --out $(POWER_DIR)/$(@F:.done=) > $(POWER_DIR)/$(@F:.done=).log 2>&1 || true
	tail -1 $(POWER_DIR)/$(@F:.done=).log
	test -s $(POWER_DIR)/$(@F:.done=)/report.json
	touch $@

power-loads: $(addprefix $(POWER_DIR)/,$(addsuffix .done,$(POWER_LOADS)))

# BIST WINDOWS
# The BIST session's power over each of its twelve March element windows (six elements, two data
# backgrounds), from the bench's bist_eK figures. The BIST load takes the worst window.
BIST_WINDOWS = 1 2 3 4 5 6 7 8 9 10 11 12
WINDOW_THREADS ?= 2

$(POWER_DIR)/config/$(TOP).bist_e%.toml: signoff/$(CONFIG_STEM).bist.toml
	@mkdir -p $(@D)
	sed -e 's|^name = .*|name = "$(TOP)-bist-e$*"|' \
	    -e 's|^from_ns = .*|from_ns = "bist_e$*_start_ns"|' -e 's|^to_ns = .*|to_ns = "bist_e$*_end_ns"|' $< > $@

$(POWER_DIR)/bist_e%.done: $(POWER_DIR)/config/$(TOP).bist_e%.toml signoff/$(TOP).common.toml \
        $(POWER_INPUT)/$(TOP).def $(POWER_SYNTH)/$(TOP).v $(POWER_DESIGN)
	rm -f $@
	signoff run $< --only power -j $(WINDOW_THREADS) $(POWER_VARS) --out $(POWER_DIR)/bist_e$* > $(POWER_DIR)/bist_e$*.log 2>&1 || true
	test -s $(POWER_DIR)/bist_e$*/report.json
	touch $@

bist-windows: $(addprefix $(POWER_DIR)/bist_e,$(addsuffix .done,$(BIST_WINDOWS)))
	@for k in $(BIST_WINDOWS); do \
	    python3 -c 'import json, sys; f = json.load(open(sys.argv[1]))["figures"]; \
	        print("element %2s  %8.3f mW  standard cells %8.3f mW" % (sys.argv[2], f["power_mw"], f["power_mw"] - f["macro_power_mw"]))' \
	        $(POWER_DIR)/bist_e$$k/report.json $$k; \
	done | tee $(POWER_DIR)/bist_windows.txt
	@sort -k3 -n -r $(POWER_DIR)/bist_windows.txt | head -1 | sed 's/^/worst: /'

.PHONY: bist-windows

# LOAD CHECK
# The sign-off configuration must take the load that draws more, and the other load's drop
# must meet the same limit as sign-off's. SIGNOFF_LOAD names the load of the main configuration.
SIGNOFF_LOAD ?= workload
OTHER_LOAD = $(filter-out $(SIGNOFF_LOAD),workload bist)

load-check: $(POWER_DIR)/workload.done $(POWER_DIR)/bist.done scripts/load_check.py
	python3 scripts/load_check.py signoff/$(CONFIG_STEM).limits.toml $(POWER_DIR)/$(SIGNOFF_LOAD) $(POWER_DIR)/$(OTHER_LOAD)

# The other load's drop is raised above the limit.
load-check-fails: $(POWER_DIR)/workload.done $(POWER_DIR)/bist.done scripts/load_check.py
	rm -rf $(POWER_DIR)/load_fails
	mkdir -p $(POWER_DIR)/load_fails/$(SIGNOFF_LOAD) $(POWER_DIR)/load_fails/$(OTHER_LOAD)
	cp $(POWER_DIR)/$(SIGNOFF_LOAD)/report.json $(POWER_DIR)/load_fails/$(SIGNOFF_LOAD)/
	cp $(POWER_DIR)/$(OTHER_LOAD)/report.json $(POWER_DIR)/load_fails/$(OTHER_LOAD)/
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["figures"]["ir_drop_pct"] = 1.7; \
	    json.dump(r, open(sys.argv[1], "w"))' $(POWER_DIR)/load_fails/$(OTHER_LOAD)/report.json
	! python3 scripts/load_check.py signoff/$(CONFIG_STEM).limits.toml $(POWER_DIR)/load_fails/$(SIGNOFF_LOAD) \
	    $(POWER_DIR)/load_fails/$(OTHER_LOAD) > $(POWER_DIR)/load_fails/out.txt
	cat $(POWER_DIR)/load_fails/out.txt
	grep -q '^FAIL ir/$(OTHER_LOAD) 1.700 %' $(POWER_DIR)/load_fails/out.txt

# ELECTROMIGRATION
# Supply wires and vias of both loads, from the currents that sign-off's ir check writes.
em-check: $(POWER_DIR)/workload.done $(POWER_DIR)/bist.done scripts/em_check.py
	$(EM_CHECK) workload=$(POWER_DIR)/workload bist=$(POWER_DIR)/bist

# Two bad copies of the workload's currents, each of which must fail: in em_fails/via the Via1
# array of VSS with the most current carries 1 A more on one of its resistors, far above its cuts'
# limit, and in em_fails/metal1 the Metal1 rail segment of VDD with the most current a hundred
# times its current. A third copy with a technology LEF whose Via2 value differs from the process
# specification's must fail on the limits.
em-check-fails: $(POWER_DIR)/workload.done scripts/em_check.py
	rm -rf $(POWER_DIR)/em_fails
	for bad in via metal1 lef; do mkdir -p $(POWER_DIR)/em_fails/$$bad/ir; \
	    cp $(POWER_DIR)/workload/ir/VDD.current.csv $(POWER_DIR)/workload/ir/VSS.current.csv $(POWER_DIR)/em_fails/$$bad/ir/; done
	python3 -c 'import csv, sys; rows = list(csv.reader(open(sys.argv[1]))); \
	    row = max((r for r in rows[1:] if {r[0], r[3]} == {"Metal1", "Metal2"}), key=lambda r: abs(float(r[6]))); \
	    row[6] = str(float(row[6]) + 1.0); csv.writer(open(sys.argv[1], "w")).writerows(rows)' \
	    $(POWER_DIR)/em_fails/via/ir/VSS.current.csv
	python3 -c 'import csv, sys; rows = list(csv.reader(open(sys.argv[1]))); \
	    row = max((r for r in rows[1:] if r[0] == r[3] == "Metal1" and r[2] == r[5]), key=lambda r: abs(float(r[6]))); \
	    row[6] = str(100 * float(row[6])); csv.writer(open(sys.argv[1], "w")).writerows(rows)' \
	    $(POWER_DIR)/em_fails/metal1/ir/VDD.current.csv
	awk '/^LAYER Via2/ { in_via2 = 1 } in_via2 && /DCCURRENTDENSITY/ { sub(/AVERAGE 0.4/, "AVERAGE 0.04"); in_via2 = 0 } { print }' \
	    $(TECH_LEF) > $(POWER_DIR)/em_fails/lef/tech.lef
	! $(EM_CHECK) workload=$(POWER_DIR)/em_fails/via > $(POWER_DIR)/em_fails/via/out.txt
	! $(EM_CHECK) workload=$(POWER_DIR)/em_fails/metal1 > $(POWER_DIR)/em_fails/metal1/out.txt
	! $(subst --lef $(TECH_LEF),--lef $(POWER_DIR)/em_fails/lef/tech.lef,$(EM_CHECK)) workload=$(POWER_DIR)/em_fails/lef \
	    > $(POWER_DIR)/em_fails/lef/out.txt
	grep -h '^FAIL' $(POWER_DIR)/em_fails/*/out.txt
	grep -q '^FAIL em/workload/Via1 .* mA a cut .*limit 0.2 mA a cut' $(POWER_DIR)/em_fails/via/out.txt
	! grep -q '^FAIL em/workload/Metal1 ' $(POWER_DIR)/em_fails/via/out.txt
	grep -q '^FAIL em/workload/Metal1 ' $(POWER_DIR)/em_fails/metal1/out.txt
	! grep -q '^FAIL em/workload/Via' $(POWER_DIR)/em_fails/metal1/out.txt
	grep -q '^FAIL em/limits/Via2 ' $(POWER_DIR)/em_fails/lef/out.txt

# IDLE POWER
idle-power: $(POWER_DIR)/workload.done $(POWER_DIR)/idle.done scripts/power_ratio.py
	python3 scripts/power_ratio.py $(POWER_DIR)/workload $(POWER_DIR)/idle $(IDLE_POWER_PCT)

# The idle run's total is raised to the full load's, so that its cell power alone is too high.
idle-power-fails: $(POWER_DIR)/workload.done $(POWER_DIR)/idle.done scripts/power_ratio.py
	rm -rf $(POWER_DIR)/idle_fails
	mkdir -p $(POWER_DIR)/idle_fails/idle
	cp $(POWER_DIR)/idle/report.json $(POWER_DIR)/idle_fails/idle/
	python3 -c 'import json, sys; idle = json.load(open(sys.argv[1])); full = json.load(open(sys.argv[2])); \
	    idle["figures"]["power_mw"] = full["figures"]["power_mw"]; json.dump(idle, open(sys.argv[1], "w"))' \
	    $(POWER_DIR)/idle_fails/idle/report.json $(POWER_DIR)/workload/report.json
	! python3 scripts/power_ratio.py $(POWER_DIR)/workload $(POWER_DIR)/idle_fails/idle $(IDLE_POWER_PCT) \
	    > $(POWER_DIR)/idle_fails/out.txt
	cat $(POWER_DIR)/idle_fails/out.txt
	grep -q '^FAIL idle_ratio ' $(POWER_DIR)/idle_fails/out.txt

.PHONY: power-loads load-check load-check-fails em-check em-check-fails idle-power idle-power-fails
