# MISMI-SAE implementation
SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
MAKEFLAGS += --no-builtin-rules
.SUFFIXES:
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: help FORCE
help:
	@echo "targets: $(sort $(HELP_TARGETS))"
FORCE:

include flow/token_slice.mk
-include flow/mismi_sae.mk
-include flow/checks.mk
-include eco/revision_b.mk
-include flow/revision_b.mk
-include flow/handoff.mk

# Checks of every landing (.ci/run calls this)
.PHONY: ci
HELP_TARGETS += ci
ci:
	bash scripts/ci.sh
