# SRAM REGISTERS
# Every flop that captures an SRAM data output must be within 150 um of the pin. The flops that drive
# the address, data-in and enable pins are reported with their distances but not judged.
FLOW_DIR ?= build/flow
TOP ?= naranjilla_cor
SRAM_REGS_DEF ?= $(FLOW_DIR)/final/$(TOP).def
SRAM_REGS_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_, \
        1P_512x32_c2_bm_bist.lef 1P_256x32_c2_bm_bist.lef 2P_512x32_c2_bm_bist.lef)
SRAM_REGS_FAILS = $(FLOW_DIR)/sram_regs_fails
SRAM_REGS = python3 scripts/sram_regs.py $(addprefix --lef ,$(SRAM_REGS_LEF))

# The DEF is not a prerequisite, so that a missing layout fails the check instead of starting the flow.
sram-regs-check: scripts/sram_regs.py
	mkdir -p $(FLOW_DIR)/final
	$(SRAM_REGS) --def $(SRAM_REGS_DEF) --tsv $(FLOW_DIR)/final/sram_regs.tsv > $(FLOW_DIR)/final/sram_regs.rpt \
	    || { cat $(FLOW_DIR)/final/sram_regs.rpt; exit 1; }
	cat $(FLOW_DIR)/final/sram_regs.rpt

# The worst capture flop of the first macro that passes is moved 500 um along x, towards the middle
# of the die. The layout itself may fail on other macros, so those items must fail unchanged and the
# moved macro's item must be the only new failure.
sram-regs-fails: scripts/sram_regs.py
	rm -rf $(SRAM_REGS_FAILS)
	mkdir -p $(SRAM_REGS_FAILS)
	$(SRAM_REGS) --def $(SRAM_REGS_DEF) --tsv $(SRAM_REGS_FAILS)/layout.tsv > $(SRAM_REGS_FAILS)/layout.txt || true
	grep -q '^sram_regs: ' $(SRAM_REGS_FAILS)/layout.txt && [ -s $(SRAM_REGS_FAILS)/layout.tsv ] \
	    || { cat $(SRAM_REGS_FAILS)/layout.txt; echo "sram-regs-fails: the check did not run on $(SRAM_REGS_DEF)"; exit 1; }
	awk '$$1 == "PASS" && $$2 ~ /^sram_regs\/data_out\// { sub(/^sram_regs\/data_out\//, "", $$2); print $$2; exit }' \
	    $(SRAM_REGS_FAILS)/layout.txt > $(SRAM_REGS_FAILS)/macro.txt
	[ -s $(SRAM_REGS_FAILS)/macro.txt ] || { echo "sram-regs-fails: no data_out item passes, so none can be made to fail"; exit 1; }
	MACRO=$$(cat $(SRAM_REGS_FAILS)/macro.txt) awk -F '\t' '$$1 == ENVIRON["MACRO"] && $$2 == "data_out" \
	    && $$5 ~ /^[0-9.]+$$/ && $$5 + 0 > worst { worst = $$5 + 0; flop = $$4 } END { if (flop != "") print flop }' \
	    $(SRAM_REGS_FAILS)/layout.tsv > $(SRAM_REGS_FAILS)/flop.txt
	[ -s $(SRAM_REGS_FAILS)/flop.txt ] || { echo "sram-regs-fails: no capture flop in $(SRAM_REGS_FAILS)/layout.tsv"; exit 1; }
	FLOP=$$(cat $(SRAM_REGS_FAILS)/flop.txt) awk '$$1 == "UNITS" && $$2 == "DISTANCE" { units = $$4 } \
	    $$1 == "DIEAREA" { middle = ($$3 + $$7) / 2 } \
	    /^COMPONENTS / { section = 1 } /^END COMPONENTS/ { section = 0 } \
	    section && $$1 == "-" && $$2 == ENVIRON["FLOP"] { \
	        for (i = 4; i < NF; i++) if ($$i ~ /^(PLACED|FIXED)$$/ && $$(i + 1) == "(") { \
	            $$(i + 2) += ($$(i + 2) < middle ? 500 : -500) * units; moved++; break } } \
	    { print } END { print moved + 0 > "$(SRAM_REGS_FAILS)/moved.txt" }' $(SRAM_REGS_DEF) > $(SRAM_REGS_FAILS)/$(TOP).def
	cmp -s $(SRAM_REGS_FAILS)/$(TOP).def $(SRAM_REGS_DEF) && { echo "sram-regs-fails: the edit changed nothing"; exit 1; } || true
	[ "$$(cat $(SRAM_REGS_FAILS)/moved.txt)" = 1 ] || { echo "sram-regs-fails: the edit did not move exactly one flop"; exit 1; }
	if $(SRAM_REGS) --def $(SRAM_REGS_FAILS)/$(TOP).def > $(SRAM_REGS_FAILS)/out.txt; then \
	    cat $(SRAM_REGS_FAILS)/out.txt; echo "sram-regs-fails: the check passed a bad layout"; exit 1; fi
	cat $(SRAM_REGS_FAILS)/out.txt
	macro=$$(cat $(SRAM_REGS_FAILS)/macro.txt); flop=$$(cat $(SRAM_REGS_FAILS)/flop.txt); \
	grep -F "FAIL sram_regs/data_out/$$macro " $(SRAM_REGS_FAILS)/out.txt | grep -qF -- "-> $$flop," \
	    || { echo "sram-regs-fails: no failure of $$macro on $$flop"; exit 1; }; \
	grep '^FAIL ' $(SRAM_REGS_FAILS)/layout.txt > $(SRAM_REGS_FAILS)/before.txt || true; \
	grep '^FAIL ' $(SRAM_REGS_FAILS)/out.txt | grep -vF "FAIL sram_regs/data_out/$$macro " > $(SRAM_REGS_FAILS)/after.txt || true; \
	cmp -s $(SRAM_REGS_FAILS)/before.txt $(SRAM_REGS_FAILS)/after.txt \
	    || { diff $(SRAM_REGS_FAILS)/before.txt $(SRAM_REGS_FAILS)/after.txt; echo "sram-regs-fails: another item changed"; exit 1; }
	rm -f $(SRAM_REGS_FAILS)/$(TOP).def

.PHONY: sram-regs-check sram-regs-fails
