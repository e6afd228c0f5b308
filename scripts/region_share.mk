# REGION SHARE
# Each channel's standard cells must have at least 97% of their centres in the channel's own region.
FLOW_DIR ?= build/flow
TOP ?= naranjilla_cor
REGION_DEF ?= $(FINAL_DIR)/$(TOP).def
REGION_PLACED ?= $(FLOW_DIR)/place/$(TOP).def
REGION_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
REGION_FAILS = $(FLOW_DIR)/region_share_fails
REGION_SHARE = python3 scripts/region_share.py --regions $(FLOW_DIR)/floorplan/regions.txt $(addprefix --lef ,$(REGION_LEF))

# The placed and the final DEF. They are not prerequisites, so that a missing layout fails the
# check instead of starting the flow.
region-share: scripts/region_share.py
	$(REGION_SHARE) --def $(REGION_PLACED)
	$(REGION_SHARE) --def $(REGION_DEF)

# One in twenty of channel 1's cells is moved to the middle of channel 3's first box, and the check
# must then fail on channel 1 alone. The layout must pass first, or the other channels prove nothing.
region-share-fails: scripts/region_share.py
	rm -rf $(REGION_FAILS)
	mkdir -p $(REGION_FAILS)
	$(REGION_SHARE) --def $(REGION_DEF) > $(REGION_FAILS)/layout.txt \
	    || { cat $(REGION_FAILS)/layout.txt; echo "region-share-fails: $(REGION_DEF) does not pass the check itself"; exit 1; }
	band=$$(awk '$$1 == "region" && $$2 == "channel3" { print ($$4 + $$6) / 2; exit }' $(FLOW_DIR)/floorplan/regions.txt); \
	awk -v band="$$band" '$$1 == "UNITS" && $$2 == "DISTANCE" { y = int(band * $$4) } \
	    /^COMPONENTS / { section = 1 } /^END COMPONENTS/ { section = 0 } \
	    section && $$2 ~ /^u_(ch|front)1(\\?\.|\/)/ && $$3 !~ /^(RM_IHPSG13_|sg13g2_fill_|sg13g2_decap_|sg13g2_antennanp)/ \
	        && ++count % 20 == 0 { \
	        for (i = 4; i < NF; i++) if ($$i ~ /^(PLACED|FIXED)$$/ && $$(i + 1) == "(") { $$(i + 3) = y; break } } \
	    { print }' $(REGION_DEF) > $(REGION_FAILS)/$(TOP).def
	cmp -s $(REGION_FAILS)/$(TOP).def $(REGION_DEF) && { echo "region-share-fails: the edit changed nothing"; exit 1; } || true
	if $(REGION_SHARE) --def $(REGION_FAILS)/$(TOP).def > $(REGION_FAILS)/out.txt; then \
	    cat $(REGION_FAILS)/out.txt; echo "region-share-fails: the check passed a bad layout"; exit 1; fi
	cat $(REGION_FAILS)/out.txt
	grep -q '^FAIL region_share/channel1 ' $(REGION_FAILS)/out.txt || { echo "region-share-fails: no failure of channel1"; exit 1; }
	! grep -q '^FAIL region_share/channel[023] ' $(REGION_FAILS)/out.txt || { echo "region-share-fails: another channel fails"; exit 1; }

.PHONY: region-share region-share-fails
