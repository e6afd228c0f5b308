# LAYOUT STAGES
# Each stage reads the checkpoint of the one before and writes its own under $(FLOW_DIR)/STAGE.
# A stage is redone when the content of its script, the settings, its input checkpoint or the
# tool's version changes.
FLOW_DIR ?= build/flow
# The release's final views and the routed stage that they come from (Makefile, RELEASE).
FINAL_DIR = $(FLOW_DIR)/$(FINAL_STAGE)
ROUTED_DIR = $(FLOW_DIR)/$(ROUTED_STAGE)
ECO_PATCH ?= eco/r131_patch.tsv
RELEASE_PATCH = $(if $(filter 1.3.1,$(RELEASE)),$(ECO_PATCH))
# FLOW_TRIAL names a Tcl file that changes settings for a trial (runs/trials/).
FLOW_TRIAL ?=
# FLOW_GRADE names the Tcl file of a grade's settings (release 1.4's 150 MHz grade); the Makefile
# sets it for each release.
FLOW_SETTINGS = flow/settings.tcl flow/common.tcl $(FLOW_GRADE) $(FLOW_TRIAL)
FLOW_ENV = FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_BUILD_DIR=$(FLOW_DIR) FLOW_GRADE=$(abspath $(FLOW_GRADE)) \
    FLOW_TRIAL=$(abspath $(FLOW_TRIAL)) CHECK_LIMITS=signoff/$(CONFIG_STEM).limits.toml
FLOW_TIME = /usr/bin/time -f '%e s wall, %M kB peak' -o
PICTURE ?= openroad -no_init -threads 4 -exit
CHECK ?= openroad -no_init -threads 4 -exit
GDS_MERGE ?= klayout -zz

$(eval $(call content_stamp,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_SETTINGS),$(PNR) --version))
$(FLOW_DIR)/floorplan/$(TOP).odb: $(call stamp,floorplan)
	@mkdir -p $(@D)
	$(FLOW_ENV) $(FLOW_TIME) $(@D)/time.txt $(call pnr_run,flow/floorplan.tcl,$(@D)/floorplan.log)

$(eval $(call content_stamp,scan_swap,$(FLOW_DIR)/floorplan/$(TOP).odb flow/scan_swap.tcl $(FLOW_SETTINGS),$(PNR) --version))
$(FLOW_DIR)/scan_swap/$(TOP).odb: $(call stamp,scan_swap)
	@mkdir -p $(@D)
	$(FLOW_ENV) $(FLOW_TIME) $(@D)/time.txt $(call pnr_run,flow/scan_swap.tcl,$(@D)/scan_swap.log)

$(eval $(call content_stamp,pdn,$(FLOW_DIR)/scan_swap/$(TOP).odb flow/pdn.tcl $(FLOW_SETTINGS),$(PNR) --version))
$(FLOW_DIR)/pdn/$(TOP).odb: $(call stamp,pdn)
	@mkdir -p $(@D)
	$(FLOW_ENV) $(FLOW_TIME) $(@D)/time.txt $(call pnr_run,flow/pdn.tcl,$(@D)/pdn.log)

$(eval $(call content_stamp,place,$(FLOW_DIR)/pdn/$(TOP).odb flow/place.tcl flow/spares.tcl $(FLOW_SETTINGS) $(SDC_FILES),$(PNR) --version))
$(FLOW_DIR)/place/$(TOP).odb: $(call stamp,place)
	@mkdir -p $(@D)
	$(FLOW_ENV) $(FLOW_TIME) $(@D)/time.txt $(call pnr_run,flow/place.tcl,$(@D)/place.log)
	cat $(@D)/place.rpt

$(eval $(call content_stamp,grt,$(FLOW_DIR)/place/$(TOP).odb flow/grt.tcl $(FLOW_SETTINGS) $(SDC_FILES),$(PNR) --version))
$(FLOW_DIR)/grt/$(TOP).odb: $(call stamp,grt)
	@mkdir -p $(@D)
	$(FLOW_ENV) $(FLOW_TIME) $(@D)/time.txt $(call pnr_run,flow/grt.tcl,$(@D)/grt.log)
	cat $(@D)/grt.rpt

$(eval $(call content_stamp,cts,$(FLOW_DIR)/place/$(TOP).odb flow/cts.tcl $(FLOW_SETTINGS) $(SDC_FILES),$(PNR) --version))
$(FLOW_DIR)/cts/$(TOP).odb: $(call stamp,cts)
	@mkdir -p $(@D)
	$(FLOW_ENV) $(FLOW_TIME) $(@D)/time.txt $(call pnr_run,flow/cts.tcl,$(@D)/cts.log)
	cat $(@D)/cts.rpt

$(eval $(call content_stamp,route,$(FLOW_DIR)/cts/$(TOP).odb flow/route.tcl flow/spares.tcl flow/routed_report.tcl $(FLOW_SETTINGS) $(SDC_FILES),$(PNR) --version))
$(FLOW_DIR)/route/$(TOP).odb: $(call stamp,route)
	@mkdir -p $(@D)
	$(FLOW_ENV) $(FLOW_TIME) $(@D)/time.txt $(call pnr_run,flow/route.tcl,$(@D)/route.log)
	cat $(@D)/route.rpt

# A trial's global route after the tree, with its timing, from the same script.
$(FLOW_DIR)/route_global/$(TOP).odb: $(FLOW_DIR)/cts/$(TOP).odb flow/route.tcl flow/spares.tcl
	@mkdir -p $(@D) $(FLOW_DIR)/route
	FLOW_ROUTE_GLOBAL_ONLY=1 $(FLOW_ENV) $(FLOW_TIME) $(@D)/time.txt $(call pnr_run,flow/route.tcl,$(@D)/route_global.log)
	cat $(@D)/route_global.rpt

# The last setup and hold misses are repaired on the extracted routed design, and only the
# nets that the repair touched are routed again.
$(eval $(call content_stamp,eco,$(FLOW_DIR)/route/$(TOP).odb flow/eco.tcl flow/routed_report.tcl $(FLOW_SETTINGS) $(SDC_FILES),$(PNR) --version))
$(FLOW_DIR)/eco/$(TOP).odb: $(call stamp,eco)
	@mkdir -p $(@D)
	$(FLOW_ENV) $(FLOW_TIME) $(@D)/time.txt $(call pnr_run,flow/eco.tcl,$(@D)/eco.log)
	cat $(@D)/eco.rpt

# The hand-off views, and the GDS merged by KLayout from the final DEF and the kit's layouts.
$(eval $(call content_stamp,final,$(FLOW_DIR)/eco/$(TOP).odb flow/final.tcl flow/gds.py $(FLOW_SETTINGS),$(PNR) --version; $(GDS_MERGE) -v))
$(FLOW_DIR)/final/$(TOP).gds: $(call stamp,final)
	@mkdir -p $(@D)
	$(FLOW_ENV) $(FLOW_TIME) $(@D)/time.txt $(call pnr_run,flow/final.tcl,$(@D)/final.log)
	$(FLOW_TIME) $(@D)/gds_time.txt $(GDS_MERGE) -r flow/gds.py -rd inputs=$(@D)/gds_inputs.txt \
	    -rd def_file=$(@D)/$(TOP).def -rd gds_file=$@ > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; rm -f $@; exit 1; }
	grep '^gds:' $(@D)/gds.log

# PICTURES
# The layout, its grid and the congestion map after global routing, drawn from the DEF.
$(eval $(call content_stamp,picture,$(FLOW_DIR)/grt/$(TOP).odb flow/picture.tcl))
$(FLOW_DIR)/grt/$(TOP).png: $(call stamp,picture)
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_STAGE=grt $(FLOW_ENV) $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1

$(eval $(call content_stamp,final_picture,$(FLOW_DIR)/final/$(TOP).gds flow/picture.tcl))
$(FLOW_DIR)/final/$(TOP).png: $(call stamp,final_picture)
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_STAGE=final $(FLOW_ENV) $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1

# FLOW GATE
# The routed design's reports against the flow's limits, less what signoff/pending lists for the
# release with the same figure (scripts/pending.py). A metal revision's gate reads its own routed
# stage, and a spare flop that its patch uses must not be unclocked. The gate must also fail on the
# same reports with a negative setup slack and nothing pending; on reports whose func mode lists a
# register of the scan chains (and a flop of the patch) as unclocked; and on reports whose global
# route overflow is one track more, with the pending list as it is; each with every other item as
# on the reports themselves.
FLOW_GATE = python3 scripts/flow_gate.py --release $(RELEASE) --stage $(ROUTED_STAGE) $(if $(RELEASE_PATCH),--patch $(RELEASE_PATCH))
FLOW_GATE_STAGES = $(sort place cts route eco $(ROUTED_STAGE))
# Releases 1.3 and 1.3.1 share the flow folder, so the twins of each routed stage have their own.
GATE_FAILS_DIR = $(FLOW_DIR)/gate_fails_$(ROUTED_STAGE)

flow-gate: $(ROUTED_DIR)/$(TOP).odb
	$(FLOW_GATE) $(FLOW_DIR) signoff/pending

$(GATE_FAILS_DIR)/pass: $(ROUTED_DIR)/$(TOP).odb scripts/flow_gate.py scripts/pending.py signoff/pending $(RELEASE_PATCH)
	rm -rf $(@D)
	for copy in bad unclocked overflow; do \
	    for stage in $(FLOW_GATE_STAGES); do mkdir -p $(@D)/$$copy/$$stage; cp $(FLOW_DIR)/$$stage/$$stage.log $(@D)/$$copy/$$stage/; done; \
	    cp $(ROUTED_DIR)/$(ROUTED_STAGE).rpt $(ROUTED_DIR)/check_setup_*.rpt $(@D)/$$copy/$(ROUTED_STAGE)/; \
	done
	sed 's/^\(func   slow  *\)[-0-9.]*/\1-0.123/' $(ROUTED_DIR)/$(ROUTED_STAGE).rpt > $(@D)/bad/$(ROUTED_STAGE)/$(ROUTED_STAGE).rpt
	if cmp -s $(@D)/bad/$(ROUTED_STAGE)/$(ROUTED_STAGE).rpt $(ROUTED_DIR)/$(ROUTED_STAGE).rpt; then echo "gate_fails: the edit changed nothing"; exit 1; fi
	: > $(@D)/nothing_pending
	if $(FLOW_GATE) $(@D)/bad $(@D)/nothing_pending > $(@D)/gate.log 2>&1; then \
	    echo "gate_fails: the gate passed a negative slack"; exit 1; fi
	grep '^FAIL    flow_setup_slack: .*func slow -0.123' $(@D)/gate.log
	awk '!/^#/ { print $$3 "/CLK"; exit }' $(FLOW_DIR)/place/scan_chains.txt > $(@D)/unclocked/pins.txt
	$(if $(RELEASE_PATCH),awk -F '\t' '$$1 == "spare" && $$2 ~ /_sdfrbpq_/ { print $$2 "/CLK"; exit }' $(RELEASE_PATCH) >> $(@D)/unclocked/pins.txt)
	PINS="$$(cat $(@D)/unclocked/pins.txt)" awk 'BEGIN { count = split(ENVIRON["PINS"], pins, "\n") } \
	    /^Warning: There (is|are) [0-9]+ unclocked register\/latch pins?\./ && !done { \
	        print "Warning: There are " $$4 + count " unclocked register/latch pins."; \
	        for (i = 1; i <= count; i++) print "  " pins[i]; done = 1; next } \
	    { print } END { if (!done) { print "Warning: There are " count " unclocked register/latch pins."; \
	        for (i = 1; i <= count; i++) print "  " pins[i] } }' \
	    $(ROUTED_DIR)/check_setup_func.rpt > $(@D)/unclocked/$(ROUTED_STAGE)/check_setup_func.rpt
	grep -v '^flow_constraints@' signoff/pending > $(@D)/pending
	$(FLOW_GATE) $(FLOW_DIR) $(@D)/pending > $(@D)/layout.log 2>&1 || true
	if $(FLOW_GATE) $(@D)/unclocked $(@D)/pending > $(@D)/unclocked.log 2>&1; then \
	    echo "gate_fails: the gate passed an unclocked register"; exit 1; fi
	while read -r pin; do \
	    grep -F "FAIL    flow_constraints: func: $$pin is unclocked" $(@D)/unclocked.log \
	        || { echo "gate_fails: $$pin was not reported"; exit 1; }; \
	done < $(@D)/unclocked/pins.txt
	for run in layout unclocked; do grep '^FAIL' $(@D)/$$run.log | grep -v '^FAIL    flow_constraints: func: ' > $(@D)/$$run.fails || true; done
	cmp -s $(@D)/layout.fails $(@D)/unclocked.fails \
	    || { diff $(@D)/layout.fails $(@D)/unclocked.fails; echo "gate_fails: the unclocked edit changed another item"; exit 1; }
	awk '/^global route overflow [0-9]+$$/ { $$4 = $$4 + 1; more = $$0 } { print } \
	    END { if (!more) exit 1; print more > "/dev/stderr" }' $(ROUTED_DIR)/$(ROUTED_STAGE).rpt \
	    > $(@D)/overflow/$(ROUTED_STAGE)/$(ROUTED_STAGE).rpt 2> $(@D)/overflow/line.txt \
	    || { echo "gate_fails: $(ROUTED_STAGE).rpt has no overflow line"; exit 1; }
	$(FLOW_GATE) $(FLOW_DIR) signoff/pending > $(@D)/routed.log 2>&1 || true
	if $(FLOW_GATE) $(@D)/overflow signoff/pending > $(@D)/overflow.log 2>&1; then \
	    echo "gate_fails: the gate passed $$(cat $(@D)/overflow/line.txt)"; exit 1; fi
	grep -E "^FAIL    flow_overflow: $$(cat $(@D)/overflow/line.txt)( \(|$$)" $(@D)/overflow.log \
	    || { echo "gate_fails: the overflow was not reported"; exit 1; }
	for run in routed overflow; do grep '^FAIL\|^PENDING' $(@D)/$$run.log | grep -v 'flow_overflow: ' > $(@D)/$$run.others || true; done
	cmp -s $(@D)/routed.others $(@D)/overflow.others \
	    || { diff $(@D)/routed.others $(@D)/overflow.others; echo "gate_fails: the overflow edit changed another item"; exit 1; }
	touch $@

flow-gate-fails: $(GATE_FAILS_DIR)/pass

# FLOORPLAN AND SCAN CHECK
# The placed design against the floorplan and scan targets. It must also fail on a layout with
# one macro flipped and on one with an APB pin moved to the south edge. A metal revision keeps
# release 1.3's placement, and its final DEF is judged again on the scan chains, with the patch's
# flops counted apart, and on the wiring's layers. There the check must also fail on a copy in
# which the patch's first flop has its scan enable on a functional net.
CHECK_SOURCES = scripts/check_floorplan.tcl $(FLOW_SETTINGS) signoff/$(CONFIG_STEM).limits.toml
CHECK_REVISION_INPUTS = $(if $(RELEASE_PATCH),$(FINAL_DIR)/$(TOP).def $(RELEASE_PATCH))
CHECK_REVISION = CHECK_ITEMS="scan_chains routing_layers" CHECK_PATCH=$(RELEASE_PATCH)

$(eval $(call content_stamp,floorplan_check,$(FLOW_DIR)/place/$(TOP).odb $(CHECK_SOURCES) $(CHECK_REVISION_INPUTS)))
$(FLOW_DIR)/place/floorplan_check.rpt: $(call stamp,floorplan_check)
	$(FLOW_ENV) $(CHECK) scripts/check_floorplan.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	sed -n '/^floorplan and scan check/,$$p' $@.log > $@
ifneq ($(RELEASE_PATCH),)
	CHECK_DEF=$(FINAL_DIR)/$(TOP).def $(CHECK_REVISION) $(FLOW_ENV) $(CHECK) scripts/check_floorplan.tcl > $@.revision.log 2>&1 \
	    || { tail -30 $@.revision.log; exit 1; }
	sed -n '/^floorplan and scan check/,$$p' $@.revision.log >> $@
endif
	cat $@

$(eval $(call content_stamp,floorplan_check_fails,$(FLOW_DIR)/place/$(TOP).odb $(CHECK_SOURCES) $(CHECK_REVISION_INPUTS)))
$(FLOW_DIR)/check_fails/pass: $(call stamp,floorplan_check_fails)
	@mkdir -p $(@D)
	sed 's/^\(    - u_ch0[./]u_win0[./]u_mem RM_[^ ]* + FIXED ( [0-9]* [0-9]* )\) FS ;/\1 N ;/' \
	    $(FLOW_DIR)/place/$(TOP).def > $(@D)/flipped.def
	sed '/^    - apb_paddr\[0\] /,/FIXED/ s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 360 )/' \
	    $(FLOW_DIR)/place/$(TOP).def > $(@D)/moved.def
	for bad in flipped:macro_orientation moved:pin_sides; do \
	    def=$(@D)/$${bad%%:*}.def; \
	    if cmp -s $$def $(FLOW_DIR)/place/$(TOP).def; then echo "$$def: the edit changed nothing"; exit 1; fi; \
	    if CHECK_DEF=$$def $(FLOW_ENV) $(CHECK) scripts/check_floorplan.tcl > $$def.log 2>&1; then \
	        echo "$$def: the check passed a bad layout"; exit 1; fi; \
	    grep "^FAIL $${bad#*:} " $$def.log || { echo "$$def: no $${bad#*:} failure"; tail -20 $$def.log; exit 1; }; \
	done
ifneq ($(RELEASE_PATCH),)
	FLOP=$$(awk -F '\t' '$$1 == "spare" && $$2 ~ /_sdfrbpq_/ { print $$2; exit }' $(RELEASE_PATCH)) awk ' \
	    BEGIN { pin = "( " ENVIRON["FLOP"] " SCE )" } /^NETS / { section = 1 } /^END NETS/ { section = 0 } \
	    FNR == NR { if (section && $$1 == "-" && $$2 !~ /^spare_c/ && / [(] u_/ && !target) target = $$2; next } \
	    section && (at = index($$0 " ", pin " ")) { \
	        line = substr($$0 " ", 1, at - 1) substr($$0 " ", at + length(pin) + 1); $$0 = substr(line, 1, length(line) - 1); removed++ } \
	    section && $$1 == "-" && $$2 == target && !added { \
	        at = index($$0, " " target) + length(target); $$0 = substr($$0, 1, at) " " pin substr($$0, at + 1); added++ } \
	    { print } END { print removed + 0, added + 0 > "$(@D)/loose.txt" }' $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).def > $(@D)/loose.def
	[ "$$(cat $(@D)/loose.txt)" = "1 1" ] || { echo "loose.def: the edit did not move exactly one scan enable"; exit 1; }
	if CHECK_DEF=$(@D)/loose.def $(CHECK_REVISION) $(FLOW_ENV) $(CHECK) scripts/check_floorplan.tcl > $(@D)/loose.def.log 2>&1; then \
	    echo "loose.def: the check passed a bad layout"; exit 1; fi
	grep "^FAIL scan_chains .* of the patch has only SCD on a spare tie net" $(@D)/loose.def.log \
	    || { echo "loose.def: no scan_chains failure"; tail -20 $(@D)/loose.def.log; exit 1; }
	rm -f $(@D)/loose.def
endif
	touch $@

# TARGETS
floorplan: $(FLOW_DIR)/floorplan/$(TOP).odb
scanswap: $(FLOW_DIR)/scan_swap/$(TOP).odb
pdn: $(FLOW_DIR)/pdn/$(TOP).odb
place: $(FLOW_DIR)/place/$(TOP).odb
grt: $(FLOW_DIR)/grt/$(TOP).odb
cts: $(FLOW_DIR)/cts/$(TOP).odb
route: $(FLOW_DIR)/route/$(TOP).odb
route-global: $(FLOW_DIR)/route_global/$(TOP).odb
eco: $(FLOW_DIR)/eco/$(TOP).odb
final: $(FLOW_DIR)/final/$(TOP).gds
flow: final $(FLOW_DIR)/final/$(TOP).png
picture: $(FLOW_DIR)/grt/$(TOP).png
floorplan-check: $(FLOW_DIR)/place/floorplan_check.rpt $(FLOW_DIR)/check_fails/pass

.PHONY: floorplan scanswap pdn place grt cts route route-global eco final flow picture floorplan-check flow-gate flow-gate-fails

# METAL REVISION 1 (RELEASE 1.3.1)
# The patch of eco/ on release 1.3's final database, routed again only where its pins changed,
# then the hand-off views and the GDS as for release 1.3.
R131_SETTINGS = $(FLOW_SETTINGS) flow/r131_settings.tcl
# Layers whose wiring the revision must leave as release 1.3 has it.
ECO_HELD_LAYERS = Metal5,Via4,TopMetal1,TopVia1,TopMetal2,TopVia2

# Release 1.3's final database comes with its GDS.
$(FLOW_DIR)/final/$(TOP).odb: $(FLOW_DIR)/final/$(TOP).gds ;

$(eval $(call content_stamp,r131_route,$(FLOW_DIR)/final/$(TOP).odb $(ECO_PATCH) flow/r131_eco.tcl flow/r131_report.tcl flow/routed_report.tcl $(R131_SETTINGS) $(SDC_FILES),$(PNR) --version))
$(FLOW_DIR)/r131_route/$(TOP).odb: $(call stamp,r131_route)
	@mkdir -p $(@D)
	FLOW_PATCH=$(abspath $(ECO_PATCH)) $(FLOW_ENV) $(FLOW_TIME) $(@D)/time.txt $(call pnr_run,flow/r131_eco.tcl,$(@D)/r131_route.log)
	cat $(@D)/r131_route.rpt

$(eval $(call content_stamp,r131_final,$(FLOW_DIR)/r131_route/$(TOP).odb flow/final.tcl flow/gds.py $(R131_SETTINGS),$(PNR) --version; $(GDS_MERGE) -v))
$(FLOW_DIR)/r131_final/$(TOP).gds: $(call stamp,r131_final)
	@mkdir -p $(@D)
	FLOW_FINAL_FROM=r131_route FLOW_FINAL_STAGE=r131_final $(FLOW_ENV) $(FLOW_TIME) $(@D)/time.txt \
	    $(call pnr_run,flow/final.tcl,$(@D)/final.log)
	$(FLOW_TIME) $(@D)/gds_time.txt $(GDS_MERGE) -r flow/gds.py -rd inputs=$(@D)/gds_inputs.txt \
	    -rd def_file=$(@D)/$(TOP).def -rd gds_file=$@ > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; rm -f $@; exit 1; }
	grep '^gds:' $(@D)/gds.log

$(eval $(call content_stamp,r131_final_picture,$(FLOW_DIR)/r131_final/$(TOP).gds flow/picture.tcl))
$(FLOW_DIR)/r131_final/$(TOP).png: $(call stamp,r131_final_picture)
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_STAGE=r131_final $(FLOW_ENV) $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1

# Cells, nets and GDS layers of metal revision 1 against release 1.3's final views.
$(FLOW_DIR)/r131_final/compare.rpt: $(FLOW_DIR)/r131_final/$(TOP).gds $(FLOW_DIR)/final/$(TOP).gds scripts/eco_compare.py
	$(PYTHON_EXE) scripts/eco_compare.py --start-def $(FLOW_DIR)/final/$(TOP).def --final-def $(FLOW_DIR)/r131_final/$(TOP).def \
	    --start-gds $(FLOW_DIR)/final/$(TOP).gds --final-gds $(FLOW_DIR)/r131_final/$(TOP).gds \
	    --layer-map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	    --nets $(@D)/nets_changed.tsv --masks $(@D)/masks.tsv --held $(ECO_HELD_LAYERS) > $@.new \
	    || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The comparison must fail on a copy of the final DEF with one Metal5 wire of a net shifted and
# one cell moved by a site.
$(FLOW_DIR)/r131_compare_fails/pass: $(FLOW_DIR)/r131_final/compare.rpt scripts/eco_compare.py
	rm -rf $(@D)
	mkdir -p $(@D)
	awk '/^NETS / { nets = 1 } nets && !done && / NEW Metal5 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/ { \
	        sub(/ NEW Metal5 \( /, " NEW Metal5 ( 1"); done = 1 } \
	    /^COMPONENTS / { cells = 1 } cells && !moved && /^ *- u_apb\..* \+ PLACED \( [0-9]+ / { \
	        match($$0, /PLACED \( [0-9]+/); x = substr($$0, RSTART + 9, RLENGTH - 9); \
	        $$0 = substr($$0, 1, RSTART + 8) (x + 480) substr($$0, RSTART + RLENGTH); moved = 1 } { print }' \
	    $(FLOW_DIR)/r131_final/$(TOP).def > $(@D)/bad.def
	if cmp -s $(@D)/bad.def $(FLOW_DIR)/r131_final/$(TOP).def; then echo "r131_compare_fails: the edit changed nothing"; exit 1; fi
	if python3 scripts/eco_compare.py --start-def $(FLOW_DIR)/final/$(TOP).def --final-def $(@D)/bad.def \
	    --nets $(@D)/nets.tsv --held $(ECO_HELD_LAYERS) > $(@D)/out.txt; then \
	    cat $(@D)/out.txt; echo "r131_compare_fails: the comparison passed a bad layout"; exit 1; fi
	cat $(@D)/out.txt
	grep -q '^  held layer changed: ' $(@D)/out.txt && grep -q '^  moved ' $(@D)/out.txt
	touch $@

# Release 1.3's layout, rebuilt as the revision's start, has the GDS of release-6 (dates aside),
# and release 1.3.1's that of release-7. The twin changes one coordinate of the rebuilt GDS's last
# rectangle and must fail.
BASE_DIGEST = runs/route14_gds.digest
R131_DIGEST = runs/eco9_gds.digest
digest_check = want=$$(grep -v '^\#' $(2)); got=$$(python3 scripts/gds_digest.py $(1) | cut -d' ' -f1); \
    if [ "$$want" = "$$got" ]; then echo "PASS $(3) $$got"; else echo "FAIL $(3) $$got, $(4) has $$want"; exit 1; fi
base_digest_check = $(call digest_check,$(1),$(BASE_DIGEST),base_digest,release-6)

base-digest: $(FLOW_DIR)/final/$(TOP).gds scripts/gds_digest.py $(BASE_DIGEST)
	@$(call base_digest_check,$<)

r131-digest: $(FLOW_DIR)/r131_final/$(TOP).gds scripts/gds_digest.py $(R131_DIGEST)
	@$(call r131_digest_check,$<)

# $(call digest_twin,GDS,CHECK,NAME): a copy of GDS with one coordinate of its last rectangle
# changed must fail CHECK, whose failure line starts with FAIL NAME.
define digest_twin
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); at = data.rfind(bytes([0x00, 0x2c, 0x10, 0x03])); \
	    assert at > 0, "no rectangle"; data[at + 7] ^= 1; open(sys.argv[2], "wb").write(data)' $(1) $(@D)/bad.gds
	if ( $(call $(2),$(@D)/bad.gds) ) > $(@D)/out.txt 2>&1; then \
	    cat $(@D)/out.txt; echo "$(3): the check passed a changed GDS"; exit 1; fi
	grep '^FAIL $(3)' $(@D)/out.txt
	rm $(@D)/bad.gds
	touch $@
endef
r131_digest_check = $(call digest_check,$(1),$(R131_DIGEST),r131_digest,release-7)

$(FLOW_DIR)/base_digest_fails/pass: $(FLOW_DIR)/final/$(TOP).gds scripts/gds_digest.py $(BASE_DIGEST)
	$(call digest_twin,$<,base_digest_check,base_digest)

$(FLOW_DIR)/r131_digest_fails/pass: $(FLOW_DIR)/r131_final/$(TOP).gds scripts/gds_digest.py $(R131_DIGEST)
	$(call digest_twin,$<,r131_digest_check,r131_digest)

base-digest-fails: $(FLOW_DIR)/base_digest_fails/pass
r131-digest-fails: $(FLOW_DIR)/r131_digest_fails/pass

r131-compare: $(FLOW_DIR)/r131_final/compare.rpt
r131-compare-fails: $(FLOW_DIR)/r131_compare_fails/pass

r131-route: $(FLOW_DIR)/r131_route/$(TOP).odb
r131-final: $(FLOW_DIR)/r131_final/$(TOP).gds
r131-flow: r131-final $(FLOW_DIR)/r131_final/$(TOP).png $(FLOW_DIR)/r131_final/compare.rpt

.PHONY: r131-route r131-final r131-flow r131-compare r131-compare-fails base-digest base-digest-fails r131-digest r131-digest-fails
