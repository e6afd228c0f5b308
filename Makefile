TOP := naranjilla_cor
RTL_DIR ?= rtl
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))

# RELEASES
# Release 1.3 made the base layers. Release 1.3.1, the first metal revision, changes the function
# in the metal and via layers alone, on release 1.3's routed database (eco/). rtl/ holds release
# 1.3.1's RTL; the files that it changed are kept as release 1.3 had them in rtl/release_1_3/,
# and the files that it added are listed below. The base layout is always built from
# BASE_RTL_FILES, which is release 1.3's RTL.
RTL_ADDED_1_3_1 = rtl/lost_notify.v
BASE_RTL_KEPT = $(sort $(wildcard rtl/release_1_3/*.v))
BASE_RTL_FILES = $(sort $(filter-out $(RTL_ADDED_1_3_1) $(addprefix rtl/,$(notdir $(BASE_RTL_KEPT))),$(wildcard rtl/*.v)) $(BASE_RTL_KEPT))

# Release 1.3's design file, made from design.json with release 1.3's RTL and bench runs.
build/design_1_3.json: design.json scripts/release_design.py $(BASE_RTL_FILES)
	@mkdir -p $(@D)
	python3 scripts/release_design.py design.json $@ $(BASE_RTL_FILES)

# The 150 MHz grade's design file (release 1.4): design.json with clk_smp at 6.667 ns and the
# grade's constraints.
build/design_g150.json: design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py design.json $@ --clock clk_smp=6.667 --sdc-dir constraints/g150

# The release under sign-off, 1.3.1 unless RELEASE=1.3 or RELEASE=1.4: its configuration, its
# synthesized netlist, its final views (FINAL_DIR) and the routed stage whose reports and
# extraction they come from (ROUTED_DIR).
RELEASE ?= 1.3.1
ifeq ($(RELEASE),1.3)
SIGNOFF_CONFIG = signoff/$(TOP)_r1_3.toml
CONFIG_STEM = $(TOP)
RELEASE_DESIGN = build/design_1_3.json
RELEASE_RTL_FILES = $(BASE_RTL_FILES)
RELEASE_BENCH_ARGS = +release=1.3
RELEASE_SYNTH_DIR = build/synth
FINAL_STAGE = final
ROUTED_STAGE = eco
FLOW_GRADE :=
else ifeq ($(RELEASE),1.3.1)
SIGNOFF_CONFIG = signoff/$(TOP).toml
CONFIG_STEM = $(TOP)
RELEASE_DESIGN = design.json
RELEASE_RTL_FILES = $(RTL_FILES)
RELEASE_BENCH_ARGS =
RELEASE_SYNTH_DIR = build/synth_r131
FINAL_STAGE = r131_final
ROUTED_STAGE = r131_route
FLOW_GRADE :=
else ifeq ($(RELEASE),1.4)
# Release 1.4 is the 150 MHz grade: new base layers from release 1.3.1's RTL, with clk_smp at
# 6.667 ns, its own constraints (constraints/g150), layout settings (flow/g150_settings.tcl) and
# build folders, so that the 125 MHz releases keep theirs.
SIGNOFF_CONFIG = signoff/$(TOP)_g150.toml
CONFIG_STEM = $(TOP)_g150
RELEASE_DESIGN = build/design_g150.json
RELEASE_RTL_FILES = $(RTL_FILES)
RELEASE_BENCH_ARGS =
RELEASE_SYNTH_DIR = build/synth_g150
SYNTH_NETLIST = $(RELEASE_SYNTH_DIR)/$(TOP).v
FINAL_STAGE = final
ROUTED_STAGE = eco
FLOW_DIR = build/flow_g150
STAMP_DIR = build/stamps_g150
FLOW_GRADE = flow/g150_settings.tcl
SMP_PERIOD_NS = 6.667
# The grade's checks write folders of their own beside those of the 125 MHz releases.
GATES_DIR = build/gates_g150
HANDOFF_DIR = build/handoff_g150
HANDOFF_CHECK_DIR = build/handoff_check_g150
LAYOUT_DIR = build/layout_g150
POWER_DIR = build/power_g150
VIEWS_DIR = build/views_g150
NETSIM_DIR = build/netsim_g150
NETSIM_FAILS_DIR = build/netsim_fails_g150
RELEASE_OUT_SUFFIX = _g150
else
$(error RELEASE is 1.3, 1.3.1 or 1.4, not $(RELEASE))
endif
# The grade's layout settings reach every script that reads the flow's settings, and no other
# release takes them, whatever the shell holds.
FLOW_GRADE ?=
export FLOW_GRADE
BASE_SDC_FILES = $(sort $(wildcard constraints/*.sdc))
SDC_FILES = $(if $(filter 1.4,$(RELEASE)),$(sort $(wildcard constraints/g150/*.sdc)),$(BASE_SDC_FILES))
MODEL ?= model/cor_model.py

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

FORCE:

# CONTENT STAMPS
# A stage depends on its stamp, which lists the sha256 of the stage's inputs and the words of an
# optional command (a tool's version). The stamp is rewritten only when that list changes, so a
# stage is redone on a change of content and never on a date alone.
# $(eval $(call content_stamp,NAME,FILES,COMMAND)); the stage then depends on $(call stamp,NAME).
# A trial build beside the main one sets FLOW_DIR and a STAMP_DIR of its own, and starts from
# copies of the main stamps (cp -p) for the stages that it shares, so that they are not redone.
STAMP_DIR ?= build/stamps
stamp = $(STAMP_DIR)/$(1).sha

define content_stamp
$(call stamp,$(1)): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) /dev/null; $(or $(3),true); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

include tools/tools.mk
-include flow/flow.mk
include scripts/gate_checks.mk
include scripts/layout_checks.mk
include scripts/region_share.mk
include scripts/sram_regs.mk
include scripts/spares.mk
include scripts/power_checks.mk
include scripts/handoff.mk
include scripts/views.mk

# REFERENCE MODEL
model:
	@test -f $(MODEL) || { echo "model: $(MODEL) is missing"; exit 1; }
	python3 $(MODEL) --self-test

.PHONY: FORCE model

# MODEL AND CASES
# The generated cases must equal what the generator writes from the model today.
model-check: model
	python3 tests/cases/gen_cases.py --check

cases:
	python3 tests/cases/gen_cases.py

# SIGN-OFF
# Each run gets its own folder, since a run empties it first.
SIGNOFF_ONLY ?= lock,design,bench,mutants,coverage

signoff-function: $(RELEASE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_ONLY) --out build/signoff/function$(RELEASE_OUT_SUFFIX)

signoff-early: $(FLOW_DIR)/place/$(TOP).odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place/$(TOP).def --out build/signoff/early$(RELEASE_OUT_SUFFIX)

# The whole sign-off from the layout, then the project's own checks, each after the run that must
# see it fail on a bad input. A check that misses fails the target unless signoff/pending lists
# it under its key for this release (scripts/pending.py), a twin that passes a bad input fails it
# always, and the command's verdict fails it unless it passes.
OWN_CHECKS = floorplan_check:floorplan-check scan_shift:scan-shift+scan-shift-fails \
    reset_x:reset-x+reset-x-fails layout_check:layout-check+layout-check-fails \
    load_check:load-check+load-check-fails em_check:em-check+em-check-fails \
    idle_power:idle-power+idle-power-fails region_share:region-share+region-share-fails \
    sram_regs:sram-regs-check+sram-regs-fails spares:spare-check+spare-check-fails \
    $(if $(filter 1.3.1,$(RELEASE)),eco_compare:r131-compare+r131-compare-fails base_digest:base-digest+base-digest-fails \
        r131_digest:r131-digest+r131-digest-fails)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=

signoff: flow $(RELEASE_SYNTH_DIR)/$(TOP).v $(RELEASE_DESIGN) $(if $(filter 1.3.1,$(RELEASE)),r131-flow)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full$(RELEASE_OUT_SUFFIX) || status=1; \
	for entry in $(OWN_CHECKS); do \
	    key=$${entry%%:*}; check=$$(echo $${entry#*:} | cut -d+ -f1); twins=$$(echo $${entry#*:} | cut -s -d+ -f2- | tr '+' ' '); \
	    if [ -n "$$twins" ] && ! $(MAKE) --no-print-directory $$twins; then echo "FAIL    $$key: its failing twin"; status=1; fi; \
	    if $(MAKE) --no-print-directory $$check; then echo "PASS    $$key"; \
	    elif row=$$(python3 scripts/pending.py signoff/pending --release $(RELEASE) $$key); then echo "PENDING $$key: $$row"; \
	    else echo "FAIL    $$key"; status=1; fi; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
# One release's flow runs at full size through detailed routing to the GDS, the 150 MHz grade's
# (release 1.4), with its function checks, its early and flow checks and the equivalence of its
# final netlist. Of releases 1.3.1 and 1.3 it keeps the lock and the design checks; their layouts
# are rebuilt, with their recorded GDS digests, by release-digests.
ci: model-check
	$(MAKE) RELEASE=1.4 signoff-function ci-flow signoff-early equivalence-final
	$(MAKE) RELEASE=1.3.1 signoff-function SIGNOFF_ONLY=lock,design
	$(MAKE) RELEASE=1.3 signoff-function SIGNOFF_ONLY=lock,design

# Releases 1.3 and 1.3.1 rebuilt from this checkout: route-14 and eco-9 with the GDS digests of
# their release runs, each check with its failing twin.
release-digests:
	$(MAKE) RELEASE=1.3.1 base-digest-fails base-digest r131-digest-fails r131-digest

.PHONY: model-check cases signoff-function signoff-early signoff ci ci-flow equivalence-final equivalence-patch release-digests

# The flow as far as it reaches at full size, and its checks. A project check that misses
# passes here only while signoff/pending lists it under its own key for this release.
pending_row = { row=$$(python3 scripts/pending.py signoff/pending --release $(RELEASE) $(1)) && echo "$(1) is pending: $$row"; }

ci-flow: flow picture $(if $(filter 1.3.1,$(RELEASE)),r131-flow)
	$(if $(filter 1.3.1,$(RELEASE)),$(MAKE) r131-compare-fails base-digest-fails base-digest)
	$(MAKE) floorplan-check || $(call pending_row,floorplan_check)
	$(MAKE) flow-gate
	$(MAKE) flow-gate-fails
	$(MAKE) region-share-fails
	$(MAKE) region-share || $(call pending_row,region_share)
	$(MAKE) sram-regs-fails
	$(MAKE) sram-regs-check || $(call pending_row,sram_regs)
	$(MAKE) spare-check-fails
	$(MAKE) spare-check || $(call pending_row,spares)

equivalence-final: $(FINAL_DIR)/$(TOP).gds
	$(MAKE) equivalence EQUIV_NETLIST=$(FINAL_DIR)/$(TOP).v EQUIV_DIR=build/equivalence_final$(RELEASE_OUT_SUFFIX) \
	    EQUIV_RTL_FILES="$(RELEASE_RTL_FILES)" EQUIV_SYNTH_DIR=$(RELEASE_SYNTH_DIR)

# The patched netlist of metal revision 1, before its route, against release 1.3.1's RTL.
equivalence-patch: $(FLOW_DIR)/r131_route/$(TOP).odb
	$(MAKE) equivalence EQUIV_NETLIST=$(FLOW_DIR)/r131_route/$(TOP).patched.v EQUIV_DIR=build/equivalence_patch \
	    EQUIV_RTL_FILES="$(RTL_FILES)" EQUIV_SYNTH_DIR=$(ECO_SYNTH_DIR)
