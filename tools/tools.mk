THREADS ?= 8

# TOOLS
SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -no_splash -exit
SIM = poppy
EQCHECK = eqcheck

# One layout stage: $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR) -log $(2) $(1)

# SYNTHESIS
# $(call synth_rules,NAME,RTL_FILES,OUT_DIR[,SDC_DIR]): the RTL files are copied into OUT_DIR/rtl
# and the synthesis script reads that folder and the functional constraints of SDC_DIR (default
# constraints), so that one script serves every release and grade.
define synth_rules
$(eval $(call content_stamp,$(1),$(2) $(if $(4),$(sort $(wildcard $(4)/*.sdc)),$(BASE_SDC_FILES)) tools/synth.tcl,$(SYNTH) --version; echo $(PDK_ROOT)))

$(3)/$(TOP).v: $(call stamp,$(1))
	@test -n "$(2)" || { echo "synthesis: no RTL for $(1)"; exit 1; }
	rm -rf $(3)
	mkdir -p $(3)/rtl
	cp -p $(2) $(3)/rtl/
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(3)/time.txt \
	    $(SYNTH) tools/synth.tcl $(3)/rtl $(3) $(or $(4),constraints)/func.sdc 2>&1 | tee $(3)/synth.log
	@if grep -n 'SDC-002' $(3)/synth.log; then echo "synthesis: a constraint was not applied"; exit 1; fi
	cat $(3)/time.txt $(3)/cells_by_unit.txt
endef

# The base layers (release 1.3) from BASE_RTL_FILES, and the present function (release 1.3.1)
# from rtl/, which the metal revision's patch is made from and which sign-off compares with.
# SYNTH_NETLIST is the netlist that the release's layout starts from.
SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
ECO_SYNTH_DIR ?= build/synth_r131
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v

$(eval $(call synth_rules,synth,$(BASE_RTL_FILES),$(SYNTH_DIR)))
$(eval $(call synth_rules,synth_r131,$(RTL_FILES),$(ECO_SYNTH_DIR)))

# The 150 MHz grade (release 1.4): release 1.3.1's RTL against the grade's constraints.
GRADE_SYNTH_DIR ?= build/synth_g150
GRADE_SDC_DIR ?= constraints/g150
$(eval $(call synth_rules,synth_g150,$(RTL_FILES),$(GRADE_SYNTH_DIR),$(GRADE_SDC_DIR)))

synth: $(SYNTH_NETLIST)
synth-r131: $(ECO_SYNTH_NETLIST)
synth-g150: $(GRADE_SYNTH_DIR)/$(TOP).v

# EQUIVALENCE
# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in
# the real build folder, with every input one level below it.
# EQUIV_NETLIST and EQUIV_DIR are the tool-free names that the rest of the build sets.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= build/eqcheck
EQUIV_RTL_FILES ?= $(BASE_RTL_FILES)
EQUIV_SYNTH_DIR ?= $(SYNTH_DIR)
EQCHECK_NETLIST = $(EQUIV_NETLIST)
EQCHECK_DIR = $(EQUIV_DIR)

$(eval $(call content_stamp,eqcheck_$(notdir $(EQUIV_DIR)),$(EQUIV_RTL_FILES) $(sort $(EQUIV_SYNTH_DIR)/$(TOP).v $(EQCHECK_NETLIST)) tools/eqcheck_job.tcl,$(EQCHECK) --version))

$(EQCHECK_DIR)/job.yaml: $(call stamp,eqcheck_$(notdir $(EQUIV_DIR)))
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/rtl
	cp -p $(EQUIV_RTL_FILES) $(EQCHECK_DIR)/rtl/
	$(SYNTH) tools/eqcheck_job.tcl $(EQCHECK_DIR)/rtl "$$(realpath $(EQCHECK_NETLIST))" \
	    "$$(realpath $(EQUIV_SYNTH_DIR))/stages" "$$(realpath $(EQCHECK_DIR))" > $(EQCHECK_DIR)/job.log 2>&1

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
# The clk_smp period of the bench's runs (the release's or grade's design file).
SMP_PERIOD_NS ?= 8

sim:
	@test -n "$(BENCH_FILES)" || { echo "sim: no testbench in tb/"; exit 1; }
	mkdir -p $(SIM_DIR)
	if [ -n "$(RUN)" ]; then echo "$(RUN)"; else grep -v '^ *$$' $(BENCH_RUNS); fi > $(SIM_DIR)/runs.txt
	@failed=0; \
	while IFS= read -r run; do \
	    log=$(SIM_DIR)/$$(echo "$$run" | tr -c 'a-zA-Z0-9\n' '_' | sed 's/^_*//').log; \
	    $(SIM) sim $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SEED) \
	        --threads $(THREADS) -nospecify $$run +period_ns=$(SMP_PERIOD_NS) > $$log 2>&1 || true; \
	    if grep -q 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "PASS $$run"; \
	    else echo "FAIL $$run ($$log)"; failed=1; fi; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$failed

.PHONY: synth synth-r131 synth-g150 eqcheck-job eqcheck equivalence sim

# The four tools must be on the machine.
tools-check:
	@for tool in $(SYNTH) $(firstword $(PNR)) $(SIM) $(EQCHECK); do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

.PHONY: tools-check

# NETLIST SIMULATION
# The bench's BIST and TAP runs on a netlist, with the kit's cell models, the SRAM models of
# tb/models and the kit's core models that they instantiate. No SDF is read and specify blocks
# are off, so the netlist runs without back-annotated delays (zero delay) and the runs check
# function only. NETSIM_RUNS holds the runs' plusargs, separated by ';'. A run that has not ended
# after NETSIM_TIMEOUT seconds fails with exit code 124.
NETSIM_NETLIST ?= $(FINAL_DIR)/$(TOP).v
NETSIM_DIR ?= build/netsim
NETSIM_RUNS ?= $(shell grep -E '^\+test=(bist|bist_faults|tap|lost)( |$$)' $(BENCH_RUNS) | sed 's/$$/ $(RELEASE_BENCH_ARGS)/' | paste -sd ';')
NETSIM_THREADS ?= 4
NETSIM_TIMEOUT ?= 1800

# Ports that only the netlist has would be left open by the bench, so the run stops on them.
port_names = awk '/^ *(input|output|inout)[ \t]/ { name = $$NF; sub(/[,;]$$/, "", name); print name }' $(1) | sort

netlist-sim:
	@test -n "$(NETSIM_RUNS)" || { echo "netlist-sim: no run in NETSIM_RUNS"; exit 1; }
	rm -rf $(NETSIM_DIR)
	mkdir -p $(NETSIM_DIR)/input
	cp -p $(NETSIM_NETLIST) $(NETSIM_DIR)/input/$(TOP).v
	@extra=$$(comm -13 <($(call port_names,$(RTL_DIR)/$(TOP).v)) <($(call port_names,$(NETSIM_DIR)/input/$(TOP).v)) | tr '\n' ' '); \
	test -z "$$extra" || { echo "FAIL netlist-sim: ports that the bench does not drive: $$extra"; exit 1; }
	echo '$(NETSIM_RUNS)' | tr ';' '\n' | sed 's/^ *//; s/ *$$//' | grep -v '^$$' > $(NETSIM_DIR)/runs.txt
	@digest=$$(sha256sum < $(NETSIM_DIR)/input/$(TOP).v | cut -d' ' -f1); \
	while IFS= read -r run; do \
	    name=$$(echo "$$run" | tr -c 'a-zA-Z0-9\n' '_' | sed 's/^_*//'); \
	    log=$(NETSIM_DIR)/$$name.log; \
	    { echo "# Generated by make netlist-sim (tools/tools.mk)"; \
	      echo "netlist: $(NETSIM_NETLIST) sha256 $$digest"; \
	      echo "plusargs: $$run +period_ns=$(SMP_PERIOD_NS) (seed $(SEED))"; \
	      echo "delays: none. The netlist runs without back-annotated delays (zero delay), specify blocks off."; \
	      echo "models: $(notdir $(KIT_MODELS))"; \
	      echo "bench: $(BENCH_TOP) ($(BENCH_FILES))"; \
	      echo "simulator: $$($(SIM) --version)"; \
	      echo; } > $$log; \
	    status=0; \
	    /usr/bin/time -f '%e s wall, %M kB peak' -o $(NETSIM_DIR)/$$name.time \
	        timeout $(NETSIM_TIMEOUT) $(SIM) sim $(KIT_MODELS) $(NETSIM_DIR)/input/$(TOP).v $(BENCH_FILES) \
	        --top $(BENCH_TOP) --seed $(SEED) --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) \
	        -nospecify $$run +period_ns=$(SMP_PERIOD_NS) >> $$log 2>&1 || status=$$?; \
	    wall=$$(tail -1 $(NETSIM_DIR)/$$name.time); \
	    rm $(NETSIM_DIR)/$$name.time; \
	    if [ $$status = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; \
	    else verdict=FAIL; fi; \
	    echo "netlist-sim: $$verdict, exit code $$status, $$wall" >> $$log; \
	    echo "$$verdict $$run ($$wall, $$log)"; \
	done < $(NETSIM_DIR)/runs.txt | tee $(NETSIM_DIR)/summary.txt
	rm -r $(NETSIM_DIR)/input
	@test "$$(grep -c '^PASS ' $(NETSIM_DIR)/summary.txt)" = "$$(wc -l < $(NETSIM_DIR)/runs.txt)"

# One read data bit of the window SRAM u_ch1.u_win0 is tied high by a tie cell in a copy of the
# netlist. The BIST run must fail and name that memory's flag.
NETSIM_FAILS_DIR ?= build/netsim_fails

netlist-sim-fails:
	rm -rf $(NETSIM_FAILS_DIR)
	mkdir -p $(NETSIM_FAILS_DIR)
	awk '$$1 ~ /^RM_IHPSG13_/ { inside = ($$2 == "\\u_ch1.u_win0.u_mem"); if (inside) print " wire netsim_open;" } \
	    inside && $$1 ~ /^\.A_DOUT/ { dout = 1 } \
	    inside && dout && /}\),?$$/ { tied = $$1; sub(/^\.A_DOUT\(\{/, "", tied); $$0 = "    netsim_open }),"; inside = 0 } \
	    /^endmodule/ && tied != "" { print " sg13g2_tiehi netsim_tie (.L_HI(" tied " ));"; tied = "" } \
	    { print }' $(NETSIM_NETLIST) > $(NETSIM_FAILS_DIR)/tied.v
	grep -n 'netsim_' $(NETSIM_FAILS_DIR)/tied.v
	test "$$(grep -c 'netsim_' $(NETSIM_FAILS_DIR)/tied.v)" = 3 || { echo "tied.v: the edit did not apply"; exit 1; }
	if $(MAKE) --no-print-directory netlist-sim NETSIM_NETLIST=$(NETSIM_FAILS_DIR)/tied.v NETSIM_DIR=$(NETSIM_FAILS_DIR)/sim \
	    NETSIM_RUNS='+test=bist' > $(NETSIM_FAILS_DIR)/check.log 2>&1; then \
	    echo "FAIL netlist-sim-fails: the tied read data bit passed"; exit 1; fi
	grep -h '^FAIL\|^BENCH' $(NETSIM_FAILS_DIR)/check.log $(NETSIM_FAILS_DIR)/sim/*.log
	grep -q 'BIST fail flags 0001, expected 0000' $(NETSIM_FAILS_DIR)/sim/test_bist.log \
	    || { echo "FAIL netlist-sim-fails: no fail flag for u_ch1.u_win0"; exit 1; }
	echo "PASS netlist-sim-fails"

.PHONY: netlist-sim netlist-sim-fails
