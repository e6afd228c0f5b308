# SPARE CELLS AND REVISION BITS
FLOW_DIR ?= build/flow
TOP ?= naranjilla_cor
SPARE_DEF ?= $(FINAL_DIR)/$(TOP).def
SPARE_PATCH ?= $(if $(filter 1.3.1,$(RELEASE)),$(ECO_PATCH))
SPARE_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_, \
        1P_512x32_c2_bm_bist.lef 1P_256x32_c2_bm_bist.lef 2P_512x32_c2_bm_bist.lef)
SPARE_SETTINGS ?= flow/settings.tcl
SPARE_REGIONS ?= $(FLOW_DIR)/floorplan/regions.txt
SPARE_TABLE ?= doc/spare_cells.rst
SPARE_FAILS = $(FLOW_DIR)/spare_check_fails
SPARE_CHECK = python3 scripts/spare_check.py --settings $(SPARE_SETTINGS) $(addprefix --lef ,$(SPARE_LEF)) \
    --limit $(SPARE_REACH_UM) --area-limit $(SPARE_AREA_PCT) $(if $(SPARE_PATCH),--patch $(SPARE_PATCH)) \
    $(if $(SPARE_REVISION),--revision $(SPARE_REVISION))
# The base layers' revision bits: release 1.3's by default; the 150 MHz grade (release 1.4) is
# built from release 1.3.1's RTL, whose ID[7:0] is 0x01 and IDCODE[31:28] 0x2.
SPARE_REVISION ?= $(if $(filter 1.4,$(RELEASE)),ID=0x01$(comma)IDCODE=0x2)
comma := ,

# Bounds of the specification
SPARE_REACH_UM = 150                # from a cell of a covered unit to the farthest cell of a complete cluster
SPARE_AREA_PCT = 2                  # of the standard-cell area

# The DEF is not a prerequisite, so that a missing layout fails the check instead of starting the flow.
spare-check: scripts/spare_check.py
	mkdir -p $(FINAL_DIR)
	$(SPARE_CHECK) --def $(SPARE_DEF) --clusters $(FINAL_DIR)/spare_clusters.tsv \
	    --pins $(FINAL_DIR)/spare_pins.tsv > $(FINAL_DIR)/spare_check.rpt \
	    || { cat $(FINAL_DIR)/spare_check.rpt; exit 1; }
	cat $(FINAL_DIR)/spare_check.rpt

spare-table: scripts/spare_table.py scripts/spare_check.py
	python3 scripts/spare_table.py --def $(SPARE_DEF) $(addprefix --lef ,$(SPARE_LEF)) \
	    --settings $(SPARE_SETTINGS) --regions $(SPARE_REGIONS) $(SPARE_TABLE)

# Runs the check on an edited copy in $(SPARE_FAILS)/$(1), which must fail on item $(2). Every
# other item must keep the verdict that it has on the layout.
define spare_twin
	cmp -s $(SPARE_FAILS)/$(1)/$(TOP).def $(SPARE_DEF) && { echo "spare-check-fails: the $(1) edit changed nothing"; exit 1; } || true
	if $(SPARE_CHECK) --def $(SPARE_FAILS)/$(1)/$(TOP).def --clusters $(SPARE_FAILS)/$(1)/clusters.tsv \
	    --pins $(SPARE_FAILS)/$(1)/pins.tsv > $(SPARE_FAILS)/$(1)/out.txt; then \
	    cat $(SPARE_FAILS)/$(1)/out.txt; echo "spare-check-fails: the check passed the $(1) edit"; exit 1; fi
	cat $(SPARE_FAILS)/$(1)/out.txt
	grep -q '^FAIL spare_check/$(2) ' $(SPARE_FAILS)/$(1)/out.txt \
	    || { echo "spare-check-fails: the $(1) edit did not fail item $(2)"; exit 1; }
	for run in layout $(1)/out; do \
	    awk '$$1 ~ /^(PASS|FAIL)$$/ && $$2 != "spare_check/$(2)" { print $$1, $$2 }' $(SPARE_FAILS)/$$run.txt \
	        > $(SPARE_FAILS)/$$run.items; \
	done
	cmp -s $(SPARE_FAILS)/layout.items $(SPARE_FAILS)/$(1)/out.items \
	    || { diff $(SPARE_FAILS)/layout.items $(SPARE_FAILS)/$(1)/out.items; echo "spare-check-fails: the $(1) edit changed another item"; exit 1; }
	rm -f $(SPARE_FAILS)/$(1)/$(TOP).def
endef

spare-check-fails: scripts/spare_check.py
	rm -rf $(SPARE_FAILS)
	mkdir -p $(SPARE_FAILS)/cluster $(SPARE_FAILS)/tie $(SPARE_FAILS)/output $(SPARE_FAILS)/partner $(SPARE_FAILS)/patched
	$(SPARE_CHECK) --def $(SPARE_DEF) --clusters $(SPARE_FAILS)/layout.clusters.tsv --pins $(SPARE_FAILS)/layout.pins.tsv \
	    > $(SPARE_FAILS)/layout.txt || true
	grep -q '^spare_check: ' $(SPARE_FAILS)/layout.txt && awk 'END { exit NR < 2 }' $(SPARE_FAILS)/layout.pins.tsv \
	    || { cat $(SPARE_FAILS)/layout.txt; echo "spare-check-fails: the check found no spare cell in $(SPARE_DEF)"; exit 1; }

# CLUSTER REMOVED
# The cluster that alone covers the most cells goes with its cells, its tie nets and its flops'
# pins on the spare clock tree, so that more cells than before must lie beyond the limit. The
# shared spare_clock cells match no cluster prefix and stay. A cluster that the patch uses is
# passed over, because removing it would fail the patch item as well.
	awk -F '\t' 'NR > 1 && $$5 == 0 && $$4 > most { most = $$4; name = $$1 } END { if (name != "") print name }' \
	    $(SPARE_FAILS)/layout.clusters.tsv > $(SPARE_FAILS)/cluster/name.txt
	[ -s $(SPARE_FAILS)/cluster/name.txt ] || { echo "spare-check-fails: removing any one cluster leaves every covered cell within reach of another, so coverage cannot be made to fail this way"; exit 1; }
	CLUSTER=$$(cat $(SPARE_FAILS)/cluster/name.txt) awk 'BEGIN { prefix = ENVIRON["CLUSTER"] "_" } \
	    /^COMPONENTS / { section = "components" } /^NETS / { section = "nets" } /^END (COMPONENTS|NETS)/ { section = "" } \
	    section && $$1 == "-" && index($$2, prefix) == 1 { skip = 1; removed[section]++ } \
	    skip { if ($$NF ~ /;$$/) skip = 0; next } \
	    section == "nets" { cut += gsub("[(] " prefix "[^ ]* [^ ]+ [)] ?", "") } \
	    { print } \
	    END { print removed["components"] + 0, removed["nets"] + 0, cut + 0 > "$(SPARE_FAILS)/cluster/removed.txt" }' \
	    $(SPARE_DEF) > $(SPARE_FAILS)/cluster/$(TOP).def
	read cells nets pins < $(SPARE_FAILS)/cluster/removed.txt; [ $$cells -gt 0 ] && [ $$nets -gt 0 ] \
	    || { echo "spare-check-fails: the cluster edit removed $$cells cells and $$nets nets and cut $$pins pins"; exit 1; }
	$(call spare_twin,cluster,coverage)
	before=$$(sed -n 's/^[A-Z]* spare_check\/coverage .* \([0-9,]*\) cells beyond .*/\1/p' $(SPARE_FAILS)/layout.txt | tr -d ,); \
	after=$$(sed -n 's/^FAIL spare_check\/coverage .* \([0-9,]*\) cells beyond .*/\1/p' $(SPARE_FAILS)/cluster/out.txt | tr -d ,); \
	[ -n "$$before" ] && [ -n "$$after" ] && [ "$$after" -gt "$$before" ] \
	    || { echo "spare-check-fails: cells beyond the limit went from '$$before' to '$$after'"; exit 1; }

# GATE INPUT MOVED
# The first tied input of a spare gate moves from its tie net to the first net of the functional
# logic, which must then show in the ties item and in the pin table.
	awk -F '\t' '$$3 == "gate" && $$6 == "INPUT" && $$7 ~ /_low_[0-9]+$$/ && $$8 == "ok" { print $$2, $$5; exit }' \
	    $(SPARE_FAILS)/layout.pins.tsv > $(SPARE_FAILS)/tie/pin.txt
	[ -s $(SPARE_FAILS)/tie/pin.txt ] || { echo "spare-check-fails: no tied gate input to move"; exit 1; }
	read instance pin < $(SPARE_FAILS)/tie/pin.txt; CONNECTION="( $$instance $$pin )" awk ' \
	    /^NETS / { section = 1 } /^END NETS/ { section = 0 } \
	    FNR == NR { if (section && $$1 == "-" && $$2 !~ /^spare_c/ && / [(] u_/ && !target) target = $$2; next } \
	    section && (at = index($$0 " ", ENVIRON["CONNECTION"] " ")) { \
	        line = substr($$0 " ", 1, at - 1) substr($$0 " ", at + length(ENVIRON["CONNECTION"]) + 1); \
	        $$0 = substr(line, 1, length(line) - 1); removed++ } \
	    section && $$1 == "-" && $$2 == target && !added { \
	        at = index($$0, " " target) + length(target); $$0 = substr($$0, 1, at) " " ENVIRON["CONNECTION"] substr($$0, at + 1); added++ } \
	    { print } END { print removed + 0, added + 0, target > "$(SPARE_FAILS)/tie/moved.txt" }' \
	    $(SPARE_DEF) $(SPARE_DEF) > $(SPARE_FAILS)/tie/$(TOP).def
	read removed added target < $(SPARE_FAILS)/tie/moved.txt; [ "$$removed $$added" = "1 1" ] \
	    || { echo "spare-check-fails: the tie edit did not move exactly one gate input to $$target"; exit 1; }
	$(call spare_twin,tie,ties)
	read instance pin < $(SPARE_FAILS)/tie/pin.txt; read removed added target < $(SPARE_FAILS)/tie/moved.txt; \
	INSTANCE=$$instance PIN=$$pin NET=$$target awk -F '\t' '$$2 == ENVIRON["INSTANCE"] && $$5 == ENVIRON["PIN"] \
	    && $$7 == ENVIRON["NET"] && $$8 != "ok" { found = 1 } END { exit !found }' $(SPARE_FAILS)/tie/pins.tsv \
	    || { echo "spare-check-fails: $$instance $$pin on $$target was not reported"; exit 1; }

# OUTPUT CONNECTED
# The output of the first spare gate that the patch leaves open joins the same functional net as a
# second driver, which the outputs item and the pin table must show.
	awk -F '\t' '$$3 == "gate" && $$6 == "OUTPUT" && $$7 == "-" && $$8 == "ok" { print $$2, $$5; exit }' \
	    $(SPARE_FAILS)/layout.pins.tsv > $(SPARE_FAILS)/output/pin.txt
	[ -s $(SPARE_FAILS)/output/pin.txt ] || { echo "spare-check-fails: no open spare gate output to connect"; exit 1; }
	read instance pin < $(SPARE_FAILS)/output/pin.txt; CONNECTION="( $$instance $$pin )" awk ' \
	    /^NETS / { section = 1 } /^END NETS/ { section = 0 } \
	    FNR == NR { if (section && $$1 == "-" && $$2 !~ /^spare_c/ && / [(] u_/ && !target) target = $$2; next } \
	    section && $$1 == "-" && $$2 == target && !added { \
	        at = index($$0, " " target) + length(target); $$0 = substr($$0, 1, at) " " ENVIRON["CONNECTION"] substr($$0, at + 1); added++ } \
	    { print } END { print added + 0, target > "$(SPARE_FAILS)/output/joined.txt" }' \
	    $(SPARE_DEF) $(SPARE_DEF) > $(SPARE_FAILS)/output/$(TOP).def
	read added target < $(SPARE_FAILS)/output/joined.txt; [ "$$added" = 1 ] \
	    || { echo "spare-check-fails: the output edit did not join exactly one output to $$target"; exit 1; }
	$(call spare_twin,output,outputs)
	read instance pin < $(SPARE_FAILS)/output/pin.txt; read added target < $(SPARE_FAILS)/output/joined.txt; \
	INSTANCE=$$instance PIN=$$pin NET=$$target awk -F '\t' '$$2 == ENVIRON["INSTANCE"] && $$5 == ENVIRON["PIN"] \
	    && $$7 == ENVIRON["NET"] && $$8 != "ok" { found = 1 } END { exit !found }' $(SPARE_FAILS)/output/pins.tsv \
	    || { echo "spare-check-fails: $$instance $$pin on $$target was not reported"; exit 1; }

# PARTNER REMOVED
# The partner of the first revision bit that has one is removed with any connection of its own.
	awk '$$1 == "NOTE" && $$2 ~ /^spare_check\/revision\// && !/no partner/ { print $$3 "_alt"; exit }' \
	    $(SPARE_FAILS)/layout.txt > $(SPARE_FAILS)/partner/name.txt
	[ -s $(SPARE_FAILS)/partner/name.txt ] || { echo "spare-check-fails: no revision partner to remove"; exit 1; }
	PARTNER=$$(cat $(SPARE_FAILS)/partner/name.txt) awk ' \
	    /^COMPONENTS / { section = "components" } /^NETS / { section = "nets" } /^END (COMPONENTS|NETS)/ { section = "" } \
	    FNR == NR { name = $$2; gsub(/\\/, "", name); if (section == "components" && $$1 == "-" && name == ENVIRON["PARTNER"]) raw = $$2; next } \
	    section == "components" && $$1 == "-" && $$2 == raw { skip = 1; removed++ } \
	    skip { if ($$NF ~ /;$$/) skip = 0; next } \
	    section == "nets" { while (raw != "" && (at = index($$0, "( " raw " "))) { \
	        end = index(substr($$0, at), ")"); $$0 = substr($$0, 1, at - 1) substr($$0, at + end + 1); cut++ } } \
	    { print } END { print removed + 0, cut + 0 > "$(SPARE_FAILS)/partner/removed.txt" }' \
	    $(SPARE_DEF) $(SPARE_DEF) > $(SPARE_FAILS)/partner/$(TOP).def
	read removed cut < $(SPARE_FAILS)/partner/removed.txt; [ $$removed = 1 ] \
	    || { echo "spare-check-fails: the partner edit removed $$removed components"; exit 1; }
	$(call spare_twin,partner,revision)
	grep -qF "no partner $$(cat $(SPARE_FAILS)/partner/name.txt)" $(SPARE_FAILS)/partner/out.txt \
	    || { echo "spare-check-fails: the missing $$(cat $(SPARE_FAILS)/partner/name.txt) was not reported"; exit 1; }

# PATCHED PIN PUT BACK
# A release without a patch has no patched pin, and says so. Otherwise the first gate input that
# the patch moved goes back to the tie net of its cluster with the fewest loads.
ifeq ($(SPARE_PATCH),)
	@echo "spare-check-fails: release $(RELEASE) has no patch, so no patched pin is put back"
else
	awk -F '\t' '$$3 == "gate" && $$6 == "INPUT" && $$8 == "patched" { print $$2, $$5, $$1; exit }' \
	    $(SPARE_FAILS)/layout.pins.tsv > $(SPARE_FAILS)/patched/pin.txt
	[ -s $(SPARE_FAILS)/patched/pin.txt ] || { echo "spare-check-fails: no patched gate input in $(SPARE_FAILS)/layout.pins.tsv"; exit 1; }
	read instance pin cluster < $(SPARE_FAILS)/patched/pin.txt; CLUSTER=$$cluster awk -F '\t' \
	    '$$1 == ENVIRON["CLUSTER"] && $$7 ~ "^" ENVIRON["CLUSTER"] "_low_[0-9]+$$" { loads[$$7]++ } \
	    END { for (net in loads) if (best == "" || loads[net] < loads[best]) best = net; if (best != "") print best }' \
	    $(SPARE_FAILS)/layout.pins.tsv > $(SPARE_FAILS)/patched/tie.txt
	[ -s $(SPARE_FAILS)/patched/tie.txt ] || { echo "spare-check-fails: no tie net of the patched pin's cluster"; exit 1; }
	read instance pin cluster < $(SPARE_FAILS)/patched/pin.txt; CONNECTION="( $$instance $$pin )" TIE=$$(cat $(SPARE_FAILS)/patched/tie.txt) awk ' \
	    /^NETS / { section = 1 } /^END NETS/ { section = 0 } \
	    section && (at = index($$0 " ", ENVIRON["CONNECTION"] " ")) { \
	        line = substr($$0 " ", 1, at - 1) substr($$0 " ", at + length(ENVIRON["CONNECTION"]) + 1); \
	        $$0 = substr(line, 1, length(line) - 1); removed++ } \
	    section && $$1 == "-" && $$2 == ENVIRON["TIE"] && !added { \
	        at = index($$0, " " $$2) + length($$2); $$0 = substr($$0, 1, at) " " ENVIRON["CONNECTION"] substr($$0, at + 1); added++ } \
	    { print } END { print removed + 0, added + 0 > "$(SPARE_FAILS)/patched/moved.txt" }' \
	    $(SPARE_DEF) > $(SPARE_FAILS)/patched/$(TOP).def
	read removed added < $(SPARE_FAILS)/patched/moved.txt; [ "$$removed $$added" = "1 1" ] \
	    || { echo "spare-check-fails: the patched pin was not moved back to exactly one tie net"; exit 1; }
	$(call spare_twin,patched,patch)
	read instance pin cluster < $(SPARE_FAILS)/patched/pin.txt; \
	INSTANCE=$$instance PIN=$$pin NET=$$(cat $(SPARE_FAILS)/patched/tie.txt) awk -F '\t' '$$2 == ENVIRON["INSTANCE"] \
	    && $$5 == ENVIRON["PIN"] && $$7 == ENVIRON["NET"] && $$8 != "patched" { found = 1 } END { exit !found }' \
	    $(SPARE_FAILS)/patched/pins.tsv || { echo "spare-check-fails: $$instance $$pin back on its tie net was not reported"; exit 1; }
endif

.PHONY: spare-check spare-table spare-check-fails
