# SRAM REGISTERS
# All 32 pins of each macro's read port must be captured, each by exactly one flop whose D is on the
# pin's own net, and every flop that captures an SRAM data output must be within 150 um of the pin.
# The flops that drive the address, data-in and enable pins are reported with their distances but
# not judged.
FLOW_DIR ?= build/flow
TOP ?= naranjilla_cor
SRAM_REGS_DEF ?= $(FINAL_DIR)/$(TOP).def
SRAM_REGS_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_, \
        1P_512x32_c2_bm_bist.lef 1P_256x32_c2_bm_bist.lef 2P_512x32_c2_bm_bist.lef)
SRAM_REGS_FAILS = $(FLOW_DIR)/sram_regs_fails
SRAM_REGS_COUNT_FAILS = $(FLOW_DIR)/sram_regs_count_fails
SRAM_REGS = python3 scripts/sram_regs.py $(addprefix --lef ,$(SRAM_REGS_LEF))

# The DEF is not a prerequisite, so that a missing layout fails the check instead of starting the flow.
sram-regs-check: scripts/sram_regs.py
	mkdir -p $(FINAL_DIR)
	$(SRAM_REGS) --def $(SRAM_REGS_DEF) --tsv $(FINAL_DIR)/sram_regs.tsv > $(FINAL_DIR)/sram_regs.rpt \
	    || { cat $(FINAL_DIR)/sram_regs.rpt; exit 1; }
	cat $(FINAL_DIR)/sram_regs.rpt

# The worst capture flop of the first macro that passes is moved 500 um along x, towards the middle
# of the die. The layout itself may fail on other macros, so those items must fail unchanged and the
# moved macro's item must be the only new failure.
sram-regs-fails: scripts/sram_regs.py sram-regs-count-fails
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

# The D pin of a capture flop of the first macro whose count passes is moved from the data-out net to
# the net of the flop's own Q. Its pin is then unloaded, which the distance item allows, so the
# macro's count item must be the only one whose verdict changes, and only the macro's distance item
# may change its text.
sram-regs-count-fails: scripts/sram_regs.py
	rm -rf $(SRAM_REGS_COUNT_FAILS)
	mkdir -p $(SRAM_REGS_COUNT_FAILS)
	$(SRAM_REGS) --def $(SRAM_REGS_DEF) --tsv $(SRAM_REGS_COUNT_FAILS)/layout.tsv > $(SRAM_REGS_COUNT_FAILS)/layout.txt || true
	grep -q '^sram_regs: ' $(SRAM_REGS_COUNT_FAILS)/layout.txt && [ -s $(SRAM_REGS_COUNT_FAILS)/layout.tsv ] \
	    || { cat $(SRAM_REGS_COUNT_FAILS)/layout.txt; echo "sram-regs-count-fails: the check did not run on $(SRAM_REGS_DEF)"; exit 1; }
	awk '$$1 == "PASS" && $$2 ~ /^sram_regs\/data_out_count\// { sub(/^sram_regs\/data_out_count\//, "", $$2); print $$2; exit }' \
	    $(SRAM_REGS_COUNT_FAILS)/layout.txt > $(SRAM_REGS_COUNT_FAILS)/macro.txt
	[ -s $(SRAM_REGS_COUNT_FAILS)/macro.txt ] || { echo "sram-regs-count-fails: no data_out_count item passes, so none can be made to fail"; exit 1; }
	MACRO=$$(cat $(SRAM_REGS_COUNT_FAILS)/macro.txt) awk -F '\t' '$$1 == ENVIRON["MACRO"] && $$2 == "data_out" \
	    && $$5 ~ /^[0-9.]+$$/ && $$6 == 0 { print $$3 > "$(SRAM_REGS_COUNT_FAILS)/pin.txt"; print $$4; exit }' \
	    $(SRAM_REGS_COUNT_FAILS)/layout.tsv > $(SRAM_REGS_COUNT_FAILS)/flop.txt
	[ -s $(SRAM_REGS_COUNT_FAILS)/flop.txt ] || { echo "sram-regs-count-fails: no direct capture flop in $(SRAM_REGS_COUNT_FAILS)/layout.tsv"; exit 1; }
	FLOP=$$(cat $(SRAM_REGS_COUNT_FAILS)/flop.txt) awk 'BEGIN { d = "( " ENVIRON["FLOP"] " D )"; q = "( " ENVIRON["FLOP"] " Q )" } \
	    /^NETS / { section = 1 } /^END NETS/ { section = 0 } \
	    FNR == NR { if (section && $$1 == "-") net = $$2; if (section && index($$0, q)) target = net; next } \
	    section && (at = index($$0, d)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(d) + 1); removed++ } \
	    section && $$1 == "-" && $$2 == target && !added { \
	        at = index($$0, " " target) + length(target); $$0 = substr($$0, 1, at) " " d substr($$0, at + 1); added++ } \
	    { print } END { print removed + 0, added + 0 > "$(SRAM_REGS_COUNT_FAILS)/moved.txt" }' \
	    $(SRAM_REGS_DEF) $(SRAM_REGS_DEF) > $(SRAM_REGS_COUNT_FAILS)/$(TOP).def
	cmp -s $(SRAM_REGS_COUNT_FAILS)/$(TOP).def $(SRAM_REGS_DEF) && { echo "sram-regs-count-fails: the edit changed nothing"; exit 1; } || true
	[ "$$(cat $(SRAM_REGS_COUNT_FAILS)/moved.txt)" = "1 1" ] \
	    || { echo "sram-regs-count-fails: the edit did not move exactly one D pin to the flop's Q net"; exit 1; }
	if $(SRAM_REGS) --def $(SRAM_REGS_COUNT_FAILS)/$(TOP).def > $(SRAM_REGS_COUNT_FAILS)/out.txt; then \
	    cat $(SRAM_REGS_COUNT_FAILS)/out.txt; echo "sram-regs-count-fails: the check passed a bad layout"; exit 1; fi
	cat $(SRAM_REGS_COUNT_FAILS)/out.txt
	macro=$$(cat $(SRAM_REGS_COUNT_FAILS)/macro.txt); pin=$$(cat $(SRAM_REGS_COUNT_FAILS)/pin.txt); \
	grep -F "FAIL sram_regs/data_out_count/$$macro " $(SRAM_REGS_COUNT_FAILS)/out.txt | grep -qF -- "$$pin (" \
	    || { echo "sram-regs-count-fails: no count failure of $$macro on $$pin"; exit 1; }; \
	for run in layout out; do \
	    MACRO=$$macro awk '$$1 ~ /^(PASS|FAIL|NOTE)$$/ && $$2 != "sram_regs/data_out_count/" ENVIRON["MACRO"] { \
	        print ($$2 == "sram_regs/data_out/" ENVIRON["MACRO"] ? $$1 " " $$2 : $$0) }' \
	        $(SRAM_REGS_COUNT_FAILS)/$$run.txt > $(SRAM_REGS_COUNT_FAILS)/$$run.items; \
	done; \
	cmp -s $(SRAM_REGS_COUNT_FAILS)/layout.items $(SRAM_REGS_COUNT_FAILS)/out.items \
	    || { diff $(SRAM_REGS_COUNT_FAILS)/layout.items $(SRAM_REGS_COUNT_FAILS)/out.items; echo "sram-regs-count-fails: another item changed"; exit 1; }
	rm -f $(SRAM_REGS_COUNT_FAILS)/$(TOP).def

.PHONY: sram-regs-check sram-regs-fails sram-regs-count-fails
