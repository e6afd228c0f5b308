THREADS ?= 8

# TOOLS
SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -no_splash -exit
SIM = poppy
EQCHECK = eqcheck

# One layout stage: $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR) -log $(2) $(1)

# SYNTHESIS
SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

$(eval $(call content_stamp,synth,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(SYNTH) --version; echo $(PDK_ROOT)))

$(SYNTH_NETLIST): $(call stamp,synth)
	@test -n "$(RTL_FILES)" || { echo "synthesis: no RTL in $(RTL_DIR)"; exit 1; }
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(SYNTH_DIR)/time.txt \
	    $(SYNTH) tools/synth.tcl $(RTL_DIR) $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@if grep -n 'SDC-002' $(SYNTH_DIR)/synth.log; then echo "synthesis: a constraint was not applied"; exit 1; fi
	cat $(SYNTH_DIR)/time.txt $(SYNTH_DIR)/cells_by_unit.txt

synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in
# the real build folder, with every input one level below it.
# EQUIV_NETLIST and EQUIV_DIR are the tool-free names that the rest of the build sets.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= build/eqcheck
EQCHECK_NETLIST = $(EQUIV_NETLIST)
EQCHECK_DIR = $(EQUIV_DIR)

$(eval $(call content_stamp,eqcheck,$(RTL_FILES) $(sort $(SYNTH_NETLIST) $(EQCHECK_NETLIST)) tools/eqcheck_job.tcl,$(EQCHECK) --version))

$(EQCHECK_DIR)/job.yaml: $(call stamp,eqcheck)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)
	$(SYNTH) tools/eqcheck_job.tcl $(RTL_DIR) "$$(realpath $(EQCHECK_NETLIST))" \
	    "$$(realpath $(SYNTH_DIR))/stages" "$$(realpath $(EQCHECK_DIR))" > $(EQCHECK_DIR)/job.log 2>&1

$(EQCHECK_DIR)/pass: $(EQCHECK_DIR)/job.yaml
	cd "$$(realpath build)" && $(EQCHECK) --config "$$(realpath $(CURDIR)/$(EQCHECK_DIR))/job.yaml" \
	    > "$$(realpath $(CURDIR)/$(EQCHECK_DIR))/run.log" 2>&1 \
	    || { tail -5 "$(CURDIR)/$(EQCHECK_DIR)/run.log"; exit 1; }
	tail -1 $(EQCHECK_DIR)/run.log
	touch $@

eqcheck-job: $(EQCHECK_DIR)/job.yaml

eqcheck: $(EQCHECK_DIR)/pass

equivalence: eqcheck

# SIMULATION
# Every run of the bench's list, on the RTL with the SRAM models of tb/models (the kit's core
# models with pins that a fault plusarg can hold stuck) and the clock gate. Zero-delay
# simulation trips the SRAM models' timing checks, so specify blocks are off.
# make sim RUN='+test=apb' SEED=N runs one set of plusargs with another seed.
KIT_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
    sg13g2_stdcell/verilog/sg13g2_udp.v \
    sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
    $(sort $(wildcard tb/models/*.sv))
GATE_BENCHES = tb/scan_shift_tb.sv tb/reset_xcheck_tb.sv
BENCH_FILES ?= $(sort $(wildcard tb/*_pkg.sv)) $(filter-out %_pkg.sv $(GATE_BENCHES),$(sort $(wildcard tb/*.sv)))
BENCH_TOP ?= $(TOP)_tb
BENCH_RUNS ?= tb/runs.txt
SEED ?= 1
SIM_DIR ?= build/sim

sim:
	@test -n "$(BENCH_FILES)" || { echo "sim: no testbench in tb/"; exit 1; }
	mkdir -p $(SIM_DIR)
	if [ -n "$(RUN)" ]; then echo "$(RUN)"; else grep -v '^ *$$' $(BENCH_RUNS); fi > $(SIM_DIR)/runs.txt
	@failed=0; \
	while IFS= read -r run; do \
	    log=$(SIM_DIR)/$$(echo "$$run" | tr -c 'a-zA-Z0-9\n' '_' | sed 's/^_*//').log; \
	    $(SIM) sim $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SEED) \
	        --threads $(THREADS) -nospecify $$run +period_ns=8 > $$log 2>&1 || true; \
	    if grep -q 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "PASS $$run"; \
	    else echo "FAIL $$run ($$log)"; failed=1; fi; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$failed

.PHONY: synth eqcheck-job eqcheck equivalence sim

# The four tools must be on the machine.
tools-check:
	@for tool in $(SYNTH) $(firstword $(PNR)) $(SIM) $(EQCHECK); do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

.PHONY: tools-check
