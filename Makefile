TOP := naranjilla_cor
RTL_DIR ?= rtl
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
SDC_FILES = $(sort $(wildcard constraints/*.sdc))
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
stamp = build/stamps/$(1).sha

define content_stamp
$(call stamp,$(1)): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) /dev/null; $(or $(3),true); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

include tools/tools.mk
-include flow/flow.mk

# REFERENCE MODEL
model:
	@test -f $(MODEL) || { echo "model: $(MODEL) is missing"; exit 1; }
	python3 $(MODEL) --self-test

.PHONY: FORCE model
