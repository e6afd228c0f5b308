# GATE-LEVEL CHECKS
# Each run copies its inputs first, because the flow may replace them while it runs. Another
# run is checked with GATE_NETLIST, GATE_CHAINS and a GATES_DIR of its own. The chains are
# stitched at placement, which a metal revision keeps.
GATE_FLOW_DIR ?= $(or $(FLOW_DIR),build/flow)
GATE_NETLIST ?= $(FINAL_DIR)/$(TOP).v
GATE_CHAINS ?= $(GATE_FLOW_DIR)/place/scan_chains.txt
GATE_PATCH ?= $(if $(filter 1.3.1,$(RELEASE)),$(ECO_PATCH))
GATES_DIR ?= build/gates
GATE_TIME = /usr/bin/time -f '%e s wall, %M kB peak' -o
SCAN_DIR = $(GATES_DIR)/scan_shift
SCAN_RUN = +chains=$(SCAN_DIR)/chains.txt +vcd=$(SCAN_DIR)/lockups.vcd
RESET_DIR = $(GATES_DIR)/reset_x
RESET_RUN = +vcd=$(RESET_DIR)/state.vcd $(RELEASE_BENCH_ARGS)

# The simulation goes through the tool layer's sim target, with the netlist in place of the RTL.
# Its exit code is left to the judging step, which reads the bench's own lines.
gate_sim = $(MAKE) --no-print-directory sim RTL_FILES=$(1) BENCH_FILES=$(2) BENCH_TOP=$(3) \
    SIM_DIR=$(4) RUN='$(5)' > $(4).log 2>&1 || true

# SCAN SHIFT
$(SCAN_DIR)/pass: $(GATE_NETLIST) $(GATE_CHAINS) $(GATE_PATCH) scripts/scan_shift.py tb/scan_shift_tb.sv
	rm -rf $(@D)
	mkdir -p $(@D)/input
	cp -p $(GATE_NETLIST) $(@D)/input/$(TOP).v
	cp -p $(GATE_CHAINS) $(@D)/input/scan_chains.txt
	$(if $(GATE_PATCH),cp -p $(GATE_PATCH) $(@D)/input/patch.tsv)
	python3 scripts/scan_shift.py trace --netlist $(@D)/input/$(TOP).v --chains $(@D)/input/scan_chains.txt \
	    --origin $(GATE_NETLIST) $(GATE_CHAINS) --models $(KIT_MODELS) --out $(@D) \
	    $(if $(GATE_PATCH),--patch $(@D)/input/patch.tsv)
	$(GATE_TIME) $(@D)/time.txt $(call gate_sim,$(@D)/input/$(TOP).v,tb/scan_shift_tb.sv,scan_shift_tb,$(@D)/sim,$(SCAN_RUN))
	python3 scripts/scan_shift.py judge --out $(@D) --log-dir $(@D)/sim --vcd $(@D)/lockups.vcd \
	    --time $(@D)/time.txt | tee $(@D)/report.txt
	touch $@

scan-shift: $(SCAN_DIR)/pass

# One flop in the middle of chain 3 gets a constant scan input; the check must name chain 3.
$(GATES_DIR)/fails/scan_shift.pass: $(GATE_NETLIST) $(GATE_CHAINS) scripts/scan_shift.py tb/scan_shift_tb.sv
	rm -rf $(GATES_DIR)/fails/scan
	mkdir -p $(GATES_DIR)/fails/scan
	python3 scripts/scan_shift.py break --netlist $(GATE_NETLIST) --chains $(GATE_CHAINS) --chain 3 \
	    --out $(GATES_DIR)/fails/scan/broken.v
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift GATES_DIR=$(GATES_DIR)/fails/scan \
	    GATE_NETLIST=$(GATES_DIR)/fails/scan/broken.v > $(GATES_DIR)/fails/scan/check.log 2>&1; then \
	    echo "FAIL scan-shift-fails: the broken chain passed"; exit 1; fi
	grep '^FAIL chain3 shift' $(GATES_DIR)/fails/scan/check.log \
	    || { echo "FAIL scan-shift-fails: no FAIL line for chain3 ($(GATES_DIR)/fails/scan/check.log)"; exit 1; }
	echo "PASS scan-shift-fails"
	touch $@

# A spare flop's scan enable is tied high, the patch's first flop where there is a patch. The trace
# must name it, and a FAIL line of the trace fails the check before any simulation.
$(GATES_DIR)/fails/scan_spare.pass: $(GATE_NETLIST) $(GATE_CHAINS) $(GATE_PATCH) scripts/scan_shift.py
	rm -rf $(GATES_DIR)/fails/spare
	mkdir -p $(GATES_DIR)/fails/spare
	$(if $(GATE_PATCH),awk -F '\t' '$$1 == "spare" && $$2 ~ /_sdfrbpq_/ { print $$2; exit }' $(GATE_PATCH),echo spare_c000_sdfrbpq_0) \
	    > $(GATES_DIR)/fails/spare/flop.txt
	[ -s $(GATES_DIR)/fails/spare/flop.txt ] || { echo "FAIL scan-shift-fails: no spare flop in $(GATE_PATCH)"; exit 1; }
	sed "/ $$(cat $(GATES_DIR)/fails/spare/flop.txt) (/,/;/ s/\.SCE([^)]*)/.SCE(1'b1)/" $(GATE_NETLIST) \
	    > $(GATES_DIR)/fails/spare/loose.v
	cmp -s $(GATES_DIR)/fails/spare/loose.v $(GATE_NETLIST) && { echo "FAIL scan-shift-fails: the SCE edit changed nothing"; exit 1; } || true
	python3 scripts/scan_shift.py trace --netlist $(GATES_DIR)/fails/spare/loose.v --chains $(GATE_CHAINS) \
	    --models $(KIT_MODELS) --out $(GATES_DIR)/fails/spare $(if $(GATE_PATCH),--patch $(GATE_PATCH))
	grep '^FAIL off_chain ' $(GATES_DIR)/fails/spare/trace.txt | grep -F "$$(cat $(GATES_DIR)/fails/spare/flop.txt) (SCD on" \
	    || { echo "FAIL scan-shift-fails: no off_chain failure for $$(cat $(GATES_DIR)/fails/spare/flop.txt)"; exit 1; }
	[ "$$(grep -c '^FAIL' $(GATES_DIR)/fails/spare/trace.txt)" = 1 ] \
	    || { grep '^FAIL' $(GATES_DIR)/fails/spare/trace.txt; echo "FAIL scan-shift-fails: the SCE edit failed other items"; exit 1; }
	echo "PASS scan-shift-fails: spare flop's scan enable"
	touch $@

scan-shift-fails: $(GATES_DIR)/fails/scan_shift.pass $(GATES_DIR)/fails/scan_spare.pass

# RESET FROM X
$(RESET_DIR)/pass: $(GATE_NETLIST) scripts/reset_xcheck.py scripts/scan_shift.py tb/reset_xcheck_tb.sv
	rm -rf $(@D)
	mkdir -p $(@D)/input
	cp -p $(GATE_NETLIST) $(@D)/input/$(TOP).v
	$(GATE_TIME) $(@D)/time.txt $(call gate_sim,$(@D)/input/$(TOP).v,tb/reset_xcheck_tb.sv,reset_xcheck_tb,$(@D)/sim,$(RESET_RUN))
	python3 scripts/reset_xcheck.py judge --netlist $(@D)/input/$(TOP).v --origin $(GATE_NETLIST) \
	    --models $(KIT_MODELS) --log-dir $(@D)/sim --vcd $(@D)/state.vcd --time $(@D)/time.txt | tee $(@D)/report.txt
	touch $@

reset-x: $(RESET_DIR)/pass

# The register behind ret_valid keeps its start value; the check must name ret_valid.
$(GATES_DIR)/fails/reset_x.pass: $(GATE_NETLIST) scripts/reset_xcheck.py scripts/scan_shift.py tb/reset_xcheck_tb.sv
	rm -rf $(GATES_DIR)/fails/reset
	mkdir -p $(GATES_DIR)/fails/reset
	python3 scripts/reset_xcheck.py mutate --netlist $(GATE_NETLIST) --models $(KIT_MODELS) --output ret_valid \
	    --out $(GATES_DIR)/fails/reset/uncleared.v
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory reset-x GATES_DIR=$(GATES_DIR)/fails/reset \
	    GATE_NETLIST=$(GATES_DIR)/fails/reset/uncleared.v > $(GATES_DIR)/fails/reset/check.log 2>&1; then \
	    echo "FAIL reset-x-fails: the uncleared register passed"; exit 1; fi
	grep '^FAIL ret_valid ' $(GATES_DIR)/fails/reset/check.log \
	    || { echo "FAIL reset-x-fails: no FAIL line for ret_valid ($(GATES_DIR)/fails/reset/check.log)"; exit 1; }
	echo "PASS reset-x-fails"
	touch $@

reset-x-fails: $(GATES_DIR)/fails/reset_x.pass

.PHONY: scan-shift scan-shift-fails reset-x reset-x-fails
